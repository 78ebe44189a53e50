# flat timing of the top with the tile netlist in its eight places
FLAT_TIMING_ARGS ?=
VIEW_COMPARE_ARGS ?=

flat-timing: | $(LIBERTY)
	python3 scripts/flat_timing/run_flat_timing.py \
	  --top-odb $(BUILD_ROOT)/orinoco_spmv/6_final.odb --top-spef $(BUILD_ROOT)/orinoco_spmv/6_final.spef \
	  --tile-odb $(BUILD_ROOT)/orinoco_tile/6_final.odb --tile-spef $(BUILD_ROOT)/orinoco_tile/6_final.spef \
	  --out $(BUILD_ROOT)/flat_timing $(FLAT_TIMING_ARGS)

.PHONY: flat-timing

# slack at the top's side of each tile pin and at each port of the top, flat against the tile's
# and the top's Liberty views
view-compare: | $(LIBERTY)
	python3 scripts/flat_timing/run_view_compare.py \
	  --top-odb $(BUILD_ROOT)/orinoco_spmv/6_final.odb --top-spef $(BUILD_ROOT)/orinoco_spmv/6_final.spef \
	  --tile-odb $(BUILD_ROOT)/orinoco_tile/6_final.odb --tile-spef $(BUILD_ROOT)/orinoco_tile/6_final.spef \
	  --tile-views $(BUILD_ROOT)/orinoco_tile/views --top-views $(BUILD_ROOT)/orinoco_spmv/views \
	  --out $(BUILD_ROOT)/view_compare $(VIEW_COMPARE_ARGS)

.PHONY: view-compare
