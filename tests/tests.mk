# project tests: reference model, testbench through sign-off, mutants and coverage
SIGNOFF_OUT := $(BUILD_ROOT)/signoff

test: reset-sim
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

.PHONY: test ci-function ci-top-early ci-scan scan-sim reset-sim
