# Hand-off views of the tile and both tops for chip integration: GDS, DEF, abstract LEF, Liberty for each
# corner, netlist, parasitics and stand-alone constraints of each mode and corner, gathered in
# build/handoff/LEVEL and named after the level.
# One layout serves both speed grades; the functional mode's constraints are written for each grade
# (LEVEL_func_1500_CORNER.sdc, LEVEL_func_1600_CORNER.sdc), the shift mode's once.

HANDOFF_DIR := $(BUILD_DIR)/handoff
$(foreach top,$(TOPS),$(eval MACRO_TYPICAL_LIBS_$(top) := $(RAM_LIB_$(top)) $(TILE_VIEW_DIR)/cdeq_tile_typical.lib))
HANDOFF_MODES := func shift
# Constraint sets of the hand-off, as MODE:GRADE; shift mode does not depend on the grade. Each level's SDCs
# stand beside its functional one, so the derivative takes the base's.
HANDOFF_SDC_VIEWS := func:1500 func:1600 shift:
MODE_SDCS_func = $(dir $(SDC_$(1)))func.sdc $(dir $(SDC_$(1)))func_mode.sdc
MODE_SDCS_shift = $(dir $(SDC_$(1)))shift.sdc
SDC_TOLERANCE_PS ?= 3
HANDOFF_BUILD_cdeq_tile := cdeq_tile
HANDOFF_BUILD_cdeq_top := cdeq_top
HANDOFF_BUILD_cdeq_top128 := cdeq_top128

.PHONY: handoff handoff-level handoff-view-corner handoff-check keepout-test
handoff: $(addsuffix -final,$(TOPS)) views
	@rm -rf $(HANDOFF_DIR)
	@for level in $(LEVELS); do $(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=$$level || exit 1; done
	@ls -R $(HANDOFF_DIR)

# One level: layout files, parasitics by OpenROAD's extractor, constraints resolved on them, and Liberty
handoff-level:
	@mkdir -p $(HANDOFF_DIR)/$(HANDOFF_LEVEL)
	@for kind in gds v def; do \
	  cp $(BUILD_DIR)/$(HANDOFF_BUILD_$(HANDOFF_LEVEL))/final.$$kind $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).$$kind; \
	done
	@echo "$(HANDOFF_LEVEL) parasitics"
	@EXTRACT_DEF=$(BUILD_DIR)/$(HANDOFF_BUILD_$(HANDOFF_LEVEL))/final.def EXTRACT_MACRO_LEFS="$(MACRO_LEFS_$(HANDOFF_LEVEL))" \
	  EXTRACT_SPEF=$(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).spef \
	  $(VIEWER) -no_splash -no_init -threads 4 -exit flow/handoff/extract.tcl \
	  > $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/extract.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/extract.log; exit 1; }
	@for view in $(HANDOFF_SDC_VIEWS); do \
	  mode=$${view%%:*}; grade=$${view#*:}; \
	  for corner in SS FF; do \
	    echo "$(HANDOFF_LEVEL) $$mode constraints$${grade:+ at grade $$grade}, $$corner"; \
	    sdcs="$(call MODE_SDCS_func,$(HANDOFF_LEVEL))"; period=$(GRADE_PERIOD_PS_1500); \
	    [ $$mode = shift ] && sdcs="$(call MODE_SDCS_shift,$(HANDOFF_LEVEL))"; \
	    [ "$$grade" = 1600 ] && period=$(GRADE_PERIOD_PS_1600); \
	    name=$(HANDOFF_LEVEL)_$${mode}$${grade:+_$$grade}_$$corner; \
	    CDEQ_CLK_PERIOD_PS=$$period $(call handoff_sdc_env,$(HANDOFF_LEVEL)) SDC_STEP=write SDC_WRITE_CORNERS=$$corner \
	      SDC_FILES="$$sdcs" SDC_OUT=$(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$$name.sdc \
	      sta -no_init -no_splash -threads 4 -exit flow/handoff/sdc.tcl \
	      > $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/sdc_$$name.log 2>&1 \
	      || { tail -n 20 $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/sdc_$$name.log; exit 1; }; \
	  done; \
	done
	@if [ $(HANDOFF_LEVEL) = cdeq_tile ]; then \
	  cp $(TILE_VIEW_DIR)/cdeq_tile.lef $(TILE_VIEW_DIR)/cdeq_tile_*.lib $(HANDOFF_DIR)/cdeq_tile/; \
	else \
	  for corner in $(VIEW_CORNERS); do \
	    $(MAKE) --no-print-directory handoff-view-corner CORNER=$$corner || exit 1; \
	  done; \
	  rm -f $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/*_view.sdc $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/views_*.log; \
	  python3 flow/handoff/lef_keepout.py cut $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).lef; \
	fi

handoff_sdc_env = SDC_LEVEL=$(1) SDC_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  SDC_SPEF_SS=$(HANDOFF_DIR)/$(1)/$(1).spef SDC_SPEF_FF=$(HANDOFF_DIR)/$(1)/$(1).spef \
  SDC_MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS_$(1))" SDC_MACRO_FAST_LIBS="$(MACRO_FAST_LIBS_$(1))"

# A top's timing model of one corner, in a session of its own, from its final layout; the model's cell and
# the LEF's macro take the top's name
handoff-view-corner:
	@echo "$(HANDOFF_LEVEL) views, $(CORNER) corner"
	@$(call level_env,$(HANDOFF_LEVEL)) \
	  STAGE_INPUT=$(BUILD_DIR)/$(HANDOFF_BUILD_$(HANDOFF_LEVEL))/$(FINAL_STAGE_$(HANDOFF_BUILD_$(HANDOFF_LEVEL))).odb \
	  VIEW_DIR=$(HANDOFF_DIR)/$(HANDOFF_LEVEL) VIEW_CORNER=$(CORNER) PNR_HOOKS=$(PNR_HOOKS) \
	  MACRO_TYPICAL_LIBS="$(MACRO_TYPICAL_LIBS_$(HANDOFF_LEVEL))" \
	  $(PNR) $(PNR_FLAGS) -log $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/views_$(CORNER).log flow/common/views.tcl > /dev/null \
	  || { tail -n 30 $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/views_$(CORNER).log; exit 1; }

# Each hand-off SDC, read alone with the hand-off netlist and parasitics in a fresh session of one corner,
# against the slack of the sign-off run of its grade in CHECK_SIGNOFF_DIR; the shift mode's against the runs
# of both grades
.PHONY: handoff-check-level
handoff-check:
	@failed=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory handoff-check-level HANDOFF_LEVEL=$$level || failed=1; \
	done; exit $$failed

handoff-check-level:
	@failed=0; \
	for check in func:1500:1500 func:1600:1600 shift::1500 shift::1600; do \
	  mode=$${check%%:*}; rest=$${check#*:}; grade=$${rest%%:*}; run=$${rest#*:}; \
	  suffix=; [ $$run = 1600 ] && suffix=$(GRADE_RUN_1600); \
	  for corner in SS FF; do \
	    name=$(HANDOFF_LEVEL)_$${mode}$${grade:+_$$grade}_$$corner; \
	    result=$$($(call handoff_sdc_env,$(HANDOFF_LEVEL)) SDC_STEP=check SDC_MODE=$$mode SDC_CORNER=$$corner \
	      SDC_OUT=$(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$$name.sdc \
	      SDC_REPORT=$(CHECK_SIGNOFF_DIR)/$(HANDOFF_LEVEL)$$suffix/report.json SDC_TOLERANCE_PS=$(SDC_TOLERANCE_PS) \
	      sta -no_init -no_splash -threads 4 -exit flow/handoff/sdc.tcl 2>&1 | grep -E '^(pass|FAIL|ERROR|note)'); \
	    echo "$$name against $(HANDOFF_LEVEL)$$suffix:"; echo "$$result"; \
	    [ "$$(echo "$$result" | grep -c '^pass')" = 2 ] || { failed=1; echo "FAIL $$name: not both checks passed"; }; \
	  done; \
	done; exit $$failed

# The keep-out cut and check of the abstract on small LEFs: an exact opening passes, shifted, wider and
# intruded ones fail
keepout-test:
	python3 flow/handoff/test_lef_keepout.py
