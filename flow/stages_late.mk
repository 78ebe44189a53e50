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

# timing repair on the routed database, then a new route of the repaired placement
$(BUILD_ROOT)/$(1)/stamps/eco: FORCE $(BUILD_ROOT)/$(1)/5_route.odb
	$$(STAMP) $$@ "$$(TOOL_VERSIONS) $$(KIT_DIR)" $(BUILD_ROOT)/$(1)/5_route.odb flow/scripts/eco.tcl flow/lib/eco.tcl $$($(1)_COMMON) flow/$(1)/clock.tcl flow/$(1)/eco.tcl
$(BUILD_ROOT)/$(1)/5_eco.odb: $(BUILD_ROOT)/$(1)/stamps/eco
	$$(call run_stage,$(1),5_eco,$$(OPENROAD_RUN) flow/scripts/eco.tcl)

# a second round of the same repair, on the first round's route and extraction
$(BUILD_ROOT)/$(1)/stamps/eco_2: FORCE $(BUILD_ROOT)/$(1)/5_eco.odb
	$$(STAMP) $$@ "$$(TOOL_VERSIONS) $$(KIT_DIR)" $(BUILD_ROOT)/$(1)/5_eco.odb flow/scripts/eco.tcl flow/lib/eco.tcl $$($(1)_COMMON) flow/$(1)/clock.tcl flow/$(1)/eco.tcl
$(BUILD_ROOT)/$(1)/5_eco_2.odb: $(BUILD_ROOT)/$(1)/stamps/eco_2
	$$(call run_stage,$(1),5_eco_2,env ECO_SOURCE=5_eco $$(OPENROAD_RUN) flow/scripts/eco.tcl)

# targeted edits on the second round: split clock leaves, repeaters on long wires and hold at the
# tile crossings, for a block with its own settings for them
$(BUILD_ROOT)/$(1)/stamps/eco_3: FORCE $(BUILD_ROOT)/$(1)/5_eco_2.odb
	$$(STAMP) $$@ "$$(TOOL_VERSIONS) $$(KIT_DIR)" $(BUILD_ROOT)/$(1)/5_eco_2.odb flow/scripts/eco_fix.tcl flow/lib/eco.tcl $$($(1)_COMMON) flow/$(1)/clock.tcl flow/$(1)/eco.tcl flow/$(1)/eco_fix.tcl
$(BUILD_ROOT)/$(1)/5_eco_3.odb: $(BUILD_ROOT)/$(1)/stamps/eco_3
	$$(call run_stage,$(1),5_eco_3,env ECO_SOURCE=5_eco_2 $$(OPENROAD_RUN) flow/scripts/eco_fix.tcl)

# a repair round on the targeted stage's route and extraction: that stage judges hold on the
# wires of the round before it, and the nets that its route lays again can come out shorter
$(BUILD_ROOT)/$(1)/stamps/eco_4: FORCE $(BUILD_ROOT)/$(1)/5_eco_3.odb
	$$(STAMP) $$@ "$$(TOOL_VERSIONS) $$(KIT_DIR)" $(BUILD_ROOT)/$(1)/5_eco_3.odb flow/scripts/eco.tcl flow/lib/eco.tcl $$($(1)_COMMON) flow/$(1)/clock.tcl flow/$(1)/eco.tcl
$(BUILD_ROOT)/$(1)/5_eco_4.odb: $(BUILD_ROOT)/$(1)/stamps/eco_4
	$$(call run_stage,$(1),5_eco_4,env ECO_SOURCE=5_eco_3 $$(OPENROAD_RUN) flow/scripts/eco.tcl)

# the finish takes the last repair round that the block asks for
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
