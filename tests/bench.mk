# Top-level testbench and its vectors

BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload random backpressure reset_core reset_ring reset_both bist errors test_mode atomic_rate
BENCH_PERIOD_NS := 0.909
BENCH_JOBS ?= 4
BENCH_MODELS := tb/models/rru_fault_pkg.sv tb/models/fakeregfile_128x64.sv tests/units/link/kit_cells.sv
BENCH_RTL := rtl/rru_pkg.sv $(filter-out rtl/rru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/rru_tb_pkg.sv tb/rru_tb_link.sv tb/rru_tb_client.sv tb/rru_tb_ring.sv tb/rru_tb.sv

.PHONY: bench bench-build vectors model-tests

# Regenerate the vector files that the bench reads, from the reference model.
vectors:
	python3 model/rru_model.py vectors tests/cases

model-tests:
	python3 -m pytest -v -s model/tests

bench-build: $(BENCH_DIR)/rru_tb

$(BENCH_DIR)/rru_tb: $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rru_tb -Mdir $(BENCH_DIR)/obj -o ../rru_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; echo "bench: build failed"; exit 1; }

# Run every test as sign-off does, from the project's root with the period added last.
# Verilator's own closing lines start with a dash and are left out when the last line is read.
bench: bench-build
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/rru_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep -E '^(FIGURE|ERROR)' $(BENCH_DIR)/$$test.log | head -12; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	    passed=$$((passed + 1)); printf 'bench %-13s PASS %6.2f s\n' $$test $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'bench %-13s FAIL %6.2f s, see %s\n' $$test $$seconds $(BENCH_DIR)/$$test.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
