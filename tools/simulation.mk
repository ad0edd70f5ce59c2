# Simulation

# Poppy runs the testbench in four states, beside the two-state runs that
# sign-off makes. One run a call: make sim SIM_RUN="+test=workload".

SIM_EXE ?= $(shell command -v poppy)
SIM_RUN ?= +test=workload
SIM_SEED ?= 1
SIM_DIR := $(BUILD)/sim
BENCH_FILES := tb/ivfs_tb_pkg.sv tb/ivfs_tb_scoreboard.sv tb/ivfs_tb_memory.sv tb/ivfs_tb_dma.sv tb/ivfs_tb.sv
SIM_MODELS := sim/cells/asap7_cells.v $(sort $(wildcard sim/macros/*.v))

.PHONY: sim
sim:
	@test -x "$(SIM_EXE)" || { echo "simulation: poppy not found"; exit 1; }
	mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim $(COMMON_RTL) $(sort $(wildcard rtl/group/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	  $(SIM_MODELS) $(BENCH_FILES) --top ivfs_tb --seed $(SIM_SEED) $(SIM_RUN) +period_ns=0.833 \
	  2>&1 | tee $(SIM_DIR)/run.log; test $${PIPESTATUS[0]} -eq 0
	@tail -1 $(SIM_DIR)/run.log | grep -q "^BENCH PASS" || { echo "simulation: no BENCH PASS"; exit 1; }

# Gate-level checks: the drivers in checks/ fill in {top} and {files}, a list
# of sources that holds the netlists, the kit's cell models and the harness
CHECK_SIMULATE = $(SIM_EXE) sim -nospecify --top {top} -f {files}
