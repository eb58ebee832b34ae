# Top-level testbench runs

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_RUNS ?= test=workload test=pop_every test=idle test=reset test=tap_reset test=axi \
	test=bist test=park test=backpressure test=hazards test=credits test=tap test=bist_upset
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
