# Checks across both levels on the last sign-off runs' output: flat timing, the drop budget, the power
# of other workloads against the virus and the IR-drop maps

.PHONY: flat-timing ir-budget power-compare ir-maps

CHECK_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
CHECK_OUT_DIR ?= $(BUILD_DIR)/checks

# The top with all eight tiles' netlists and parasitics, both modes at both corners, one session of one
# thread each
flat-timing:
	FLAT_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) FLAT_OUT_DIR=$(CHECK_OUT_DIR)/flat-timing FLAT_RAM_LIB=$(RAM_LIB) \
	  sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl

# Both levels' worst rail and the tile's M6 term against 2.4% at the virus power
ir-budget:
	python3 flow/checks/ir_budget.py $(CHECK_SIGNOFF_DIR)

# Static IR-drop maps of the last sign-off run, one picture per level and rail in runs/ir. Each level and
# rail has a fixed top of scale in mV, so that maps of other runs drawn with it compare directly;
# runs/ir/README.rst gives the command lines of the maps before the ECOs.
IR_MAP_LEVELS ?= cdeq_tile cdeq_top
IR_MAP_DIR ?= runs/ir
IR_MAP_RUN_cdeq_tile ?= $(CHECK_SIGNOFF_DIR)/cdeq_tile
IR_MAP_RUN_cdeq_top ?= $(CHECK_SIGNOFF_DIR)/cdeq_top
IR_MAP_LABEL_cdeq_tile ?= after ECO
IR_MAP_LABEL_cdeq_top ?= after ECO
IR_MAP_NAME_cdeq_tile ?= after
IR_MAP_NAME_cdeq_top ?= after
IR_MAP_MAX_MV_cdeq_tile_VDD ?= 3.5
IR_MAP_MAX_MV_cdeq_tile_VSS ?= 2.5
IR_MAP_MAX_MV_cdeq_top_VDD ?= 17
IR_MAP_MAX_MV_cdeq_top_VSS ?= 16

# Die, tiles, SRAM and keep-out, read from the run's own DEF and the macros' LEFs
IR_MAP_ARGS_cdeq_tile = --def $(IR_MAP_RUN_cdeq_tile)/layout/final.def --pixel 0.5
IR_MAP_ARGS_cdeq_top = --def $(IR_MAP_RUN_cdeq_top)/layout/final.def \
  --lef $(TILE_VIEW_DIR)/cdeq_tile.lef --lef $(RAM_LEF) --label fakeram7_64x256=SRAM

IR_MAPS := $(foreach level,$(IR_MAP_LEVELS),ir-map-$(level)-VDD ir-map-$(level)-VSS)
map_level = $(word 1,$(subst -, ,$*))
map_rail = $(word 2,$(subst -, ,$*))

ir-maps: $(IR_MAPS)

ir-map-%:
	python3 flow/checks/ir_map.py --level $(map_level) --rail $(map_rail) $(IR_MAP_ARGS_$(map_level)) \
	  --max-mv $(IR_MAP_MAX_MV_$(map_level)_$(map_rail)) \
	  --map $(IR_MAP_RUN_$(map_level))/ir/$(map_rail).voltage.csv "$(IR_MAP_LABEL_$(map_level))" \
	  $(IR_MAP_DIR)/$(map_level)_$(map_rail)_$(IR_MAP_NAME_$(map_level)).png

# Power under traffic and under the +119/-119 bank against the virus, from the bench on the routed tile
# (in the top's RTL) and on the routed top with its tiles. The register map is revision 1.
POWER_LEVELS ?= tile top

power-compare: $(SIM_CELLS)
	python3 flow/checks/power_compare.py --levels $(POWER_LEVELS) \
	  --tile-netlist $(CHECK_SIGNOFF_DIR)/cdeq_tile/layout/final.v \
	  --tile-spef $(CHECK_SIGNOFF_DIR)/cdeq_tile/parasitics/TT.spef --tile-sdc $(SDC_cdeq_tile) \
	  --top-netlist $(CHECK_SIGNOFF_DIR)/cdeq_top/layout/final.v \
	  --top-spef $(CHECK_SIGNOFF_DIR)/cdeq_top/parasitics/TT.spef --top-sdc $(SDC_cdeq_top) --ram-lib $(RAM_LIB) \
	  --rtl $(RTL_cdeq_top) --plusargs +revision=1 --models $(SIM_CELLS) tb/fakeram7_64x256.v --bench tb/cdeq_tb.sv \
	  --sim "$(SIM_GATE)" --out $(CHECK_OUT_DIR)/power-compare
