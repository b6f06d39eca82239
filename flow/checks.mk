# Checks across both levels on the last sign-off runs' output: flat timing, the drop budget, the power
# of other workloads against the virus and the IR-drop maps, for each top

.PHONY: flat-timing ir-budget power-compare ir-maps glitch-estimate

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

# A check of the base at a grade is CHECK-GRADE, of the derivative CHECK-cdeq_top128-GRADE, each on its own
# top's sign-off runs with the tile's run of the same grade
check_targets = $(addprefix $(1)-,$(GRADES)) $(addprefix $(1)-cdeq_top128-,$(GRADES))
check_top = $(if $(filter cdeq_top128-%,$*),cdeq_top128,cdeq_top)
check_grade = $(lastword $(subst -, ,$*))

# The top with all eight tiles' netlists and parasitics, both modes at both corners, one session of one
# thread each
flat-timing: $(call check_targets,flat-timing)

$(call check_targets,flat-timing): flat-timing-%:
	CDEQ_CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(check_grade)) FLAT_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) \
	  FLAT_RUN_SUFFIX=$(GRADE_RUN_$(check_grade)) FLAT_TOP=$(check_top) FLAT_OUT_DIR=$(CHECK_OUT_DIR)/flat-timing-$* \
	  FLAT_RAM_LIB=$(RAM_LIB_$(check_top)) sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl

# Both levels' worst rail and the tile's M6 term against 2.4% at the virus power, with sign-off's power and
# with the tiles' current raised by the glitch estimate's ratio (make glitch-estimate first)
ir-budget: $(call check_targets,ir-budget)

$(call check_targets,ir-budget): ir-budget-%:
	python3 flow/checks/ir_budget.py $(CHECK_SIGNOFF_DIR) $(GRADE_RUN_$(check_grade)) --top $(check_top) \
	  --glitch $(GLITCH_OUT_DIR)/report.txt

# The derivative's clock tree buffers against the base's at the virus, at each grade, from the two tops'
# sign-off runs' power tables
.PHONY: clock-power
clock-power: $(addprefix clock-power-,$(GRADES))

$(addprefix clock-power-,$(GRADES)): clock-power-%:
	python3 flow/checks/clock_power.py $(CHECK_SIGNOFF_DIR)/cdeq_top$(GRADE_RUN_$*) $(CHECK_SIGNOFF_DIR)/cdeq_top128$(GRADE_RUN_$*)

# Static IR-drop maps of the last 1.5 GHz sign-off runs, one picture per level and rail in runs/ir. Each level and
# rail has a fixed top of scale in mV, so that maps of other runs drawn with it compare directly;
# runs/ir/README.rst gives the command lines of the maps before the ECOs and at 1.6 GHz.
IR_MAP_LEVELS ?= cdeq_tile cdeq_top cdeq_top128
IR_MAP_DIR ?= runs/ir
IR_MAP_RUN_cdeq_tile ?= $(CHECK_SIGNOFF_DIR)/cdeq_tile
IR_MAP_RUN_cdeq_top ?= $(CHECK_SIGNOFF_DIR)/cdeq_top
IR_MAP_RUN_cdeq_top128 ?= $(CHECK_SIGNOFF_DIR)/cdeq_top128
IR_MAP_LABEL_cdeq_tile ?= after ECO, 1.5 GHz
IR_MAP_LABEL_cdeq_top ?= after ECO, 1.5 GHz
IR_MAP_LABEL_cdeq_top128 ?= after ECO, 1.5 GHz
IR_MAP_NAME_cdeq_tile ?= 1500_after
IR_MAP_NAME_cdeq_top ?= 1500_after
IR_MAP_NAME_cdeq_top128 ?= 1500_after
IR_MAP_MAX_MV_cdeq_tile_VDD ?= 5.0
IR_MAP_MAX_MV_cdeq_tile_VSS ?= 3.0
IR_MAP_MAX_MV_cdeq_top_VDD ?= 17
IR_MAP_MAX_MV_cdeq_top_VSS ?= 16

# The derivative's maps take the base's scale, so that the two tops compare directly
IR_MAP_MAX_MV_cdeq_top128_VDD ?= $(IR_MAP_MAX_MV_cdeq_top_VDD)
IR_MAP_MAX_MV_cdeq_top128_VSS ?= $(IR_MAP_MAX_MV_cdeq_top_VSS)

# Die, tiles, store macros and keep-out, read from the run's own DEF and the macros' LEFs
IR_MAP_ARGS_cdeq_tile = --def $(IR_MAP_RUN_cdeq_tile)/layout/final.def --pixel 0.5
IR_MAP_ARGS_cdeq_top = --def $(IR_MAP_RUN_cdeq_top)/layout/final.def \
  --lef $(TILE_VIEW_DIR)/cdeq_tile.lef --lef $(RAM_LEF) --label fakeram7_64x256=SRAM
IR_MAP_ARGS_cdeq_top128 = --def $(IR_MAP_RUN_cdeq_top128)/layout/final.def \
  --lef $(TILE_VIEW_DIR)/cdeq_tile.lef --lef $(RAM_LEF_cdeq_top128) \
  $(foreach k,0 1 2 3,--label 'u_coef_ram.g_macro[$(k)].u_ram=SRAM $(k)')

IR_MAPS := $(foreach level,$(IR_MAP_LEVELS),ir-map-$(level)-VDD ir-map-$(level)-VSS)
map_level = $(word 1,$(subst -, ,$*))
map_rail = $(word 2,$(subst -, ,$*))

ir-maps: $(IR_MAPS)

ir-map-%:
	python3 flow/checks/ir_map.py --level $(map_level) --rail $(map_rail) $(IR_MAP_ARGS_$(map_level)) \
	  --max-mv $(IR_MAP_MAX_MV_$(map_level)_$(map_rail)) \
	  --map $(IR_MAP_RUN_$(map_level))/ir/$(map_rail).voltage.csv "$(IR_MAP_LABEL_$(map_level))" \
	  $(IR_MAP_DIR)/$(map_level)_$(map_rail)_$(IR_MAP_NAME_$(map_level)).png

# Power under release 1.6's virus, traffic and the +119/-119 bank against the virus, from the bench on the routed tile
# (in the top's RTL) and on the routed top with its tiles. The base's bench runs at register map revision 1,
# the derivative's at revision 2 with its own defines. The tile is the same netlist under both tops, so the
# derivative's check runs the top alone.
POWER_LEVELS ?= tile top
POWER_LEVELS_cdeq_top = $(POWER_LEVELS)
POWER_LEVELS_cdeq_top128 ?= top
POWER_BENCH_cdeq_top := --plusargs +revision=1
POWER_BENCH_cdeq_top128 := $(addprefix --define ,$(BENCH_DEFINES_cdeq_top128))

# The fixed power that sign-off adds to each store macro's, and release 1.6's goals by level and grade,
# which release 1.6's virus must still meet. POWER_UNITS=1 adds each window's power and toggle rate by unit.
POWER_MACRO_cdeq_top := fakeram7_64x256=3.0
POWER_MACRO_cdeq_top128 := fakeram7_128x64=1.5
POWER_GOALS_1500 := tile=17.4 top=170.7
POWER_GOALS_1600 := tile=18.55 top=182.0
POWER_UNITS ?=

power-compare: $(call check_targets,power-compare)

$(call check_targets,power-compare): power-compare-%: $(SIM_CELLS)
	CDEQ_CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(check_grade)) python3 flow/checks/power_compare.py \
	  --levels $(POWER_LEVELS_$(check_top)) --period-ns $(GRADE_PERIOD_NS_$(check_grade)) \
	  --tile-netlist $(CHECK_SIGNOFF_DIR)/cdeq_tile$(GRADE_RUN_$(check_grade))/layout/final.v \
	  --tile-spef $(CHECK_SIGNOFF_DIR)/cdeq_tile$(GRADE_RUN_$(check_grade))/parasitics/TT.spef --tile-sdc $(SDC_cdeq_tile) \
	  --top $(check_top) --top-netlist $(CHECK_SIGNOFF_DIR)/$(check_top)$(GRADE_RUN_$(check_grade))/layout/final.v \
	  --top-spef $(CHECK_SIGNOFF_DIR)/$(check_top)$(GRADE_RUN_$(check_grade))/parasitics/TT.spef \
	  --top-sdc $(SDC_$(check_top)) --ram-lib $(RAM_LIB_$(check_top)) --rtl $(RTL_$(check_top)) \
	  $(POWER_BENCH_$(check_top)) --models $(SIM_CELLS) $(STORE_MODEL_$(check_top)) \
	  --macro-mw $(POWER_MACRO_$(check_top)) $(addprefix --virus16-goal ,$(POWER_GOALS_$(check_grade))) \
	  $(if $(POWER_UNITS),--units) --bench tb/cdeq_tb.sv --sim "$(SIM_GATE)" --out $(CHECK_OUT_DIR)/power-compare-$*

# The worst setup paths of each level at SS in the functional mode, timed at STAGE_GRADE's period on the
# sign-off runs' routed netlists and parasitics and sorted by pipeline stage. STAGE_RUN_LEVEL names another
# run, such as an earlier release's run timed at the faster grade.
STAGE_GRADE ?= 1600
STAGE_PATH_COUNT ?= 200
STAGE_RUN_cdeq_tile ?= $(CHECK_SIGNOFF_DIR)/cdeq_tile$(GRADE_RUN_$(STAGE_GRADE))
STAGE_RUN_cdeq_top ?= $(CHECK_SIGNOFF_DIR)/cdeq_top$(GRADE_RUN_$(STAGE_GRADE))
STAGE_RUN_cdeq_top128 ?= $(CHECK_SIGNOFF_DIR)/cdeq_top128$(GRADE_RUN_$(STAGE_GRADE))
STAGE_MACRO_LIBS_cdeq_top := $(RAM_LIB) $(TILE_VIEW_DIR)/cdeq_tile_slow.lib
STAGE_MACRO_LIBS_cdeq_top128 := $(RAM_LIB_cdeq_top128) $(TILE_VIEW_DIR)/cdeq_tile_slow.lib
STAGE_SDC_DIR_cdeq_top128 := constraints/cdeq_top

.PHONY: stage-paths
stage-paths: $(addprefix stage-paths-,$(LEVELS))

stage-paths-%:
	@mkdir -p $(CHECK_OUT_DIR)/stage-paths
	CDEQ_CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(STAGE_GRADE)) STAGE_LEVEL=$* STAGE_SIGNOFF_DIR=$(STAGE_RUN_$*) \
	  STAGE_MACRO_LIBS="$(STAGE_MACRO_LIBS_$*)" STAGE_PATHS=$(STAGE_PATH_COUNT) \
	  $(if $(STAGE_SDC_DIR_$*),STAGE_SDC_DIR=$(STAGE_SDC_DIR_$*)) \
	  STAGE_OUT=$(CHECK_OUT_DIR)/stage-paths/$*_$(STAGE_GRADE).tsv \
	  sta -no_init -no_splash -threads 1 -exit flow/checks/stage_paths.tcl > $(CHECK_OUT_DIR)/stage-paths/$*.log 2>&1 \
	  || { tail -n 20 $(CHECK_OUT_DIR)/stage-paths/$*.log; exit 1; }
	python3 flow/checks/stage_paths.py $* $(CHECK_OUT_DIR)/stage-paths/$*_$(STAGE_GRADE).tsv --worst $(STAGE_PATH_COUNT)

# Hold slack at FF by endpoint kind, estimated on placement and on global routes, against the route stage's
# own extraction of the same routed netlist, and where the ECO's hold cells went. HOLD_BUILD_DIR holds the
# databases (TOP/5_route.odb, 5_route.spef and 6_eco.odb) and the tile's views (cdeq_tile/views), as this
# build or a copy of a release's build does. Three sessions run one after the other: the clock nets'
# extraction, the estimates, and the hold cells of the ECO.
HOLD_BUILD_DIR ?= $(BUILD_DIR)
HOLD_THREADS ?= 4
HOLD_PNR_FLAGS := $(filter-out -threads $(PNR_THREADS),$(PNR_FLAGS)) -threads $(HOLD_THREADS)
hold_dir = $(CHECK_OUT_DIR)/hold-estimate/$(1)
hold_views = $(subst $(TILE_VIEW_DIR),$(HOLD_BUILD_DIR)/cdeq_tile/views,$(1))

# A session of flow/checks/hold_estimate.tcl: $(1) top, $(2) part, $(3) database
define hold_session
	@$(call level_env,$(1)) REPORT_DIR=$(call hold_dir,$(1)) PNR_HOOKS=$(PNR_HOOKS) \
	  MACRO_LEFS="$(call hold_views,$(MACRO_LEFS_$(1)))" MACRO_SLOW_LIBS="$(call hold_views,$(MACRO_SLOW_LIBS_$(1)))" \
	  MACRO_FAST_LIBS="$(call hold_views,$(MACRO_FAST_LIBS_$(1)))" STAGE_INPUT=$(HOLD_BUILD_DIR)/$(1)/$(3) \
	  HOLD_PART=$(2) HOLD_OUT_DIR=$(call hold_dir,$(1)) HOLD_SPEF=$(HOLD_BUILD_DIR)/$(1)/5_route.spef \
	  HOLD_ROUTE_CELLS=$(call hold_dir,$(1))/route_cells.txt \
	  $(PNR) $(HOLD_PNR_FLAGS) -log $(call hold_dir,$(1))/$(2).log flow/checks/hold_estimate.tcl > /dev/null \
	  || { tail -n 20 $(call hold_dir,$(1))/$(2).log; exit 1; }
endef

.PHONY: hold-estimate
hold-estimate: $(addprefix hold-estimate-,$(TOPS))

hold-estimate-%:
	@rm -rf $(call hold_dir,$*)
	@mkdir -p $(call hold_dir,$*)
	$(call hold_session,$*,clock_nets,5_route.odb)
	$(call hold_session,$*,estimates,5_route.odb)
	$(call hold_session,$*,hold_cells,6_eco.odb)
	python3 flow/checks/hold_estimate.py $(call hold_dir,$*) --top $* \
	  --repaired $(HOLD_BUILD_DIR)/$*/reports/5_route.hold_estimate.tsv

# Hold cells in each top's final netlist, the ECO's drivers included, against release 1.5's counted alike, and
# their share placed before detailed routing, from the route stage's netlist
.PHONY: hold-cells
hold-cells: $(addprefix hold-cells-,$(TOPS))

hold-cells-%: $(BUILD_DIR)/%/final.v
	python3 flow/checks/hold_cells.py $* $< $(BUILD_DIR)/$*/5_route.v

# Power and toggle rates by unit of the power virus's candidates at 1.5 GHz, from the bench on the routed tile
# (in the top's RTL) or on a routed top with its tiles; VIRUS_CANDIDATES names some, all when empty
VIRUS_CANDIDATES ?=
VIRUS_JOBS ?= 3
VIRUS_OUT_DIR ?= $(CHECK_OUT_DIR)/virus-candidates
virus_common = --tile-netlist $(CHECK_SIGNOFF_DIR)/cdeq_tile/layout/final.v \
  --tile-spef $(CHECK_SIGNOFF_DIR)/cdeq_tile/parasitics/TT.spef --tile-sdc $(SDC_cdeq_tile) \
  --models $(SIM_CELLS) $(STORE_MODEL_$(1)) --bench tb/cdeq_tb.sv --sim "$(SIM_GATE)" --period-ns 0.6667 \
  --jobs $(VIRUS_JOBS) $(if $(VIRUS_CANDIDATES),--candidates $(VIRUS_CANDIDATES)) --out $(VIRUS_OUT_DIR)

.PHONY: virus-candidates-tile $(addprefix virus-candidates-,$(TOPS))
virus-candidates-tile: $(SIM_CELLS)
	CDEQ_CLK_PERIOD_PS=666.7 python3 flow/checks/virus_candidates.py --level tile $(call virus_common,cdeq_top) \
	  --rtl $(RTL_cdeq_top) $(POWER_BENCH_cdeq_top)

$(addprefix virus-candidates-,$(TOPS)): virus-candidates-%: $(SIM_CELLS)
	CDEQ_CLK_PERIOD_PS=666.7 python3 flow/checks/virus_candidates.py --level top --top $* $(call virus_common,$*) \
	  --top-netlist $(CHECK_SIGNOFF_DIR)/$*/layout/final.v --top-spef $(CHECK_SIGNOFF_DIR)/$*/parasitics/TT.spef \
	  --top-sdc $(SDC_$*) --ram-lib $(RAM_LIB_$*) --rtl $(RTL_$*) $(POWER_BENCH_$*) \
	  --macro-mw $(POWER_MACRO_$*) --out $(VIRUS_OUT_DIR)/$*

# Glitch power of the routed tile at 1.5 GHz: the top bench with the tile's netlist in every tile, once with
# the tile's SDF at the typical corner on GLITCH_SCOPE and once without delays, over the same window of
# GLITCH_TEST, both through the power script. The top's RTL and the other tiles run without delays. The
# inputs' wires in the SDF take the constraints' minimum input delay after the mean clock arrival, as the
# top would give them. GLITCH_SDF annotates another SDF in place of the one written from the parasitics.
GLITCH_TEST ?= virus
GLITCH_PLUSARGS ?= +revision=1 +virus_ns=200
GLITCH_NETLIST ?= $(CHECK_SIGNOFF_DIR)/cdeq_tile/layout/final.v
GLITCH_SPEF ?= $(CHECK_SIGNOFF_DIR)/cdeq_tile/parasitics/TT.spef
GLITCH_SCOPE ?= cdeq_tb.dut.u_tile0
GLITCH_INPUT_DELAY_PS ?= 20
GLITCH_MIN_CYCLES ?= 200
GLITCH_SDF ?=
GLITCH_OUT_DIR ?= $(CHECK_OUT_DIR)/glitch-estimate

glitch-estimate: $(SIM_CELLS) $(SIM_CELLS_TIMED)
	CDEQ_CLK_PERIOD_PS=$(GRADE_PERIOD_PS_1500) python3 flow/checks/glitch_estimate.py \
	  --netlist $(GLITCH_NETLIST) --spef $(GLITCH_SPEF) --sdc $(SDC_cdeq_tile) $(if $(GLITCH_SDF),--sdf $(GLITCH_SDF)) \
	  --input-delay-ps $(GLITCH_INPUT_DELAY_PS) --rtl $(RTL_cdeq_top) \
	  --models $(SIM_CELLS) $(STORE_MODEL_cdeq_top) --timed-models $(SIM_CELLS_TIMED) $(STORE_MODEL_cdeq_top) \
	  --bench tb/cdeq_tb.sv --sim "$(SIM_GATE)" --sim-timed "$(SIM_GATE_TIMED)" --sdf-option "$(SIM_SDF)" \
	  --scope $(GLITCH_SCOPE) --test $(GLITCH_TEST) --plusargs $(GLITCH_PLUSARGS) \
	  --period-ns $(GRADE_PERIOD_NS_1500) --min-cycles $(GLITCH_MIN_CYCLES) --out $(GLITCH_OUT_DIR)
