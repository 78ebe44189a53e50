BLOCKS += orinoco_spmv
orinoco_spmv_NAME := top
orinoco_spmv_RTL ?= rtl/orinoco_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
orinoco_spmv_BLACKBOXES := orinoco_tile fakeram_256x64
orinoco_spmv_SDC := constraints/orinoco_spmv.sdc

# The tile's abstract comes from its own placed or routed database.
export TILE_VIEWS ?= $(BUILD_ROOT)/orinoco_tile/views
orinoco_spmv_MACRO_FILES := $(TILE_VIEWS)/orinoco_tile.lef $(foreach code,SS FF TT,$(TILE_VIEWS)/orinoco_tile_$(code).lib)

TOP_DIR := $(BUILD_ROOT)/orinoco_spmv

# budget runs on the placed top
top-route-budget: $(TOP_DIR)/3_place.odb
	mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	env BLOCK=orinoco_spmv BUILD_DIR=$(TOP_DIR) STAGE=route_budget SDC_FILE=$(orinoco_spmv_SDC) SIGNOFF_MODE=func \
	  $(OPENROAD_RUN) flow/orinoco_spmv/route_budget.tcl > $(TOP_DIR)/logs/route_budget.log 2>&1 \
	  || { tail -n 40 $(TOP_DIR)/logs/route_budget.log; exit 1; }
	cat $(TOP_DIR)/reports/route_budget.txt

top-ir-budget: $(TOP_DIR)/3_place.odb
	mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	env DB=$< REPORTS=$(TOP_DIR)/reports \
	  $(OPENROAD_RUN) scripts/ir_grid_only.tcl > $(TOP_DIR)/logs/ir_grid_only.log 2>&1 \
	  || { tail -n 40 $(TOP_DIR)/logs/ir_grid_only.log; exit 1; }
	cat $(TOP_DIR)/reports/ir_grid_only.txt

.PHONY: top-route-budget top-ir-budget
