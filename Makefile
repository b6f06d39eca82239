# Kahoolawe-CDEQ build by level: synthesis, floorplan, placement, clock tree, routing, GDS, and the tile's
# views for the top.
# make LEVEL=cdeq_tile place, or make cdeq_tile-place; make pictures draws each level's latest layout.

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

LEVEL ?= cdeq_tile
LEVELS := cdeq_tile cdeq_top cdeq_top128
BUILD_DIR ?= build

export FLOW_HOME ?= /opt/orfs/flow
export VT_FLAVOURS ?= LVT SLVT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# RTL by level. A top reads the tile as a macro, so it takes every file but the tile's own modules and the
# other top. cdeq_top128 is the derivative with 128 banks in four 128 by 64 macros.
TILE_OWN_RTL := rtl/cdeq_cmul.sv rtl/cdeq_adder_tree.sv rtl/cdeq_round.sv rtl/cdeq_coef_regs.sv rtl/cdeq_tile.sv
TOP_RTL := rtl/cdeq_pkg.sv $(filter-out rtl/cdeq_pkg.sv $(TILE_OWN_RTL),$(sort $(wildcard rtl/*.sv)))
RTL_cdeq_tile := rtl/cdeq_pkg.sv rtl/cdeq_clock_gate.sv $(TILE_OWN_RTL)
RTL_cdeq_top := $(filter-out rtl/cdeq_top128.sv,$(TOP_RTL))
RTL_cdeq_top128 := $(filter-out rtl/cdeq_top.sv,$(TOP_RTL))

# Speed grade that the layout is implemented at: clk's functional period in ps, which the functional SDCs read
# from CDEQ_CLK_PERIOD_PS. One layout serves both grades, 1.6 GHz (625.0) and 1.5 GHz (666.7), so it is built
# at the faster one; sign-off judges it at each grade by a configuration of its own.
CLK_PERIOD_PS ?= 625.0

# The flow's constraints are the functional mode's, in which scan_en is free. Layout also times and repairs
# the other modes that sign-off judges.
# The derivative has the base's constraints.
SDC_cdeq_tile := constraints/cdeq_tile/func.sdc
SDC_cdeq_top := constraints/cdeq_top/func.sdc
SDC_cdeq_top128 := $(SDC_cdeq_top)
MODE_SDC_cdeq_tile := constraints/cdeq_tile/shift.sdc
MODE_SDC_cdeq_top := constraints/cdeq_top/shift.sdc
MODE_SDC_cdeq_top128 := $(MODE_SDC_cdeq_top)

# Macros, read after the cells: the coefficient store's macro and the tile at each top. The tile's views
# come from its last layout stage.
TILE_VIEW_STAGE ?= $(FINAL_STAGE_cdeq_tile)
TILE_VIEW_DIR := $(BUILD_DIR)/cdeq_tile/views
RAM_cdeq_top := fakeram7_64x256
RAM_cdeq_top128 := fakeram7_128x64
RAM_LEF_cdeq_top := $(PLATFORM_DIR)/lef/$(RAM_cdeq_top).lef
RAM_LIB_cdeq_top := $(PLATFORM_DIR)/lib/NLDM/$(RAM_cdeq_top).lib
RAM_LEF_cdeq_top128 := $(PLATFORM_DIR)/lef/$(RAM_cdeq_top128).lef
RAM_LIB_cdeq_top128 := $(PLATFORM_DIR)/lib/NLDM/$(RAM_cdeq_top128).lib
RAM_LEF := $(RAM_LEF_cdeq_top)
RAM_LIB := $(RAM_LIB_cdeq_top)
TOPS := cdeq_top cdeq_top128
$(foreach top,$(TOPS),$(eval MACRO_LEFS_$(top) := $(RAM_LEF_$(top)) $(TILE_VIEW_DIR)/cdeq_tile.lef))
$(foreach top,$(TOPS),$(eval MACRO_SLOW_LIBS_$(top) := $(RAM_LIB_$(top)) $(TILE_VIEW_DIR)/cdeq_tile_slow.lib))
$(foreach top,$(TOPS),$(eval MACRO_FAST_LIBS_$(top) := $(RAM_LIB_$(top)) $(TILE_VIEW_DIR)/cdeq_tile_fast.lib))

# Layout scripts by level. The derivative runs the top's stage scripts; its coefficient store has scripts of
# its own in flow/cdeq_top128, which the stages read by LEVEL.
FLOW_cdeq_top128 := cdeq_top
flow_dir = $(or $(FLOW_$(1)),$(1))

# Scripts that the layout stages read
LAYOUT_COMMON := flow/common/platform.tcl flow/common/setup.tcl flow/common/scan.tcl $(PNR_HOOKS)

# A stage reruns when the content of its inputs, its settings or its tool's version change, not their dates.
# Its stamp holds the sums of the inputs, the settings ($(1)) and the version that $(2) prints, and is written
# anew only when these differ from the last ones.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo 'settings: $(1)'; $(2); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stage inputs changed: $@"; fi
endef

# Environment of a stage of level $(1)
level_env = LEVEL=$(1) FLOW_DIR=flow CDEQ_CLK_PERIOD_PS=$(CLK_PERIOD_PS) SDC_FILE=$(SDC_$(1)) MODE_SDC_FILES="$(MODE_SDC_$(1))" \
  REPORT_DIR=$(BUILD_DIR)/$(1)/reports \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS_$(1))" MACRO_FAST_LIBS="$(MACRO_FAST_LIBS_$(1))"

# A layout stage: $(1) script, $(2) input; the log goes beside the reports
define layout_stage
@mkdir -p $(@D)/logs $(@D)/reports
@echo "$* $(1): $(2) -> $@"
@$(call level_env,$*) STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@).odb PNR_HOOKS=$(PNR_HOOKS) \
  $(PNR) $(PNR_FLAGS) -log $(@D)/logs/$(notdir $(basename $@)).log flow/$(call flow_dir,$*)/$(1).tcl > /dev/null \
  || { tail -n 30 $(@D)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

.PHONY: synth floorplan place cts route final views pictures store-pictures clean FORCE

synth: $(BUILD_DIR)/$(LEVEL)/1_synth.v
floorplan: $(BUILD_DIR)/$(LEVEL)/2_floorplan.odb
place: $(BUILD_DIR)/$(LEVEL)/3_place.odb
%-synth: $(BUILD_DIR)/%/1_synth.v ;
%-floorplan: $(BUILD_DIR)/%/2_floorplan.odb ;
%-place: $(BUILD_DIR)/%/3_place.odb ;
cts: $(BUILD_DIR)/$(LEVEL)/4_cts.odb
route: $(BUILD_DIR)/$(LEVEL)/5_route.odb
final: $(addprefix $(BUILD_DIR)/$(LEVEL)/final.,def v spef gds)
%-cts: $(BUILD_DIR)/%/4_cts.odb ;
%-route: $(BUILD_DIR)/%/5_route.odb ;
%-final: $(addprefix $(BUILD_DIR)/%/final.,def v spef gds) ;

# Synthesis
$(BUILD_DIR)/%/1_synth.inputs.sha: $$(RTL_$$*) $$(SDC_$$*) $$(MACRO_LEFS_$$*) $$(MACRO_SLOW_LIBS_$$*) \
    $(SYNTH_SCRIPT) flow/common/platform.tcl FORCE
	$(call stamp,$(VT_FLAVOURS) $(CLK_PERIOD_PS),$(SYNTH) --version)

$(BUILD_DIR)/%/1_synth.v: $(BUILD_DIR)/%/1_synth.inputs.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$* synthesis -> $@"
	@$(call level_env,$*) RTL_FILES="$(RTL_$*)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT) $* $@ $(@D)/reports > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/1_synth.log; exit 1; }

# Floorplan: die, rows, scan swap, taps, grid and pins
$(BUILD_DIR)/%/2_floorplan.inputs.sha: $(BUILD_DIR)/%/1_synth.v flow/$$(call flow_dir,$$*)/floorplan.tcl $$(wildcard flow/$$(call flow_dir,$$*)/pdn.tcl) \
    $$(SDC_$$*) $$(MODE_SDC_$$*) $$(MACRO_LEFS_$$*) $$(MACRO_SLOW_LIBS_$$*) $$(MACRO_FAST_LIBS_$$*) \
    $(LAYOUT_COMMON) FORCE
	$(call stamp,$(VT_FLAVOURS) $(PNR_FLAGS) $(CLK_PERIOD_PS),$(PNR) -version)

$(BUILD_DIR)/%/2_floorplan.odb $(BUILD_DIR)/%/2_floorplan.def: $(BUILD_DIR)/%/2_floorplan.inputs.sha
	$(call layout_stage,floorplan,$(BUILD_DIR)/$*/1_synth.v)

# Placement with the spare cells and the scan chains; the DEF is what sign-off and OpenROAD read
$(BUILD_DIR)/%/3_place.inputs.sha: $(BUILD_DIR)/%/2_floorplan.odb flow/$$(call flow_dir,$$*)/place.tcl flow/common/report.tcl \
    flow/common/spares.tcl \
    $$(SDC_$$*) $$(MODE_SDC_$$*) $$(MACRO_SLOW_LIBS_$$*) $$(MACRO_FAST_LIBS_$$*) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(VT_FLAVOURS) $(PNR_FLAGS) $(CLK_PERIOD_PS),$(PNR) -version)

$(BUILD_DIR)/%/3_place.odb $(BUILD_DIR)/%/3_place.def: $(BUILD_DIR)/%/3_place.inputs.sha
	$(call layout_stage,place,$(BUILD_DIR)/$*/2_floorplan.odb)

# Clock tree, port budgets on its mean arrival, the scan_en tree, and repair in every mode at both corners
$(BUILD_DIR)/%/4_cts.inputs.sha: $(BUILD_DIR)/%/3_place.odb flow/$$(call flow_dir,$$*)/cts.tcl flow/common/report.tcl \
    $$(SDC_$$*) $$(MODE_SDC_$$*) $$(MACRO_SLOW_LIBS_$$*) $$(MACRO_FAST_LIBS_$$*) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(VT_FLAVOURS) $(PNR_FLAGS) $(CLK_PERIOD_PS),$(PNR) -version)

$(BUILD_DIR)/%/4_cts.odb $(BUILD_DIR)/%/4_cts.def: $(BUILD_DIR)/%/4_cts.inputs.sha
	$(call layout_stage,cts,$(BUILD_DIR)/$*/3_place.odb)

# Global and detailed routing, fill and extraction. The database, DEF and netlist are written before the
# extraction, and the parasitics after it.
$(BUILD_DIR)/%/5_route.inputs.sha: $(BUILD_DIR)/%/4_cts.odb flow/$$(call flow_dir,$$*)/route.tcl flow/common/report.tcl \
    $$(SDC_$$*) $$(MODE_SDC_$$*) $$(MACRO_SLOW_LIBS_$$*) $$(MACRO_FAST_LIBS_$$*) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(VT_FLAVOURS) $(PNR_FLAGS) $(CLK_PERIOD_PS),$(PNR) -version)

$(BUILD_DIR)/%/5_route.odb $(BUILD_DIR)/%/5_route.def $(BUILD_DIR)/%/5_route.v $(BUILD_DIR)/%/5_route.spef: \
    $(BUILD_DIR)/%/5_route.inputs.sha
	$(call layout_stage,route,$(BUILD_DIR)/$*/4_cts.odb)

# IR ECO on the routed database: added straps, vias and pins, and the nets that they displace routed again.
# The routed database stays as the ECO's frozen start.
$(BUILD_DIR)/%/6_eco.inputs.sha: $(BUILD_DIR)/%/5_route.odb flow/$$(call flow_dir,$$*)/eco_ir.tcl flow/common/eco.tcl \
    flow/common/report.tcl $$(SDC_$$*) $$(MODE_SDC_$$*) $$(MACRO_SLOW_LIBS_$$*) $$(MACRO_FAST_LIBS_$$*) \
    $(LAYOUT_COMMON) FORCE
	$(call stamp,$(VT_FLAVOURS) $(PNR_FLAGS) $(CLK_PERIOD_PS),$(PNR) -version)

$(BUILD_DIR)/%/6_eco.odb $(BUILD_DIR)/%/6_eco.def $(BUILD_DIR)/%/6_eco.v $(BUILD_DIR)/%/6_eco.spef: \
    $(BUILD_DIR)/%/6_eco.inputs.sha
	$(call layout_stage,eco_ir,$(BUILD_DIR)/$*/5_route.odb)

%-eco: $(BUILD_DIR)/%/6_eco.odb ;

# The last layout stage of a level, whose DEF, netlist and parasitics sign-off, the views and the equivalence
# check read
FINAL_STAGE_cdeq_tile ?= 6_eco
FINAL_STAGE_cdeq_top ?= 6_eco
FINAL_STAGE_cdeq_top128 ?= 6_eco

# Each top's clock and routing stages also read the clock report
$(foreach top,$(TOPS),$(BUILD_DIR)/$(top)/4_cts.inputs.sha $(BUILD_DIR)/$(top)/5_route.inputs.sha): \
  flow/cdeq_top/clock_report.tcl

# A top's clock and routing stages repair hold by endpoint kind
$(foreach top,$(TOPS),$(BUILD_DIR)/$(top)/4_cts.inputs.sha $(BUILD_DIR)/$(top)/5_route.inputs.sha): \
  flow/cdeq_top/hold_kinds.tcl

# A top's clock tree stage also hangs the spare flops on its leaves
$(foreach top,$(TOPS),$(BUILD_DIR)/$(top)/4_cts.inputs.sha): flow/common/spares.tcl flow/cdeq_top/clock_balance.tcl

# A top's floorplan also writes the bump sources
$(foreach top,$(TOPS),$(BUILD_DIR)/$(top)/2_floorplan.inputs.sha): flow/cdeq_top/bumps.tcl

# Each top's coefficient store: its macros' places, their clock gates and the window of their clock pins,
# which the clock report reads at every later stage
$(foreach top,$(TOPS),$(foreach stage,2_floorplan 3_place 4_cts 5_route 6_eco,$(eval \
  $(BUILD_DIR)/$(top)/$(stage).inputs.sha: flow/$(top)/store.tcl flow/cdeq_top/store_gates.tcl)))

# The derivative's straps over its store, which its IR ECO adds
$(foreach top,$(TOPS),$(eval $(BUILD_DIR)/$(top)/6_eco.inputs.sha: $(wildcard flow/$(top)/eco_store.tcl)))

# The final files follow the stage's database alone: naming the stage's other files too would have make
# remake the stage once for each of them
$(BUILD_DIR)/%/final.def: $(BUILD_DIR)/%/$$(FINAL_STAGE_$$*).odb
	@echo "$*: $(basename $<).def -> $@"
	@cp $(basename $<).def $@

$(BUILD_DIR)/%/final.v: $(BUILD_DIR)/%/$$(FINAL_STAGE_$$*).odb
	@echo "$*: $(basename $<).v -> $@"
	@cp $(basename $<).v $@

$(BUILD_DIR)/%/final.spef: $(BUILD_DIR)/%/$$(FINAL_STAGE_$$*).odb
	@echo "$*: $(basename $<).spef -> $@"
	@cp $(basename $<).spef $@

# The top places the tile's own GDS. The kit has no layout of the SRAM, which stays an empty cell, a black
# box, in the top's GDS; a macro named here is the only cell that may come out empty.
MACRO_GDS_cdeq_top := $(BUILD_DIR)/cdeq_tile/final.gds
MACRO_GDS_cdeq_top128 := $(BUILD_DIR)/cdeq_tile/final.gds
GDS_BLACK_BOXES_cdeq_top := fakeram7_64x256
GDS_BLACK_BOXES_cdeq_top128 := fakeram7_128x64

# GDS of the final DEF, streamed by KLayout with the platform's layer map, and the layouts of the cells and of
# the level's macros (MACRO_GDS_LEVEL) placed as instances. The technology file names its LEFs relative to
# the DEF's folder, since LEF paths in it count from there and a GDS streamed with wrong ones loses its vias
# with only a warning.
VT_TAGS := $(subst RVT,R,$(subst LVT,L,$(subst SLVT,SL,$(VT_FLAVOURS))))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(BUILD_DIR)/%/final.gds.inputs.sha: $(BUILD_DIR)/%/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) \
    $$(MACRO_LEFS_$$*) $$(MACRO_GDS_$$*) FORCE
	$(call stamp,$(VT_FLAVOURS)$(if $(GDS_BLACK_BOXES_$*), $(GDS_BLACK_BOXES_$*)),klayout -v)

$(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/final.gds.inputs.sha
	@mkdir -p $(@D)/logs
	@echo "$* GDS: $(@D)/final.def -> $@"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*) --reference-dir $(@D)
	@GDS_ALLOW_EMPTY='$(GDS_BLACK_BOXES_$*)' \
	  klayout -zz -rd design_name=$(or $(DESIGN_$*),$*) -rd in_def=$(@D)/final.def -rd in_files="$(CELL_GDS) $(MACRO_GDS_$*)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py \
	  > $(@D)/logs/final_gds.log 2>&1 || { tail -n 20 $(@D)/logs/final_gds.log; rm -f $@; exit 1; }
	@! grep -E '^\[(ERROR|WARNING)\]' $(@D)/logs/final_gds.log \
	  | grep -v -E "^\[WARNING\] LEF Cell '($(GDS_BLACK_BOXES_$*))' ignored" || { rm -f $@; exit 1; }

# The tile's views for the top, from its last layout stage: an abstract LEF and one Liberty file a corner,
# each corner in a session of its own so that the fast view gets the fast clock-to-output
VIEW_CORNERS := slow fast typical
views: $(TILE_VIEW_DIR)/cdeq_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEW_DIR)/cdeq_tile_$(corner).lib)

$(TILE_VIEW_DIR)/views.inputs.sha: $(BUILD_DIR)/cdeq_tile/$(TILE_VIEW_STAGE).odb flow/common/views.tcl \
    flow/common/platform.tcl $(SDC_cdeq_tile) FORCE
	$(call stamp,$(VT_FLAVOURS) $(PNR_FLAGS) $(CLK_PERIOD_PS) $(TILE_VIEW_STAGE),$(PNR) -version)

$(TILE_VIEW_DIR)/cdeq_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEW_DIR)/cdeq_tile_$(corner).lib) &: \
    $(TILE_VIEW_DIR)/views.inputs.sha
	@mkdir -p $(@D)
	@for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory view-corner CORNER=$$corner || exit 1; \
	done

.PHONY: view-corner
view-corner:
	@echo "cdeq_tile views, $(CORNER) corner"
	@$(call level_env,cdeq_tile) STAGE_INPUT=$(BUILD_DIR)/cdeq_tile/$(TILE_VIEW_STAGE).odb VIEW_DIR=$(TILE_VIEW_DIR) \
	  VIEW_CORNER=$(CORNER) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) $(PNR_FLAGS) -log $(TILE_VIEW_DIR)/views_$(CORNER).log flow/common/views.tcl > /dev/null \
	  || { tail -n 30 $(TILE_VIEW_DIR)/views_$(CORNER).log; exit 1; }

# Equivalence of the last netlist to the RTL
include tools/equiv.mk

# Pictures of each level's latest layout, for runs/
pictures: $(addprefix picture-,$(LEVELS))

picture-%:
	@mkdir -p $(BUILD_DIR)/$*/logs
	@for stage in 6_eco 5_route 4_cts 3_place 2_floorplan; do \
	  def=$(BUILD_DIR)/$*/$$stage.def; \
	  if [ -f $$def ]; then \
	    png=runs/$*_$${stage#*_}.png; \
	    echo "$$def -> $$png"; \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) PICTURE_DEF=$$def PICTURE_PNG=$$png \
	      MACRO_LEFS="$(MACRO_LEFS_$*)" \
	      $(VIEWER) $(VIEWER_FLAGS) flow/common/picture.tcl > $(BUILD_DIR)/$*/logs/picture.log 2>&1 \
	      || { tail -n 20 $(BUILD_DIR)/$*/logs/picture.log; exit 1; }; \
	    break; \
	  fi; \
	done

# Each top's coefficient store at placement, in the north-east corner, with the placer's estimate of routing
# demand (RUDY) and the store's clock gates picked out; the heat map's values stay in the build folder
STORE_PICTURE_AREA := 270 110 350.352 194.670
store-pictures: $(addprefix store-picture-,$(TOPS))

store-picture-%:
	@mkdir -p $(BUILD_DIR)/$*/logs
	@echo "$(BUILD_DIR)/$*/3_place.def -> runs/$*_store_rudy.png"
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) PICTURE_DEF=$(BUILD_DIR)/$*/3_place.def \
	  PICTURE_PNG=runs/$*_store_rudy.png PICTURE_AREA="$(STORE_PICTURE_AREA)" PICTURE_HEATMAP=RUDY \
	  PICTURE_CELLS="u_coef_ram*" MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(VIEWER) $(VIEWER_FLAGS) flow/common/picture.tcl > $(BUILD_DIR)/$*/logs/store_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$*/logs/store_picture.log; exit 1; }
	@mv runs/$*_store_rudy.csv $(BUILD_DIR)/$*/reports/store_rudy.csv

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level))

FORCE:

# Checks of every landing and the full sign-off
include flow/ci.mk
include flow/sim.mk

# Hand-off views for chip integration
include flow/handoff.mk

# Checks across both levels on the sign-off runs' output
include flow/checks.mk

# Bench of the register port alone
include flow/reg_port.mk
