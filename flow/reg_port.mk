# Bench of the register port alone, on the RTL with the kit's cell models for its clock gates

.PHONY: reg-port-bench

REG_PORT_RTL ?= rtl/cdeq_reg_port.sv
REG_PORT_SOURCES := rtl/cdeq_pkg.sv rtl/cdeq_sync.sv rtl/cdeq_clock_gate.sv $(REG_PORT_RTL) \
  tests/reg_port/cdeq_reg_port_tb.sv
REG_PORT_DIR := $(SIM_DIR)/reg-port
REG_PORT_TIMEOUT ?= 300  # seconds

# The same bench at register map revision 1 (the base's) and revision 2 (the derivative's)
REG_PORT_BENCHES := cdeq_reg_port_tb cdeq_reg_port_tb_revision2

# The verdict of each is the bench's PASS line and the simulator's exit, so a crash, a hang or a run that
# stops early fails too
reg-port-bench: $(SIM_CELLS) $(REG_PORT_SOURCES)
	@mkdir -p $(REG_PORT_DIR)
	@printf '%s\n' $(SIM_CELLS) $(REG_PORT_SOURCES) > $(REG_PORT_DIR)/files.f
	@failed=0; \
	for bench in $(REG_PORT_BENCHES); do \
	  log=$(REG_PORT_DIR)/$$bench.log; \
	  echo "reg-port-bench: $$bench on $(REG_PORT_RTL), log $$log"; \
	  status=0; \
	  timeout $(REG_PORT_TIMEOUT) $(SIM_RTL) -f $(REG_PORT_DIR)/files.f --top $$bench > $$log 2>&1 || status=$$?; \
	  grep -E '^(pass|FAIL|PASS) |^[0-9]+ passed, [0-9]+ failed$$' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS $$bench\$$" $$log; then \
	    grep -q -E '^[0-9]+ passed, [0-9]+ failed$$' $$log || tail -n 20 $$log; \
	    echo "reg-port-bench: $$bench failed, simulation exit $$status"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
