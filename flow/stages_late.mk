# clock tree and routing, for every block with clock settings. This file is read ahead of the
# early stages' rules, so the folders are spelt out and the rest is left to the recipes.
define late_rules
$(2)-cts: $(BUILD_ROOT)/$(1)/4_cts.odb
$(2)-route: $(BUILD_ROOT)/$(1)/5_route.odb
$(2)-eco: $(BUILD_ROOT)/$(1)/5_eco.odb
$(2)-finish: $(BUILD_ROOT)/$(1)/6_final.gds
.PHONY: $(2)-cts $(2)-route $(2)-eco $(2)-finish

$(BUILD_ROOT)/$(1)/stamps/cts: FORCE $(BUILD_ROOT)/$(1)/3_place.odb
	$$(STAMP) $$@ "$$(TOOL_VERSIONS) $$(KIT_DIR)" $(BUILD_ROOT)/$(1)/3_place.odb flow/scripts/cts.tcl $$($(1)_COMMON) flow/$(1)/clock.tcl
$(BUILD_ROOT)/$(1)/4_cts.odb: $(BUILD_ROOT)/$(1)/stamps/cts
	$$(call run_stage,$(1),4_cts,$$(OPENROAD_RUN) flow/scripts/cts.tcl)

$(BUILD_ROOT)/$(1)/stamps/route: FORCE $(BUILD_ROOT)/$(1)/4_cts.odb
	$$(STAMP) $$@ "$$(TOOL_VERSIONS) $$(KIT_DIR)" $(BUILD_ROOT)/$(1)/4_cts.odb flow/scripts/route.tcl $$($(1)_COMMON) flow/$(1)/clock.tcl
$(BUILD_ROOT)/$(1)/5_route.odb: $(BUILD_ROOT)/$(1)/stamps/route
	$$(call run_stage,$(1),5_route,$$(OPENROAD_RUN) flow/scripts/route.tcl)

# Timing repair in rounds on the routed database, each round a session of its own on the database
# and extraction of the round before. The stage ends with the round that meets its aims on its
# own extraction, or with the reason in its table of rounds.
$(BUILD_ROOT)/$(1)/stamps/eco: FORCE $(BUILD_ROOT)/$(1)/5_route.odb
	$$(STAMP) $$@ "$$(TOOL_VERSIONS) $$(KIT_DIR)" $(BUILD_ROOT)/$(1)/5_route.odb $(BUILD_ROOT)/$(1)/5_route.spef \
	  flow/scripts/eco_rounds.tcl flow/scripts/eco.tcl flow/scripts/eco_count.tcl flow/lib/eco.tcl $$($(1)_COMMON) \
	  flow/$(1)/clock.tcl flow/$(1)/eco.tcl \
	  $$(if $$(wildcard flow/$(1)/eco_fix.tcl),flow/scripts/eco_fix.tcl flow/$(1)/eco_fix.tcl)
$(BUILD_ROOT)/$(1)/5_eco.odb: $(BUILD_ROOT)/$(1)/stamps/eco
	$$(call run_stage,$(1),5_eco,tclsh flow/scripts/eco_rounds.tcl $$(OPENROAD_RUN))
	cat $(BUILD_ROOT)/$(1)/reports/5_eco_rounds.txt
$(BUILD_ROOT)/$(1)/5_eco.spef: $(BUILD_ROOT)/$(1)/5_eco.odb
	test -s $$@

# the finish takes the ECO stage's result unless the block names another database
$(1)_FINISH_SOURCE ?= 5_eco
$(BUILD_ROOT)/$(1)/stamps/finish: FORCE $(BUILD_ROOT)/$(1)/$$($(1)_FINISH_SOURCE).odb
	$$(STAMP) $$@ "$$(TOOL_VERSIONS) $$(KIT_DIR)" $(BUILD_ROOT)/$(1)/$$($(1)_FINISH_SOURCE).odb flow/scripts/finish.tcl $$($(1)_COMMON) flow/$(1)/clock.tcl
$(BUILD_ROOT)/$(1)/6_final.gds: $(BUILD_ROOT)/$(1)/stamps/finish
	$$(call run_stage,$(1),6_final,env FINISH_SOURCE=$$($(1)_FINISH_SOURCE) $$(OPENROAD_RUN) flow/scripts/finish.tcl)
$(BUILD_ROOT)/$(1)/6_final.odb $(BUILD_ROOT)/$(1)/6_final.v $(BUILD_ROOT)/$(1)/6_final.spef: $(BUILD_ROOT)/$(1)/6_final.gds
	test -s $$@

# picture of the finished block, with its signal wires and without the upper supply mesh
$(2)-final-image: $(BUILD_ROOT)/$(1)/6_final.gds
	env DB=$(BUILD_ROOT)/$(1)/6_final.odb IMAGE=$$(abspath $(BUILD_ROOT)/$(1)/reports/6_final.png) IMAGE_WIDTH=900 \
	  IMAGE_HIDDEN="V7 M8 V8 M9 V9 Pad" xvfb-run -a openroad -gui -threads 1 -exit flow/scripts/image.tcl \
	  > $(BUILD_ROOT)/$(1)/logs/final_image.log 2>&1
	test -s $(BUILD_ROOT)/$(1)/reports/6_final.png
.PHONY: $(2)-final-image
endef

$(foreach block,$(BLOCKS),$(if $(wildcard flow/$(block)/clock.tcl),$(eval $(call late_rules,$(block),$($(block)_NAME)))))
