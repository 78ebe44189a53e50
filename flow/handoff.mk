# hand-off views of each finished level, gathered under build/handoff/<level>, with the
# constraints written out for each mode at the slow and fast corners
HANDOFF_DIR := $(BUILD_ROOT)/handoff

define handoff_rules
$(2)-handoff: $(2)-views $(BUILD_ROOT)/$(1)/6_final.gds
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD_ROOT)/$(1)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(BUILD_ROOT)/$(1)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(BUILD_ROOT)/$(1)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(BUILD_ROOT)/$(1)/views/$(1).lef $(foreach code,SS FF TT,$(BUILD_ROOT)/$(1)/views/$(1)_$(code).lib) $(HANDOFF_DIR)/$(1)/
	cp $($(1)_SDC) $(HANDOFF_DIR)/$(1)/
	for mode in func shift; do for role in slow fast; do \
	  env BLOCK=$(1) STAGE=handoff_sdc BUILD_DIR=$(BUILD_ROOT)/$(1) SDC_FILE=$($(1)_SDC) SIGNOFF_MODE=$$$$mode \
	    SIGNOFF_ROLE=$$$$role HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$$${mode}_$$$$role.sdc \
	    $$(OPENROAD_RUN) flow/scripts/handoff_sdc.tcl > $(BUILD_ROOT)/$(1)/logs/handoff_sdc_$$$${mode}_$$$$role.log 2>&1 \
	    || { tail -n 40 $(BUILD_ROOT)/$(1)/logs/handoff_sdc_$$$${mode}_$$$$role.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/$(1)/$(1)_$$$${mode}_$$$$role.sdc; done; done
	ls -l $(HANDOFF_DIR)/$(1)
.PHONY: $(2)-handoff
endef

$(foreach block,$(BLOCKS),$(if $(wildcard flow/$(block)/clock.tcl),$(eval $(call handoff_rules,$(block),$($(block)_NAME)))))

handoff: $(foreach block,$(BLOCKS),$(if $(wildcard flow/$(block)/clock.tcl),$($(block)_NAME)-handoff))

# every level from its sources to GDS, each level's full sign-off, then the project's own scripts and
# the check of the Liberty views against the layout of both levels
# (with -j 2 the tile's sign-off runs while the top is built)
tile-signoff: tile-handoff
	signoff run signoff/orinoco_tile.toml --record -j $(THREADS)

# The top's sign-off runs alone, after the tile's, and takes 8 checks at a time.
top-signoff: top-handoff
	signoff run signoff/orinoco_spmv.toml --record -j 8

signoff: tile-signoff top-signoff
	$(MAKE) scan-sim SCAN_STAGE=6_final
	$(MAKE) reset-sim flat-timing ir-maps check-final
	$(MAKE) view-compare

.PHONY: handoff tile-signoff top-signoff signoff
