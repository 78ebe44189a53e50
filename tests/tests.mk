# project tests: reference model, testbench through sign-off, mutants and coverage
SIGNOFF_OUT := $(BUILD_ROOT)/signoff

test:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/orinoco_spmv.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/test_top
	signoff run signoff/orinoco_tile.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/test_tile

ci-function:
	signoff run signoff/orinoco_spmv.toml --only coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_function

ci-top-early: $(BUILD_ROOT)/orinoco_spmv/1_synth.v
	signoff run signoff/orinoco_spmv.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_early

.PHONY: test ci-function ci-top-early
