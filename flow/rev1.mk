# Register port revision 1, built as a metal-only ECO of the top's base layout (release 1.1).
# The base keeps the release 1.0 RTL in rtl/; the revision's register port is rtl/rev1/cdeq_reg_port.sv.
# build/cdeq_top-rev1 holds the revision's synthesis, the patch, the ECO stage 7_rev1 and its final files.

REV1 := cdeq_top-rev1
REV1_DIR := $(BUILD_DIR)/$(REV1)
RTL_$(REV1) := $(patsubst rtl/cdeq_reg_port.sv,rtl/rev1/cdeq_reg_port.sv,$(RTL_cdeq_top))
SDC_$(REV1) := $(SDC_cdeq_top)
MODE_SDC_$(REV1) := $(MODE_SDC_cdeq_top)
MACRO_LEFS_$(REV1) := $(MACRO_LEFS_cdeq_top)
MACRO_SLOW_LIBS_$(REV1) := $(MACRO_SLOW_LIBS_cdeq_top)
MACRO_FAST_LIBS_$(REV1) := $(MACRO_FAST_LIBS_cdeq_top)
MACRO_GDS_$(REV1) := $(MACRO_GDS_cdeq_top)
GDS_BLACK_BOXES_$(REV1) := $(GDS_BLACK_BOXES_cdeq_top)
FINAL_STAGE_$(REV1) := 7_rev1
DESIGN_$(REV1) := cdeq_top
REV1_BASE := $(BUILD_DIR)/cdeq_top/$(FINAL_STAGE_cdeq_top)

.PHONY: rev1 rev1-synth rev1-patch
rev1: $(addprefix $(REV1_DIR)/final.,def v spef gds) $(REV1_DIR)/reports/7_rev1.wires.txt
rev1-synth: $(REV1_DIR)/1_synth.v
rev1-patch: $(REV1_DIR)/patch.tcl

# Synthesis of the revision's RTL, top cdeq_top; the inputs' stamp is the levels' own rule
$(REV1_DIR)/1_synth.v: $(REV1_DIR)/1_synth.inputs.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(REV1) synthesis -> $@"
	@$(call level_env,$(REV1)) RTL_FILES="$(RTL_$(REV1))" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT) cdeq_top $@ $(@D)/reports > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/1_synth.log; exit 1; }

# The patch: the revision's terms found among the base's nets, and the spare gates that build it
$(REV1_DIR)/patch.tcl: $(REV1_BASE).odb $(REV1_DIR)/1_synth.v flow/cdeq_top/rev1_patch.py
	@mkdir -p $(@D)/reports
	@echo "$(REV1) patch: $(REV1_BASE).v, $(REV1_DIR)/1_synth.v -> $@"
	@python3 flow/cdeq_top/rev1_patch.py $(REV1_BASE).v $(REV1_DIR)/1_synth.v $@ $(@D)/reports/patch.txt \
	  $(EQUIV_LIBS) > /dev/null

# The ECO on the base's final database
$(REV1_DIR)/7_rev1.inputs.sha: $(REV1_BASE).odb $(REV1_DIR)/patch.tcl flow/cdeq_top/eco_rev1.tcl \
    flow/common/eco.tcl flow/common/report.tcl $(SDC_cdeq_top) $(MODE_SDC_cdeq_top) $(MACRO_SLOW_LIBS_cdeq_top) \
    $(MACRO_FAST_LIBS_cdeq_top) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(VT_FLAVOURS) $(PNR_FLAGS),$(PNR) -version)

$(REV1_DIR)/7_rev1.odb $(REV1_DIR)/7_rev1.def $(REV1_DIR)/7_rev1.v $(REV1_DIR)/7_rev1.spef: $(REV1_DIR)/7_rev1.inputs.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(REV1) eco_rev1: $(REV1_BASE).odb -> $@"
	@$(call level_env,cdeq_top) REPORT_DIR=$(REV1_DIR)/reports STAGE_INPUT=$(REV1_BASE).odb \
	  STAGE_OUTPUT=$(REV1_DIR)/7_rev1.odb REV1_PATCH=$(REV1_DIR)/patch.tcl PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) $(PNR_FLAGS) -log $(@D)/logs/7_rev1.log flow/cdeq_top/eco_rev1.tcl > /dev/null \
	  || { tail -n 30 $(@D)/logs/7_rev1.log; exit 1; }

# The wires of the change: each routed net before and after, the other nets whose wires the router moved,
# and a stop if any other net's pins or the grid differ
$(REV1_DIR)/reports/7_rev1.wires.txt: $(BUILD_DIR)/cdeq_top/final.def $(REV1_DIR)/final.def flow/cdeq_top/rev1_wires.py
	@echo "$(REV1) wires: $(BUILD_DIR)/cdeq_top/final.def, $(REV1_DIR)/final.def -> $@"
	@python3 flow/cdeq_top/rev1_wires.py $(BUILD_DIR)/cdeq_top/final.def $(REV1_DIR)/final.def \
	  $(REV1_DIR)/reports/7_rev1.patch.txt $@

# Scan shift of the revision's netlist, on the base's chains, which the ECO leaves as they are
.PHONY: scan-shift-$(REV1)
scan-shift-$(REV1): $(SIM_CELLS) $(REV1_DIR)/final.v $(BUILD_DIR)/cdeq_tile/final.v
	python3 tests/scan/scan_shift.py --level cdeq_top --netlist $(REV1_DIR)/final.v --chains $(SCAN_CHAINS_cdeq_top) \
	  $(SCAN_TILE_cdeq_top) --models $(SIM_CELLS) $(SCAN_MACROS_cdeq_top) --out $(SIM_DIR)/scan-$(REV1) --sim "$(SIM_GATE)"

# Equivalence of the revision's netlist to its RTL, with the top's settings
EQUIV_BOXES_$(REV1) := $(EQUIV_BOXES_cdeq_top)
EQUIV_CLOCKS_$(REV1) := $(EQUIV_CLOCKS_cdeq_top)
EQUIV_CONSTANTS_$(REV1) := $(EQUIV_CONSTANTS_cdeq_top)
EQUIV_EXTRA_$(REV1) := $(EQUIV_EXTRA_cdeq_top)
EQUIV_X_$(REV1) := $(EQUIV_X_cdeq_top)

# Picture of the patch: the register port's corner of the pocket, spares picked out, the patch's nets
# highlighted
picture-$(REV1): $(REV1_DIR)/final.def
	@mkdir -p $(REV1_DIR)/logs
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) PICTURE_DEF=$(REV1_DIR)/final.def \
	  PICTURE_PNG=runs/cdeq_top_rev1_patch.png PICTURE_AREA="300 126 340 152" PICTURE_CELLS="spare_*" \
	  PICTURE_NETS="eco_rev1_*" MACRO_LEFS="$(MACRO_LEFS_cdeq_top)" \
	  $(VIEWER) $(VIEWER_FLAGS) flow/common/picture.tcl > $(REV1_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(REV1_DIR)/logs/picture.log; exit 1; }
pictures: picture-$(REV1)
