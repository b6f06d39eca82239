# Project simulations: scan shift through each level's final netlist, and the reset of the RTL from an
# unknown state

include tools/sim.mk

.PHONY: sim-models scan-shift-cdeq_tile $(addprefix scan-shift-,$(TOPS)) reset-x-check $(addprefix reset-x-check-,$(TOPS))

SIM_DIR ?= $(BUILD_DIR)/sims

# Cell models from the typical Liberty of each flavour in use, for the same releases as synthesis
SIM_CELL_FAMILIES := SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120
sim_liberty = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(2))_$(1)_TT_nldm_$(word 2,$(2)).lib*)
SIM_LIBERTY := $(foreach flavour,$(VT_FLAVOURS),$(foreach family,$(SIM_CELL_FAMILIES),\
  $(call sim_liberty,$(flavour),$(subst :, ,$(family)))))
SIM_CELLS := $(SIM_DIR)/cells.v

sim-models: $(SIM_CELLS)

# The same models with a zero-delay path for each Liberty delay arc, for runs with an SDF
SIM_CELLS_TIMED := $(SIM_DIR)/cells_timed.v

$(SIM_CELLS_TIMED): tests/cells/liberty_models.py $(SIM_LIBERTY)
	@mkdir -p $(@D)
	@test $(words $(SIM_LIBERTY)) -eq $(words $(foreach flavour,$(VT_FLAVOURS),$(SIM_CELL_FAMILIES))) \
	  || { echo "missing Liberty: found $(words $(SIM_LIBERTY)) files"; echo "0 passed, 1 failed"; exit 1; }
	python3 tests/cells/liberty_models.py --specify --out $@ $(SIM_LIBERTY)

$(SIM_CELLS): tests/cells/liberty_models.py $(SIM_LIBERTY)
	@mkdir -p $(@D)
	@test $(words $(SIM_LIBERTY)) -eq $(words $(foreach flavour,$(VT_FLAVOURS),$(SIM_CELL_FAMILIES))) \
	  || { echo "missing Liberty: found $(words $(SIM_LIBERTY)) files"; echo "0 passed, 1 failed"; exit 1; }
	python3 tests/cells/liberty_models.py --out $@ $(SIM_LIBERTY)

# Scan shift of a level's routed netlist, a top's with the tile's netlist in every tile instance. Both are
# read as they stand; build them first with LEVEL-final.
SCAN_NETLIST_cdeq_tile ?= $(BUILD_DIR)/cdeq_tile/final.v
SCAN_CHAINS_cdeq_tile ?= $(BUILD_DIR)/cdeq_tile/reports/scan_chains.txt
SCAN_NETLIST_cdeq_top ?= $(BUILD_DIR)/cdeq_top/final.v
SCAN_CHAINS_cdeq_top ?= $(BUILD_DIR)/cdeq_top/reports/scan_chains.txt
SCAN_NETLIST_cdeq_top128 ?= $(BUILD_DIR)/cdeq_top128/final.v
SCAN_CHAINS_cdeq_top128 ?= $(BUILD_DIR)/cdeq_top128/reports/scan_chains.txt

# Model of each top's store macro, and the defines that set a bench to the derivative
STORE_MODEL_cdeq_top := tb/fakeram7_64x256.v
STORE_MODEL_cdeq_top128 := tb/fakeram7_128x64.v
BENCH_DEFINES_cdeq_top128 := CDEQ_TOP=cdeq_top128 CDEQ_BANKS=128 CDEQ_REVISION=2
$(foreach top,$(TOPS),$(eval SCAN_MACROS_$(top) := $(STORE_MODEL_$(top))))
$(foreach top,$(TOPS),$(eval SCAN_TILE_$(top) := --tile-netlist $(SCAN_NETLIST_cdeq_tile) --tile-chains $(SCAN_CHAINS_cdeq_tile)))

scan-shift-cdeq_tile $(addprefix scan-shift-,$(TOPS)): scan-shift-%: $(SIM_CELLS)
	python3 tests/scan/scan_shift.py --level $* --netlist $(SCAN_NETLIST_$*) --chains $(SCAN_CHAINS_$*) \
	  $(SCAN_TILE_$*) --models $(SIM_CELLS) $(SCAN_MACROS_$*) --out $(SIM_DIR)/scan-$* --sim "$(SIM_GATE)"

# Both resets from an unknown state, on a top's RTL with its store macro's model and the kit's cells. The
# bench takes the top, its bank count and map revision as defines; with the number of gated store macros
# it also reads each macro's enables and clock pin.
RESET_RTL_cdeq_top ?= $(RTL_cdeq_top) $(TILE_OWN_RTL)
RESET_RTL_cdeq_top128 ?= $(RTL_cdeq_top128) $(TILE_OWN_RTL)
RESET_MODEL_cdeq_top ?= $(STORE_MODEL_cdeq_top)
RESET_MODEL_cdeq_top128 ?= $(STORE_MODEL_cdeq_top128)
RESET_DEFINES_cdeq_top := CDEQ_STORE_MACROS=1 CDEQ_STORE_SINGLE
RESET_DEFINES_cdeq_top128 := $(BENCH_DEFINES_cdeq_top128) CDEQ_STORE_MACROS=4

reset-x-check: $(addprefix reset-x-check-,$(TOPS))

$(addprefix reset-x-check-,$(TOPS)): reset-x-check-%: $(SIM_CELLS)
	python3 tests/reset/reset_x_check.py --rtl $(RESET_RTL_$*) --models $(SIM_CELLS) $(RESET_MODEL_$*) \
	  $(addprefix --define ,$(RESET_DEFINES_$*)) --out $(SIM_DIR)/reset-x-$* --sim "$(SIM_RTL)"
