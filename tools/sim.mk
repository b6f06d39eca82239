# The simulator's command lines for the project's own benches, included by flow/sim.mk

SIM_THREADS ?= 4

# Gate-level netlists run with the cell models alone, without their timing
SIM_GATE = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
  --cache $(SIM_DIR)/cache

# The RTL runs in four states, every register starting unknown
SIM_RTL = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
  --cache $(SIM_DIR)/cache

# Gate-level netlists with one instance timed by an SDF at its typical values, the others as SIM_GATE runs
# them. Timing checks stay off, and wires to the instance's output ports take their delays too. The check
# fills SIM_SDF's scope and file.
SIM_GATE_TIMED = $(SIM) sim -notimingchecks -sdf_port_wires --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed 1 --cache $(SIM_DIR)/cache
SIM_SDF = -sdf typ:{scope}={sdf}
