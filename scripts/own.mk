# final-layout figures and drop maps, read from the finished databases and sign-off runs
TILE_FINAL_ODB ?= $(BUILD_ROOT)/orinoco_tile/6_final.odb
TOP_FINAL_ODB ?= $(BUILD_ROOT)/orinoco_spmv/6_final.odb
TILE_SIGNOFF_RUN ?= $(BUILD_ROOT)/signoff/orinoco_tile
TOP_SIGNOFF_RUN ?= $(BUILD_ROOT)/signoff/orinoco_spmv
IR_MAPS ?= $(BUILD_ROOT)/own/ir_maps
PYTHON_EXE ?= python3

# the top's combined figure needs the tile's report, so the tile goes first
ir-maps:
	mkdir -p $(IR_MAPS)/orinoco_tile $(IR_MAPS)/orinoco_spmv
	env DB=$(TILE_FINAL_ODB) GEOMETRY=$(IR_MAPS)/orinoco_tile/geometry.tsv $(OPENROAD_RUN) scripts/ir_map/geometry.tcl
	$(PYTHON_EXE) scripts/ir_map/ir_map.py --run $(TILE_SIGNOFF_RUN) --geometry $(IR_MAPS)/orinoco_tile/geometry.tsv \
	  --out $(IR_MAPS)/orinoco_tile
	env DB=$(TOP_FINAL_ODB) GEOMETRY=$(IR_MAPS)/orinoco_spmv/geometry.tsv $(OPENROAD_RUN) scripts/ir_map/geometry.tcl
	$(PYTHON_EXE) scripts/ir_map/ir_map.py --run $(TOP_SIGNOFF_RUN) --geometry $(IR_MAPS)/orinoco_spmv/geometry.tsv \
	  --tile-report $(IR_MAPS)/orinoco_tile/ir_map.txt --out $(IR_MAPS)/orinoco_spmv

check-final:
	mkdir -p $(BUILD_ROOT)/own
	env TILE_DB=$(TILE_FINAL_ODB) TOP_DB=$(TOP_FINAL_ODB) $(OPENROAD_RUN) scripts/check_final.tcl | tee $(BUILD_ROOT)/own/check_final.txt

.PHONY: ir-maps check-final
