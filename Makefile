SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export KIT_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_ROOT ?= build
export LIBERTY_DIR := build/kit/liberty
export TMPDIR := /tmp
export THREADS := 4
export ROUTE_THREADS := 8

YOSYS ?= yosys
OPENROAD ?= openroad
TOOL_VERSIONS := $(shell $(YOSYS) -V; $(OPENROAD) -version)

# Yosys reads no gzip, so the kit's Liberty is unpacked once into the build tree
LIBERTY_GZ := $(foreach flavour,LVT SLVT RVT,$(foreach corner,SS FF TT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_$(corner)_nldm_*.lib.gz)))
LIBERTY := $(patsubst $(KIT_DIR)/lib/NLDM/%.gz,$(LIBERTY_DIR)/%,$(LIBERTY_GZ))

$(LIBERTY_DIR)/%.lib: $(KIT_DIR)/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

liberty: $(LIBERTY)

# the ECO's shared steps are read by the ECO stage alone, whose stamp names them
FLOW_LIB := flow/lib/flow.tcl flow/lib/kit.tcl flow/lib/scan.tcl
BLOCKS :=
include $(wildcard flow/*/block.mk)
include tests/tests.mk
include flow/stages_late.mk
include flow/handoff.mk
include scripts/own.mk
include scripts/flat_timing/flat_timing.mk

# run STAGE of BLOCK with a log, its run time and peak memory
define run_stage
mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
echo "$(1) $(2)"
env BLOCK=$(1) STAGE=$(2) BUILD_DIR=$(BUILD_ROOT)/$(1) RTL_FILES="$($(1)_RTL)" BLACKBOXES="$($(1)_BLACKBOXES)" \
  SDC_FILE=$($(1)_SDC) SIGNOFF_MODE=func ROUTE_THREADS=$(or $($(1)_ROUTE_THREADS),$(ROUTE_THREADS)) \
  /usr/bin/time -f "$(2): %e s elapsed, %M kB peak" -o $(BUILD_ROOT)/$(1)/logs/$(2).time \
  $(3) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; }
cat $(BUILD_ROOT)/$(1)/logs/$(2).time
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)
STAMP = flow/scripts/stamp.sh

# stage rules of one block: $(1) block, $(2) short name for the targets
define block_rules
$(1)_DIR := $(BUILD_ROOT)/$(1)
$(1)_COMMON := $(FLOW_LIB) $(sort $(wildcard $(foreach step,setup floorplan pdn,flow/$(1)/$(step).tcl))) $($(1)_SDC) $($(1)_MACRO_FILES)

$(2)-synth: $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-gplace: $$($(1)_DIR)/3_1_place_gp.odb
$(2)-place: $$($(1)_DIR)/3_place.odb
$(2)-check: $$($(1)_DIR)/3_place.odb
	env BLOCK=$(1) DB=$$< $(OPENROAD_RUN) scripts/check_floorplan.tcl | tee $$($(1)_DIR)/reports/check_floorplan.txt
ci-$(2): $$($(1)_DIR)/3_1_place_gp.odb
	env BLOCK=$(1) DB=$$< $(OPENROAD_RUN) scripts/check_floorplan.tcl | tee $$($(1)_DIR)/reports/check_floorplan_gp.txt
	signoff run signoff/$(1).toml --early $$<
$(2)-views: $$($(1)_DIR)/views/$(1).lef $(foreach code,SS FF TT,$$($(1)_DIR)/views/$(1)_$(code).lib)
$(2)-clean:
	rm -rf $$($(1)_DIR)
.PHONY: $(2)-synth $(2)-floorplan $(2)-gplace $(2)-place $(2)-check $(2)-views ci-$(2) $(2)-clean

$$($(1)_DIR)/stamps/synth: FORCE | $(LIBERTY)
	$(STAMP) $$@ "$(TOOL_VERSIONS) $(KIT_DIR) $($(1)_BLACKBOXES)" $($(1)_RTL) flow/scripts/synth.tcl flow/lib/kit.tcl $$(wildcard flow/$(1)/setup.tcl)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	$$(call run_stage,$(1),1_synth,$(YOSYS) -c flow/scripts/synth.tcl)

$$($(1)_DIR)/stamps/floorplan: FORCE $$($(1)_DIR)/1_synth.v $($(1)_MACRO_FILES)
	$(STAMP) $$@ "$(TOOL_VERSIONS) $(KIT_DIR)" $$($(1)_DIR)/1_synth.v flow/scripts/floorplan.tcl $$($(1)_COMMON)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(call run_stage,$(1),2_floorplan,$(OPENROAD_RUN) flow/scripts/floorplan.tcl)

$$($(1)_DIR)/stamps/gplace: FORCE $$($(1)_DIR)/2_floorplan.odb
	$(STAMP) $$@ "$(TOOL_VERSIONS) $(KIT_DIR)" $$($(1)_DIR)/2_floorplan.odb flow/scripts/place_global.tcl $$($(1)_COMMON)
$$($(1)_DIR)/3_1_place_gp.odb: $$($(1)_DIR)/stamps/gplace
	$$(call run_stage,$(1),3_1_place_gp,$(OPENROAD_RUN) flow/scripts/place_global.tcl)

$$($(1)_DIR)/stamps/place: FORCE $$($(1)_DIR)/3_1_place_gp.odb
	$(STAMP) $$@ "$(TOOL_VERSIONS) $(KIT_DIR)" $$($(1)_DIR)/3_1_place_gp.odb flow/scripts/place_detail.tcl $$($(1)_COMMON)
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/place
	$$(call run_stage,$(1),3_place,$(OPENROAD_RUN) flow/scripts/place_detail.tcl)

# picture of the placed block
$(2)-image: $$($(1)_DIR)/3_place.odb
	env DB=$$< IMAGE=$$(abspath $$($(1)_DIR)/reports/3_place.png) IMAGE_WIDTH=900 \
	  xvfb-run -a openroad -gui -threads 1 -exit flow/scripts/image.tcl > $$($(1)_DIR)/logs/image.log 2>&1
	test -s $$($(1)_DIR)/reports/3_place.png
.PHONY: $(2)-image

# views: abstract and one Liberty a corner, from the stage named by $(1)_VIEWS_SOURCE
# A level with a transitions file of its own (the tile's comes from the top) takes its pins'
# transitions from there. Any other level takes those of its constraints' driving cell, measured
# on the same database.
$(1)_VIEWS_SOURCE ?= 3_place
$(1)_VIEW_TRANSITIONS := $(wildcard flow/$(1)/view_transitions.tcl)
$(1)_VIEW_TRANSITIONS_FILE = $$(or $$($(1)_VIEW_TRANSITIONS),$$($(1)_DIR)/views/$(1)_$$*_transitions.tcl)
$$($(1)_DIR)/stamps/views: FORCE $$($(1)_DIR)/$$($(1)_VIEWS_SOURCE).odb
	$(STAMP) $$@ "$(TOOL_VERSIONS) $(KIT_DIR) $$($(1)_VIEWS_SOURCE)" $$($(1)_DIR)/$$($(1)_VIEWS_SOURCE).odb flow/scripts/views.tcl \
	  flow/scripts/view_paths.tcl flow/scripts/view_merge.py flow/scripts/view_transitions.tcl $$($(1)_VIEW_TRANSITIONS) $$($(1)_COMMON)
$$($(1)_DIR)/views/$(1)_%.lib: $$($(1)_DIR)/stamps/views
ifeq ($(wildcard flow/$(1)/view_transitions.tcl),)
	$$(call run_stage,$(1),view_transitions_$$*,env TRANSITIONS_CORNER=$$* TRANSITIONS_DB=$$($(1)_DIR)/$$($(1)_VIEWS_SOURCE).odb \
	  TRANSITIONS_MACRO= TRANSITIONS_OUT=$$($(1)_DIR)/views/$(1)_$$*_transitions.tcl $(OPENROAD_RUN) flow/scripts/view_transitions.tcl)
endif
	$$(call run_stage,$(1),views_$$*,env VIEWS_CORNER=$$* VIEWS_SOURCE=$$($(1)_VIEWS_SOURCE) \
	  VIEWS_TRANSITIONS=$$($(1)_VIEW_TRANSITIONS_FILE) $(OPENROAD_RUN) flow/scripts/views.tcl)
	python3 flow/scripts/view_merge.py --delay $$($(1)_DIR)/views/$(1)_$$*_delay.lib --setup $$($(1)_DIR)/views/$(1)_$$*_setup.lib \
	  --hold $$($(1)_DIR)/views/$(1)_$$*_hold.lib --margins $$($(1)_DIR)/views/$(1)_$$*_margins.txt --out $$@
$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views/$(1)_SS.lib
	test -s $$@

# each view against the netlist and its parasitics, at the ends of the transition bounds
$$($(1)_DIR)/reports/views_check_%.txt: $$($(1)_DIR)/views/$(1)_%.lib $$($(1)_DIR)/views/$(1).lef flow/scripts/view_check.tcl \
  flow/scripts/view_paths.tcl
	$$(call run_stage,$(1),views_check_netlist_$$*,env VIEWS_CORNER=$$* VIEWS_SOURCE=$$($(1)_VIEWS_SOURCE) VIEW_CHECK_MODE=netlist \
	  VIEWS_TRANSITIONS=$$($(1)_VIEW_TRANSITIONS_FILE) $(OPENROAD_RUN) flow/scripts/view_check.tcl)
	$$(call run_stage,$(1),views_check_view_$$*,env VIEWS_CORNER=$$* VIEW_CHECK_MODE=view VIEW_CHECK_LIB=$$< \
	  VIEWS_TRANSITIONS=$$($(1)_VIEW_TRANSITIONS_FILE) $(OPENROAD_RUN) flow/scripts/view_check.tcl)
	cat $$@
$(2)-views-check: $(foreach code,SS FF TT,$$($(1)_DIR)/reports/views_check_$(code).txt)
.PHONY: $(2)-views-check
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block),$($(block)_NAME))))

# Bounds of the transitions at the tile's pins over its instances in a top database, at each corner,
# for the tile's views. The top is read with the tile views it was built on, and with its SPEF when
# it is routed. The check fails where that top gives a pin a transition outside the file's bounds.
TILE_TRANSITIONS_TOP ?= $(BUILD_ROOT)/orinoco_spmv/6_final.odb
TILE_TRANSITIONS_VIEWS ?= $(BUILD_ROOT)/orinoco_tile/views
TILE_TRANSITIONS_FILE ?= flow/orinoco_tile/view_transitions.tcl
TILE_TRANSITIONS_RUN = env BLOCK=orinoco_spmv STAGE=view_transitions BUILD_DIR=$(BUILD_ROOT)/orinoco_tile \
  SDC_FILE=$(orinoco_spmv_SDC) SIGNOFF_MODE=func TILE_VIEWS=$(TILE_TRANSITIONS_VIEWS) TRANSITIONS_DB=$(TILE_TRANSITIONS_TOP) \
  TRANSITIONS_MACRO=orinoco_tile $(OPENROAD_RUN) flow/scripts/view_transitions.tcl

tile-view-transitions: | $(LIBERTY)
	mkdir -p $(BUILD_ROOT)/orinoco_tile/logs $(BUILD_ROOT)/orinoco_tile/views
	for code in SS TT FF; do \
	  env TRANSITIONS_CORNER=$$code TRANSITIONS_OUT=$(BUILD_ROOT)/orinoco_tile/views/top_transitions_$$code.tcl $(TILE_TRANSITIONS_RUN) \
	    > $(BUILD_ROOT)/orinoco_tile/logs/tile_view_transitions_$$code.log 2>&1 \
	    || { tail -n 40 $(BUILD_ROOT)/orinoco_tile/logs/tile_view_transitions_$$code.log; exit 1; }; \
	done
	{ echo "# Generated by 'make tile-view-transitions TILE_TRANSITIONS_TOP=$(TILE_TRANSITIONS_TOP)"; \
	  echo "# TILE_TRANSITIONS_VIEWS=$(TILE_TRANSITIONS_VIEWS)': the smallest and largest transition in ps at each"; \
	  echo "# input pin of orinoco_tile over its instances in the top, rise then fall. Not edited by hand."; \
	  cat $(foreach code,SS TT FF,$(BUILD_ROOT)/orinoco_tile/views/top_transitions_$(code).tcl); } > $(TILE_TRANSITIONS_FILE)

tile-view-transitions-check: | $(LIBERTY)
	mkdir -p $(BUILD_ROOT)/orinoco_tile/logs
	for code in SS TT FF; do \
	  env TRANSITIONS_CORNER=$$code TRANSITIONS_CHECK=$(TILE_TRANSITIONS_FILE) $(TILE_TRANSITIONS_RUN) \
	    > $(BUILD_ROOT)/orinoco_tile/logs/tile_view_transitions_check_$$code.log 2>&1 \
	    || { tail -n 40 $(BUILD_ROOT)/orinoco_tile/logs/tile_view_transitions_check_$$code.log; exit 1; }; \
	  grep '^view_transitions:' $(BUILD_ROOT)/orinoco_tile/logs/tile_view_transitions_check_$$code.log; \
	done

.PHONY: tile-view-transitions tile-view-transitions-check

all: $(foreach block,$(BLOCKS),$($(block)_NAME)-place)

ci: ci-function ci-top-early ci-scan $(foreach block,$(CI_BLOCKS),ci-$($(block)_NAME))

FORCE:

.PHONY: all ci liberty FORCE
