# Top-level testbench runs

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_RUNS ?= test=workload test=pop_every test=idle test=reset test=tap_reset test=axi \
	test=bist test=park test=backpressure test=hazards test=credits test=tap test=bist_upset \
	test=tap_update_edge test=powerup,verilator+rand+reset+2,verilator+seed+106 \
	test=workload_pop_rows test=workload_pop_rows,lanes=random \
	test=workload_pop_rows,pop_sources=1,lanes=random \
	test=workload_pop_rows,pop_writes=0,lanes=random test=bist_status_coherent \
	test=tap_reset,verilator+rand+reset+2,verilator+seed+1 \
	test=workload_pop_rows,regs=pair,lanes=random test=workload_pop_rows,regs=bank \
	test=workload_pop_rows,regs=bank,lanes=random \
	test=workload_pop_rows,regs=onepair,lanes=random,lane_max=16,reorder=1 \
	test=workload_pop_rows,regs=onepair,lanes=random,lane_max=24,reorder=1 \
	test=workload_pop_rows,regs=onepair,lanes=random,lane_max=40,reorder=1 \
	test=workload_pop_rows,pop_sources=1,pop_writes=0,lanes=stretches
BENCH_PERIOD_NS ?= 0.909

# kit cells that the RTL instantiates, read as a library
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_SOURCES = rtl/isu_pkg.sv $(filter-out rtl/isu_pkg.sv,$(wildcard rtl/*.sv)) \
	$(wildcard models/*.sv) tb/isu_model.sv $(filter-out tb/isu_model.sv,$(wildcard tb/*.sv))

$(BENCH_DIR)/angolar_isu_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
		--build-jobs $(BENCH_THREADS) --top-module angolar_isu_tb \
		--Mdir $(BENCH_DIR)/obj -o ../angolar_isu_tb $(BENCH_SOURCES) \
		$(addprefix -v ,$(BENCH_CELLS)) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench
bench: $(BENCH_DIR)/angolar_isu_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$(echo $$run | tr '=+ ' '_,_').log; \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		$(BENCH_DIR)/angolar_isu_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
			failed=$$((failed + 1)); echo "FAIL $$run ($$log)"; grep -m1 'BENCH FAIL' $$log; \
		else \
			passed=$$((passed + 1)); echo "PASS $$run"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Power-up states for the first reset, one random start a run
# Each seed gives every flop and synchronizer a new random value, and the
# reset length and a stopped tck vary with it.
POWERUP_SEEDS ?= 1500

.PHONY: bench-powerup
bench-powerup: $(BENCH_DIR)/angolar_isu_tb
	@mkdir -p $(BENCH_DIR)/powerup; rm -f $(BENCH_DIR)/powerup/*.log; \
	for first in $$(seq 1 100 $(POWERUP_SEEDS)); do \
		seq $$first $$((first + 99)) | xargs -P $(BENCH_THREADS) -I{} sh -c ' \
			seed={}; length=$$((16 + 8 * (seed % 3))); stop=""; \
			if [ $$((seed % 4)) -eq 3 ]; then stop=+tck_stopped; fi; \
			log=$(BENCH_DIR)/powerup/seed_$$seed.log; \
			$(BENCH_DIR)/angolar_isu_tb +test=powerup +verilator+rand+reset+2 +verilator+seed+$$seed \
				+reset_cycles=$$length $$stop +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
			if grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then \
				echo "seed $$seed, rst_n $$length cycles$${stop:+, tck stopped}: $$(grep -m1 "BENCH FAIL" $$log)"; \
			else rm -f $$log; fi'; \
		echo "powerup: seeds 1 to $$((first + 99)) run, $$(ls $(BENCH_DIR)/powerup | wc -l) failed"; \
	done; \
	failed=$$(ls $(BENCH_DIR)/powerup | wc -l); \
	echo "powerup: $$failed of $(POWERUP_SEEDS) power-up states failed"; \
	test $$failed -eq 0
