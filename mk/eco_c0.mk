# C0 stepping: the patched sources, the functional ECO of each changed partition on its routed B0
# database, and the C0 hand-off views
#
# This file is read before the flow's own, so recipes refer to the flow's variables with $$.

C0_LEVELS := home_bank post_engine
C0_SRC := $(BUILD)/c0/src
C0_PATCH := eco/c0.patch
C0_SOURCE_FILES := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/reference/*.sv sdc/*.sdc))

c0_dir = $(BUILD)/$(1)/c0
c0_synth_dir = $(BUILD)/c0/$(1)/synth

# Patched copy
# The copy is made again whenever the patch or a source it applies to changes in content.
$(C0_SRC)/inputs.hash: FORCE
	@mkdir -p $(@D)
	@cat $(C0_PATCH) $(C0_SOURCE_FILES) | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C0_SRC)/applied: $(C0_SRC)/inputs.hash
	@echo "c0: patched sources"
	@find $(C0_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.hash -exec rm -rf {} +
	@mkdir -p $(C0_SRC)/model
	@cp -r rtl tb sdc $(C0_SRC)/
	@cp -r model/reference $(C0_SRC)/model/
	@cd $(C0_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(C0_PATCH)
	@touch $@

c0-src: $(C0_SRC)/applied
.PHONY: c0-src

# Netlist update on the routed B0 database
# The synthesized netlist takes the B0 scan chains first, so that the update keeps them.
c0_update_inputs = flow/lib/c0_update.tcl flow/lib/c0_scan.tcl flow/lib/carry_scan.py flow/$(1)/setup.tcl flow/$(1)/c0.tcl tools/pnr_hooks.tcl tools/c0_hooks.tcl $(B0_FLOW_LIB) \
	$(B0_SDC) $(call b0_dir,$(1))/final.odb $(call c0_synth_dir,$(1))/$(1).v

define c0_update_rules
$(call c0_dir,$(1))/update.hash: $(call c0_update_inputs,$(1)) FORCE
	@mkdir -p $$(@D)
	@cat $$(filter-out FORCE,$$^) | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call c0_dir,$(1))/update.odb: $(call c0_dir,$(1))/update.hash
	@mkdir -p $$(@D)/logs
	@echo "$(1): C0 netlist update"
	@python3 flow/lib/carry_scan.py $(call b0_dir,$(1))/final.v $(call c0_synth_dir,$(1))/$(1).v $$(@D)/scan_netlist.v
	@start=$$$$(date +%s); \
	FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(abspath $$(@D)) LEVEL=$(1) \
	B0_DATABASE=$$(abspath $(call b0_dir,$(1))/final.odb) SDC=$$(CURDIR)/$(call b0_sdc,$(1),func) \
	C0_NETLIST=$$(abspath $$(@D))/scan_netlist.v \
	$$(call pnr_run,flow/lib/c0_update.tcl,$$(@D)/logs/update.log) \
	|| { tail -n 40 $$(@D)/logs/update.log; rm -f $$@; exit 1; }; \
	grep "^c0 update:" $$(@D)/logs/update.log; \
	echo "$(1): C0 netlist update took $$$$(( $$$$(date +%s) - start )) s"

# Repair rounds of the B0 ECO, on the updated database, then the closing swaps on the hand-off
# views' extraction
$(call c0_dir,$(1))/final.odb: $(call c0_dir,$(1))/update.odb flow/lib/eco.tcl flow/$(1)/eco.tcl flow/lib/c0_close.tcl
	@echo "$(1): C0 repair"
	@start=$$$$(date +%s); \
	export FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(abspath $$(@D)) LEVEL=$(1) \
	A0_DATABASE=$$(abspath $$(@D))/update.odb SDC=$$(CURDIR)/$(call b0_sdc,$(1),func) BUILD_DIR=$$(abspath $(BUILD)) \
	ECO_NEW_CELLS=$$(abspath $$(@D))/update_cells.txt; \
	$$(call pnr_run,flow/lib/eco.tcl,$$(@D)/logs/eco.log) \
	|| { tail -n 40 $$(@D)/logs/eco.log; rm -f $$@; exit 1; }; \
	$$(call pnr_run,flow/lib/c0_close.tcl,$$(@D)/logs/close.log) \
	|| { tail -n 40 $$(@D)/logs/close.log; rm -f $$@; exit 1; }; \
	grep "^c0 close: worst" $$(@D)/logs/close.log; \
	echo "$(1): C0 repair took $$$$(( $$$$(date +%s) - start )) s"

c0-update-$(1): $(call c0_dir,$(1))/update.odb ;
c0-$(1): $(call c0_dir,$(1))/final.odb $(call c0_dir,$(1))/final.gds ;
.PHONY: c0-update-$(1) c0-$(1)
endef

$(foreach level,$(C0_LEVELS),$(eval $(call c0_update_rules,$(level))))

# GDS of a C0 partition, as at B0
$(BUILD)/%/c0/final.gds: $(BUILD)/%/c0/final.odb flow/lib/gds.py
	@echo "$*: C0 GDS"
	@klayout -zz -r flow/lib/gds.py -rd design=$(BUILD)/$*/c0/final.def -rd out=$@ \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	    -rd cells="$(GDS_CELLS)" -rd allow_empty="fake.*" > $(BUILD)/$*/c0/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$*/c0/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(BUILD)/$*/c0/logs/gds.log

# Hand-off views of a C0 partition, written as B0's are: each corner in a session of its own,
# from copies of the constraints without the driving cell
c0_handoff_dir = $(call c0_dir,$(1))/handoff
c0_handoff_views = $(addprefix $(call c0_handoff_dir,$(1))/$(1),.lef .v .gds .sdc .SS.lib .FF.lib .SS.spef .FF.spef)

define c0_handoff_rules
$(call c0_handoff_views,$(1)) &: $(call c0_dir,$(1))/final.odb $(call c0_dir,$(1))/final.gds flow/lib/abstract.tcl \
		$(B0_FLOW_LIB) flow/$(1)/setup.tcl $(A0_SDC) $(B0_SDC)
	@mkdir -p $(call c0_handoff_dir,$(1))/sdc $(call c0_handoff_dir,$(1))/logs
	@for file in sdc/*.sdc; do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$$$file > $(call c0_handoff_dir,$(1))/sdc/$$$$(basename $$$$file); \
	done
	@for corner in SS FF; do \
	    echo "$(1): C0 $$$$corner hand-off views"; \
	    FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(abspath $(call c0_dir,$(1))) LEVEL=$(1) CORNERS=$$$$corner ABSTRACT_STAGE=final \
	    ABSTRACT_DIR=$$(abspath $(call c0_handoff_dir,$(1))) SDC=$$(abspath $(call c0_handoff_dir,$(1)))/sdc/$(1).func.b0.sdc \
	    HANDOFF_SDC=$$(CURDIR)/$(call b0_sdc,$(1),func) BUILD_DIR=$$(abspath $(BUILD)) \
	    $$(call pnr_run,flow/lib/abstract.tcl,$(call c0_handoff_dir,$(1))/logs/$$$$corner.log) \
	    || { tail -n 40 $(call c0_handoff_dir,$(1))/logs/$$$$corner.log; rm -f $(call c0_handoff_views,$(1)); exit 1; }; \
	done
	@cp $(call c0_dir,$(1))/final.v $(call c0_handoff_dir,$(1))/$(1).v
	@cp $(call c0_dir,$(1))/final.gds $(call c0_handoff_dir,$(1))/$(1).gds
	@ls $(call c0_handoff_dir,$(1))

handoff-c0-$(1): $(call c0_handoff_views,$(1)) ;
.PHONY: handoff-c0-$(1)

# Typical view for the top's sign-off
$(BUILD)/visalia_cq/c0/views/$(1).TT.lib: $(call c0_handoff_dir,$(1))/$(1).lef flow/lib/abstract.tcl
	@mkdir -p $$(@D)/logs
	@echo "$(1): C0 TT view"
	@FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(abspath $(call c0_dir,$(1))) LEVEL=$(1) CORNERS=TT ABSTRACT_STAGE=final \
	ABSTRACT_DIR=$$(abspath $$(@D)) SDC=$$(abspath $(call c0_handoff_dir,$(1)))/sdc/$(1).func.b0.sdc \
	$$(call pnr_run,flow/lib/abstract.tcl,$$(@D)/logs/$(1).TT.log) \
	|| { tail -n 40 $$(@D)/logs/$(1).TT.log; rm -f $$@; exit 1; }
endef

$(foreach level,$(C0_LEVELS),$(eval $(call c0_handoff_rules,$(level))))

# The top keeps its B0 layout and takes the partitions' C0 layouts into its GDS.
c0_top_dir = $(BUILD)/visalia_cq/c0
c0_partition_gds = $(foreach partition,$(C0_LEVELS),$(call c0_handoff_dir,$(partition))/$(partition).gds)
c0_partition_lefs = $(foreach partition,$(C0_LEVELS),$(abspath $(call c0_handoff_dir,$(partition))/$(partition).lef))

$(c0_top_dir)/final.gds: $(call b0_dir,visalia_cq)/final.odb flow/lib/gds.py flow/visalia_cq/merge_gds.py \
		$(c0_partition_gds) $(foreach partition,$(C0_LEVELS),$(call c0_handoff_views,$(partition)))
	@mkdir -p $(@D)/logs
	@echo "visalia_cq: C0 GDS, the B0 top with the C0 partitions"
	@klayout -zz -r flow/lib/gds.py -rd design=$(call b0_dir,visalia_cq)/final.def -rd out=$(@D)/blocks.gds \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(c0_partition_lefs)" \
	    -rd cells="$(GDS_CELLS)" -rd allow_empty="fake.*" > $(@D)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(@D)/logs/gds.log; rm -f $@; exit 1; }
	@klayout -zz -r flow/visalia_cq/merge_gds.py -rd design=$(@D)/blocks.gds -rd out=$@ \
	    -rd blocks="$(c0_partition_gds)" >> $(@D)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(@D)/logs/gds.log; rm -f $@; exit 1; }
	@rm -f $(@D)/blocks.gds
	@tail -n 3 $(@D)/logs/gds.log

# The top's C0 layout is its B0 layout, copied so that the C0 sign-off has a layout of its own
# to hold against B0's.
$(c0_top_dir)/final.def: $(call b0_dir,visalia_cq)/final.odb
	@mkdir -p $(@D)
	@cp $(call b0_dir,visalia_cq)/final.def $@
	@cp $(call b0_dir,visalia_cq)/final.v $(@D)/final.v

c0-visalia_cq: $(c0_top_dir)/final.def $(c0_top_dir)/final.gds $(foreach partition,$(C0_LEVELS),$(BUILD)/visalia_cq/c0/views/$(partition).TT.lib) ;
.PHONY: c0-visalia_cq

# Picture of the bank's C0 cells on its routed layout, at 0.25 um a pixel, for the C0 run record
doc/images/home_bank_c0_eco.png: $(call c0_dir,home_bank)/final.odb $(call b0_dir,home_bank)/final.odb flow/lib/eco_image.py
	@mkdir -p $(@D)
	@klayout -zz -r flow/lib/eco_image.py -rd before=$(call b0_dir,home_bank)/final.def \
	    -rd after=$(call c0_dir,home_bank)/final.def -rd lefs="$(GDS_LEFS)" -rd out=$@ -rd pixel=0.25 \
	    > $(call c0_dir,home_bank)/logs/eco_image.log 2>&1 \
	|| { tail -n 20 $(call c0_dir,home_bank)/logs/eco_image.log; exit 1; }
	@cat $(call c0_dir,home_bank)/logs/eco_image.log

c0-picture: doc/images/home_bank_c0_eco.png
.PHONY: c0-picture
