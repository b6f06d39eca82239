# Bench of the register port alone, on the RTL with the kit's cell models for its clock gates

.PHONY: reg-port-bench

REG_PORT_RTL ?= rtl/cdeq_reg_port.sv
REG_PORT_SOURCES := rtl/cdeq_pkg.sv rtl/cdeq_sync.sv rtl/cdeq_clock_gate.sv $(REG_PORT_RTL) \
  tests/reg_port/cdeq_reg_port_tb.sv
REG_PORT_DIR := $(SIM_DIR)/reg-port
REG_PORT_TIMEOUT ?= 300  # seconds

# The verdict is the bench's PASS line and the simulator's exit, so a crash, a hang or a run that stops early
# fails too
reg-port-bench: $(SIM_CELLS) $(REG_PORT_SOURCES)
	@mkdir -p $(REG_PORT_DIR)
	@printf '%s\n' $(SIM_CELLS) $(REG_PORT_SOURCES) > $(REG_PORT_DIR)/files.f
	@echo "reg-port-bench: $(REG_PORT_RTL), log $(REG_PORT_DIR)/sim.log"
	@status=0; \
	  timeout $(REG_PORT_TIMEOUT) $(SIM_RTL) -f $(REG_PORT_DIR)/files.f --top cdeq_reg_port_tb \
	    > $(REG_PORT_DIR)/sim.log 2>&1 || status=$$?; \
	  grep -E '^(pass|FAIL|PASS) |^[0-9]+ passed, [0-9]+ failed$$' $(REG_PORT_DIR)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS cdeq_reg_port_tb$$' $(REG_PORT_DIR)/sim.log; then \
	    grep -q -E '^[0-9]+ passed, [0-9]+ failed$$' $(REG_PORT_DIR)/sim.log || tail -n 20 $(REG_PORT_DIR)/sim.log; \
	    echo "reg-port-bench: failed, simulation exit $$status"; \
	    exit 1; \
	  fi
