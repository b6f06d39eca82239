# Equivalence of a level's last netlist to its RTL by eqcheck, against a reference that gatesyn writes from
# the RTL: make equiv, or make cdeq_tile-equiv. A build folder whose design has another top names it in
# DESIGN_folder.

.PHONY: equiv
equiv: $(LEVEL)-equiv

# The slow-corner cells of every flavour in use, as the layout reads them, and as a list for the job file
EQUIV_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [cell_libs SS]' | tclsh)
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS) $(MACRO_SLOW_LIBS_$*),'$(abspath $(lib))')))

# The RTL ties the scan outputs low until the chains are stitched, so they leave the reference, and a copy of
# the netlist loses the ports too. scan_en is held low, which compares the scan flops in functional mode.
# eqcheck refuses a path through a symbolic link and inputs in its working folder: it runs in the real folder
# with its inputs one folder below. Only its exit 0 passes; 1 is a difference and 2 no answer.
# Per level: the black boxes (macros, compared at their pins), the clocks, and the inputs held constant. With
# two clocks the handshake's glitches and crossings are left to the crossings check, so the control rule is off.
EQUIV_BOXES_cdeq_tile :=
EQUIV_BOXES_cdeq_top := fakeram7_64x256 cdeq_tile
EQUIV_BOXES_cdeq_top128 := fakeram7_128x64 cdeq_tile
EQUIV_CLOCKS_cdeq_tile := 'clk'
EQUIV_CLOCKS_cdeq_top := 'clk', 'reg_clk'
EQUIV_CLOCKS_cdeq_top128 := $(EQUIV_CLOCKS_cdeq_top)
EQUIV_CONSTANTS_cdeq_tile := scan_en: 0
EQUIV_CONSTANTS_cdeq_top := scan_en: 0, test_mode: 0
EQUIV_CONSTANTS_cdeq_top128 := $(EQUIV_CONSTANTS_cdeq_top)
EQUIV_EXTRA_cdeq_top := control_rule: off
EQUIV_EXTRA_cdeq_top128 := $(EQUIV_EXTRA_cdeq_top)

# The register port's case statements leave some selects without a value, which the reference writes as x.
# Synthesis was free to choose there, so the top's check lets such an x take any value; any other finding
# that needs this stops the check.
EQUIV_X_cdeq_tile := free
EQUIV_X_cdeq_top := dont_care
EQUIV_X_cdeq_top128 := $(EQUIV_X_cdeq_top)
EQUIV_X_ALLOWED_free :=
EQUIV_X_ALLOWED_dont_care := x

# One check of the netlist $< of level $* against the RTL files $(1), in the folder $(2)
define equiv_check
@rm -rf $(2)
@mkdir -p $(2)/in
@echo "$* equivalence: $< against $(1)"
@$(SYNTH) ref --top $(or $(DESIGN_$*),$*) $(addprefix --lib ,$(EQUIV_LIBS) $(MACRO_SLOW_LIBS_$*)) $(addprefix --blackbox ,$(EQUIV_BOXES_$*)) --remove-port scan_out \
  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(1) \
  > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
@! grep -E '^(z|undriven|full_case|parallel_case|latch|stop$(if $(EQUIV_X_ALLOWED_$(EQUIV_X_$*)),,|x)) ' $(2)/in/ref.findings
@perl -0pe 's/^\s*scan_out,\n//m; s/,\s*scan_out\);/);/; s/^\s*output (\[\d+:0\]) scan_out;/ wire $$1 scan_out;/m' $< \
  > $(2)/in/net.v
@grep -q '^ wire \[[0-9]*:0\] scan_out;' $(2)/in/net.v
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(or $(DESIGN_$*),$*)'"; \
  echo "verilog_design2_top: '$(or $(DESIGN_$*),$*)'"; \
  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
  echo "mode: replace"; \
  echo "golden_x: $(EQUIV_X_$*)"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(EQUIV_CLOCKS_$*)]"; \
  echo "constants: {$(EQUIV_CONSTANTS_$*)}"; \
  $(if $(EQUIV_EXTRA_$*),echo "$(EQUIV_EXTRA_$*)";) \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(PNR_THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
} > $(2)/job.yaml
@cd $$(realpath $(2)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  grep 'Verdict' run.log || tail -n 5 run.log; exit $$status; }
endef

%-equiv: $(BUILD_DIR)/%/final.v
	$(call equiv_check,$(RTL_$*),$(BUILD_DIR)/$*/equiv)
