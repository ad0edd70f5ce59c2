# Simulation

# Poppy runs the testbench in four states, beside the two-state runs that
# sign-off makes. One run a call: make sim SIM_RUN="+test=workload".

SIM_EXE ?= $(shell command -v poppy)
SIM_RUN ?= +test=workload
SIM_SEED ?= 1
SIM_DIR := $(BUILD)/sim
BENCH_FILES := tb/ivfs_tb_pkg.sv tb/ivfs_tb_scoreboard.sv tb/ivfs_tb_memory.sv tb/ivfs_tb_dma.sv tb/ivfs_tb.sv
SIM_MODELS := sim/cells/asap7_cells.v $(sort $(wildcard sim/macros/*.v))
SIM_SOURCES = $(COMMON_RTL) $(sort $(wildcard rtl/group/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  $(SIM_MODELS) $(BENCH_FILES)

.PHONY: sim
sim:
	@test -x "$(SIM_EXE)" || { echo "simulation: poppy not found"; exit 1; }
	mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim $(SIM_SOURCES) --top ivfs_tb --seed $(SIM_SEED) $(SIM_RUN) +period_ns=0.833 \
	  2>&1 | tee $(SIM_DIR)/run.log; test $${PIPESTATUS[0]} -eq 0
	@tail -1 $(SIM_DIR)/run.log | grep -q "^BENCH PASS" || { echo "simulation: no BENCH PASS"; exit 1; }

# Workload list time against a fixed memory latency, five runs side by side
# at one thread each: make latency-sweep [SWEEP_LATENCIES="60 120"]
SWEEP_LATENCIES ?= 20 60 90 100 110 115 120 121 122 125 130 131 135 140 200 400 999
SWEEP_JOBS ?= 5
SWEEP_SIMULATE = $(SIM_EXE) sim --threads 1 --build-threads 1 $(SIM_SOURCES) --top ivfs_tb --seed $(SIM_SEED) \
  +test=workload {plusargs} +period_ns=0.833

.PHONY: latency-sweep
latency-sweep:
	@test -x "$(SIM_EXE)" || { echo "latency-sweep: poppy not found"; exit 1; }
	mkdir -p $(SIM_DIR)
	python3 scripts/latency_sweep.py --simulate '$(SWEEP_SIMULATE)' --work $(SIM_DIR)/latency_sweep \
	  --jobs $(SWEEP_JOBS) $(SWEEP_LATENCIES) 2>&1 | tee $(SIM_DIR)/latency_sweep.txt; test $${PIPESTATUS[0]} -eq 0
	tests/checks/latency_sweep_bad_input.sh $(SIM_DIR)/latency_sweep/latency_$(firstword $(SWEEP_LATENCIES)).log \
	  $(firstword $(SWEEP_LATENCIES))

# Workload list time over many bench seeds at round trips of 100 and 131
# cycles (latencies 99 and 130), failing on any draw above 1,100 cycles:
# make latency-draws [DRAW_SEEDS="1-50,735" DRAW_LATENCIES=99]
# A run keeps about two CPUs busy although it is given one thread.
DRAW_LATENCIES ?= 99 130
DRAW_SEEDS ?= 1-800
DRAW_JOBS ?= 6

.PHONY: latency-draws
latency-draws:
	@test -x "$(SIM_EXE)" || { echo "latency-draws: poppy not found"; exit 1; }
	mkdir -p $(SIM_DIR)
	python3 scripts/latency_sweep.py --simulate '$(SWEEP_SIMULATE)' --work $(SIM_DIR)/latency_draws \
	  --jobs $(DRAW_JOBS) --seeds $(DRAW_SEEDS) $(DRAW_LATENCIES) 2>&1 | tee $(SIM_DIR)/latency_draws.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	seed=$$(echo '$(DRAW_SEEDS)' | grep -o '^[0-9]*'); \
	  tests/checks/latency_sweep_bad_input.sh $(SIM_DIR)/latency_draws/latency_$(firstword $(DRAW_LATENCIES))_seed_$$seed.log \
	  $(firstword $(DRAW_LATENCIES)) $$seed

# Gate-level checks: the drivers in checks/ fill in {top} and {files}, a list
# of sources that holds the netlists, the kit's cell models and the harness
CHECK_SIMULATE = $(SIM_EXE) sim -nospecify --top {top} -f {files}

# Shift isolation mutants: the script fills in {files}, a list of sources that
# holds a mutant's RTL, the models and the testbench, and {plusargs}
ISOLATION_SIMULATE = $(SIM_EXE) sim --threads 1 --build-threads 1 --top ivfs_tb --seed $(SIM_SEED) -f {files} \
  {plusargs} +period_ns=0.833
