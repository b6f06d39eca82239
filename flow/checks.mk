# Checks across both levels on the last sign-off runs' output: flat timing, the drop budget, the power
# of other workloads against the virus and the IR-drop maps

.PHONY: flat-timing ir-budget power-compare ir-maps

CHECK_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
CHECK_OUT_DIR ?= $(BUILD_DIR)/checks

# Speed grades of the one layout: clk's functional period in ps, which the functional SDCs read, and the
# suffix of the grade's sign-off runs in CHECK_SIGNOFF_DIR. Each check below runs at both; CHECK-GRADE at one.
GRADES := 1500 1600
GRADE_PERIOD_PS_1500 := 666.7
GRADE_PERIOD_PS_1600 := 625.0
GRADE_PERIOD_NS_1500 := 0.6667
GRADE_PERIOD_NS_1600 := 0.625
GRADE_RUN_1500 :=
GRADE_RUN_1600 := -1600

# The top with all eight tiles' netlists and parasitics, both modes at both corners, one session of one
# thread each
flat-timing: $(addprefix flat-timing-,$(GRADES))

flat-timing-%:
	CDEQ_CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$*) FLAT_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) FLAT_RUN_SUFFIX=$(GRADE_RUN_$*) \
	  FLAT_OUT_DIR=$(CHECK_OUT_DIR)/flat-timing-$* FLAT_RAM_LIB=$(RAM_LIB) \
	  sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl

# Both levels' worst rail and the tile's M6 term against 2.4% at the virus power
ir-budget: $(addprefix ir-budget-,$(GRADES))

ir-budget-%:
	python3 flow/checks/ir_budget.py $(CHECK_SIGNOFF_DIR) $(GRADE_RUN_$*)

# Static IR-drop maps of the last 1.5 GHz sign-off runs, one picture per level and rail in runs/ir. Each level and
# rail has a fixed top of scale in mV, so that maps of other runs drawn with it compare directly;
# runs/ir/README.rst gives the command lines of the maps before the ECOs and at 1.6 GHz.
IR_MAP_LEVELS ?= cdeq_tile cdeq_top
IR_MAP_DIR ?= runs/ir
IR_MAP_RUN_cdeq_tile ?= $(CHECK_SIGNOFF_DIR)/cdeq_tile
IR_MAP_RUN_cdeq_top ?= $(CHECK_SIGNOFF_DIR)/cdeq_top
IR_MAP_LABEL_cdeq_tile ?= after ECO, 1.5 GHz
IR_MAP_LABEL_cdeq_top ?= after ECO, 1.5 GHz
IR_MAP_NAME_cdeq_tile ?= 1500_after
IR_MAP_NAME_cdeq_top ?= 1500_after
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

power-compare: $(addprefix power-compare-,$(GRADES))

power-compare-%: $(SIM_CELLS)
	CDEQ_CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$*) python3 flow/checks/power_compare.py --levels $(POWER_LEVELS) \
	  --period-ns $(GRADE_PERIOD_NS_$*) \
	  --tile-netlist $(CHECK_SIGNOFF_DIR)/cdeq_tile$(GRADE_RUN_$*)/layout/final.v \
	  --tile-spef $(CHECK_SIGNOFF_DIR)/cdeq_tile$(GRADE_RUN_$*)/parasitics/TT.spef --tile-sdc $(SDC_cdeq_tile) \
	  --top-netlist $(CHECK_SIGNOFF_DIR)/cdeq_top$(GRADE_RUN_$*)/layout/final.v \
	  --top-spef $(CHECK_SIGNOFF_DIR)/cdeq_top$(GRADE_RUN_$*)/parasitics/TT.spef --top-sdc $(SDC_cdeq_top) \
	  --ram-lib $(RAM_LIB) --rtl $(RTL_cdeq_top) --plusargs +revision=1 --models $(SIM_CELLS) tb/fakeram7_64x256.v \
	  --bench tb/cdeq_tb.sv --sim "$(SIM_GATE)" --out $(CHECK_OUT_DIR)/power-compare-$*

# The worst setup paths of each level at SS in the functional mode, timed at STAGE_GRADE's period on the
# sign-off runs' routed netlists and parasitics and sorted by pipeline stage. STAGE_RUN_LEVEL names another
# run, such as an earlier release's run timed at the faster grade.
STAGE_GRADE ?= 1600
STAGE_PATH_COUNT ?= 200
STAGE_RUN_cdeq_tile ?= $(CHECK_SIGNOFF_DIR)/cdeq_tile$(GRADE_RUN_$(STAGE_GRADE))
STAGE_RUN_cdeq_top ?= $(CHECK_SIGNOFF_DIR)/cdeq_top$(GRADE_RUN_$(STAGE_GRADE))
STAGE_MACRO_LIBS_cdeq_top := $(RAM_LIB) $(TILE_VIEW_DIR)/cdeq_tile_slow.lib

.PHONY: stage-paths
stage-paths: $(addprefix stage-paths-,$(LEVELS))

stage-paths-%:
	@mkdir -p $(CHECK_OUT_DIR)/stage-paths
	CDEQ_CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(STAGE_GRADE)) STAGE_LEVEL=$* STAGE_SIGNOFF_DIR=$(STAGE_RUN_$*) \
	  STAGE_MACRO_LIBS="$(STAGE_MACRO_LIBS_$*)" STAGE_PATHS=$(STAGE_PATH_COUNT) \
	  STAGE_OUT=$(CHECK_OUT_DIR)/stage-paths/$*_$(STAGE_GRADE).tsv \
	  sta -no_init -no_splash -threads 1 -exit flow/checks/stage_paths.tcl > $(CHECK_OUT_DIR)/stage-paths/$*.log 2>&1 \
	  || { tail -n 20 $(CHECK_OUT_DIR)/stage-paths/$*.log; exit 1; }
	python3 flow/checks/stage_paths.py $* $(CHECK_OUT_DIR)/stage-paths/$*_$(STAGE_GRADE).tsv --worst $(STAGE_PATH_COUNT)
