# Testbench runs in the simulator (Poppy), beside the Verilator runs that sign-off makes

BENCH_RUNS ?= workload directed queue masks strobes orbit ghosts registers core_reset axi_reset
BENCH_SIM_DIR ?= build/bench/sim
BENCH_PERIOD_NS ?= 0.959

# sources of design.json, the memory models and the clock gate model, then the bench
$(BENCH_SIM_DIR)/files.f: design.json
	mkdir -p $(BENCH_SIM_DIR)
	python3 -c "import json; d = json.load(open('design.json')); \
	  files = d['files'] + ['macros/fakeram_256x128.sv', 'macros/fakeregfile_64x64.sv', 'tb/tsf_icg_model.sv'] + d['bench']['files']; \
	  print('+incdir+model\n+incdir+tb\n' + '\n'.join(files))" > $@

# one log a run; a run passes when its last line is BENCH PASS
bench-sim: $(BENCH_SIM_DIR)/files.f
	status=0; \
	for run in $(BENCH_RUNS); do \
	  $(SIM) -f $(BENCH_SIM_DIR)/files.f --top parula_tsf_tb --timescale 1ns/1ps \
	    --threads $(THREADS) --build-threads $(THREADS) --cache $(BENCH_SIM_DIR)/cache \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_SIM_DIR)/$$run.log 2>&1; \
	  result=$$(grep -v '^ ' $(BENCH_SIM_DIR)/$$run.log | grep -v 'Time:' | tail -n 1); \
	  echo "$$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

.PHONY: bench-sim

# Runs of the project's own checks in four states, with the kit's cell models and no timing:
# $(call CHECK_SIM,FILE_LIST,TOP,WORK_DIR,THREADS)
CHECK_SIM = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(4) --build-threads $(4) --cache $(3)/cache
