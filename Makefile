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
$(1)_VIEWS_SOURCE ?= 3_place
$$($(1)_DIR)/stamps/views: FORCE $$($(1)_DIR)/$$($(1)_VIEWS_SOURCE).odb
	$(STAMP) $$@ "$(TOOL_VERSIONS) $(KIT_DIR) $$($(1)_VIEWS_SOURCE)" $$($(1)_DIR)/$$($(1)_VIEWS_SOURCE).odb flow/scripts/views.tcl $$($(1)_COMMON)
$$($(1)_DIR)/views/$(1)_%.lib: $$($(1)_DIR)/stamps/views
	$$(call run_stage,$(1),views_$$*,env VIEWS_CORNER=$$* VIEWS_SOURCE=$$($(1)_VIEWS_SOURCE) $(OPENROAD_RUN) flow/scripts/views.tcl)
$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views/$(1)_SS.lib
	test -s $$@
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block),$($(block)_NAME))))

all: $(foreach block,$(BLOCKS),$($(block)_NAME)-place)

ci: ci-function ci-top-early ci-scan $(foreach block,$(CI_BLOCKS),ci-$($(block)_NAME))

FORCE:

.PHONY: all ci liberty FORCE
