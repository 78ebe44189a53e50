# project tests: reference model, testbench through sign-off, mutants and coverage
SIGNOFF_OUT := $(BUILD_ROOT)/signoff

test: reset-sim bench-lanes
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/orinoco_spmv.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/test_top
	signoff run signoff/orinoco_tile.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/test_tile

ci-function:
	signoff run signoff/orinoco_spmv.toml --only coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_function
	signoff run signoff/orinoco_tile.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/ci_function_tile

ci-top-early: $(BUILD_ROOT)/orinoco_spmv/1_synth.v
	signoff run signoff/orinoco_spmv.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_early

# scan shift through every chain of the placed tile
ci-scan: $(BUILD_ROOT)/orinoco_tile/3_place.odb
	python3 scripts/scan_sim/run_scan_sim.py --level tile --stage 3_place --out $(BUILD_ROOT)/own/scan_tile

# scan shift through all 81 chains, the top with its tile netlists, from the placed or the finished databases
SCAN_STAGE ?= 3_place
scan-sim: $(BUILD_ROOT)/orinoco_tile/$(SCAN_STAGE).odb $(BUILD_ROOT)/orinoco_spmv/$(SCAN_STAGE).odb
	python3 scripts/scan_sim/run_scan_sim.py --level all --with-tiles --stage $(SCAN_STAGE) --out $(BUILD_ROOT)/own/scan_all_$(SCAN_STAGE)

reset-sim:
	python3 scripts/reset_sim/run_reset_sim.py

# the testbench at LANES = 2 on cases written for two lanes, since sign-off builds the design at the
# package's value only; the design is built with a copy of the package set to two lanes
LANES_BENCH := $(BUILD_ROOT)/bench_lanes
LANES_RUNS := "+test=plain +case=lanes2" "+test=b2b +case=lanes2_random +seed=11" "+test=random +case=lanes2_random +seed=12"
LANES_RTL = $(filter-out rtl/orinoco_pkg.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

bench-lanes:
	rm -rf $(LANES_BENCH)
	mkdir -p $(LANES_BENCH)
	sed 's/localparam int LANES = 3;/localparam int LANES = 2;/' rtl/orinoco_pkg.sv > $(LANES_BENCH)/orinoco_pkg.sv
	grep -q 'localparam int LANES = 2;' $(LANES_BENCH)/orinoco_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --x-initial unique --x-assign unique \
	  --top-module orinoco_spmv_tb -GLANES=2 --Mdir $(LANES_BENCH) -o bench \
	  sim/fakeram_256x64.sv scripts/reset_sim/icg_model.sv $(LANES_BENCH)/orinoco_pkg.sv $(LANES_RTL) \
	  tb/orinoco_spmv_tb.sv > $(LANES_BENCH)/build.log 2>&1 || { tail -n 40 $(LANES_BENCH)/build.log; exit 1; }
	failed=0; \
	for run in $(LANES_RUNS); do \
	  log=$(LANES_BENCH)/$$(echo $$run | sed 's/+//g; s/ /,/g').log; \
	  if timeout 120 $(LANES_BENCH)/bench $$run +period_ns=1.0 > $$log 2>&1 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-lanes: PASS $$run"; \
	  else \
	    grep -m 8 "ERROR\|BENCH" $$log || tail -n 5 $$log; \
	    echo "bench-lanes: FAIL $$run, log $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: test ci-function ci-top-early ci-scan scan-sim reset-sim bench-lanes
