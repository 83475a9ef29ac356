# B0 stepping: exposure of the closed A0 levels, the ECO on each routed A0 database, and the
# B0 hand-off views
#
# This file is read before the flow's own, so it names its inputs itself, and recipes refer to
# the flow's variables with $$ so that they are expanded when they run.

B0_LEVELS := home_bank post_engine visalia_cq
B0_PARTITIONS := home_bank post_engine
B0_MODES := func scan_shift
B0_CORNERS := SS FF
b0_sdc = sdc/$(1).$(2).b0.sdc
B0_SDC := sdc/b0.sdc $(wildcard sdc/*.b0.sdc)

a0_dir = $(BUILD)/$(1)/pnr
b0_dir = $(BUILD)/$(1)/b0
b0_handoff_dir = $(call b0_dir,$(1))/handoff
b0_handoff_views = $(addprefix $(call b0_handoff_dir,$(1))/$(1),.lef .v .gds .sdc .SS.lib .FF.lib .SS.spef .FF.spef)
b0_partitions = $(if $(filter visalia_cq,$(1)),$(B0_PARTITIONS))
b0_partition_views = $(foreach partition,$(call b0_partitions,$(1)),$(addprefix $(call b0_handoff_dir,$(partition))/$(partition),.lef .SS.lib .FF.lib))
b0_partition_lefs = $(foreach partition,$(call b0_partitions,$(1)),$(abspath $(call b0_handoff_dir,$(partition))/$(partition).lef))
b0_partition_gds = $(foreach partition,$(call b0_partitions,$(1)),$(call b0_handoff_dir,$(partition))/$(partition).gds)
b0_typical_views = $(foreach partition,$(B0_PARTITIONS),$(call b0_dir,visalia_cq)/views/$(partition).TT.lib)
B0_FLOW_LIB := flow/lib/common.tcl flow/lib/checks.tcl flow/lib/stages.tcl flow/lib/report.tcl

# Exposure
# Each level is timed as sign-off times it, one corner a session: a partition alone on its
# hand-off netlist and parasitics, the top on its own with the partitions' hand-off timing views.
b0_exposure_dir = $(BUILD)/checks/$(1)/b0_exposure
exposure_views = $(foreach partition,$(call b0_partitions,$(1)),$(BUILD)/$(partition)/handoff/$(partition).$(2).lib)

# $(call run_exposure,LEVEL,MODE,CORNER,NETLIST,SPEF,VIEWS,DIR)
define run_exposure
mkdir -p $(7); rm -f $(7)/$(2).$(3).txt; \
EXPOSURE_LEVEL=$(1) EXPOSURE_CORNER=$(3) EXPOSURE_NETLIST=$(4) EXPOSURE_SPEF=$(5) \
EXPOSURE_SDC=$(call b0_sdc,$(1),$(2)) EXPOSURE_VIEWS="$(6)" EXPOSURE_REPORT=$(7)/$(2).$(3).txt \
sta -no_splash -exit scripts/b0_exposure.tcl > $(7)/$(2).$(3).log 2>&1; \
status=$$?; grep -h "^FAIL\|^Error" $(7)/$(2).$(3).log; \
test $$status = 0 && test -s $(7)/$(2).$(3).txt || { echo "FAIL b0 exposure: $(1) $(2) at $(3) did not finish"; exit 1; }
endef

# The same figures on a level's B0 hand-off views (b0-timing-LEVEL), with the partitions' B0
# timing views beneath the top
b0_timing_dir = $(BUILD)/checks/$(1)/b0_timing
b0_timing_views = $(foreach partition,$(call b0_partitions,$(1)),$(call b0_handoff_dir,$(partition))/$(partition).$(2).lib)

# $(call exposure_rules,TARGET,LEVEL,DIR,VIEWS_FUNCTION,HANDOFF_DIR)
define exposure_rules
$(1)-$(2):
	@$$(foreach mode,$(B0_MODES),$$(foreach corner,$(B0_CORNERS),\
	    $$(call run_exposure,$(2),$$(mode),$$(corner),$(5)/$(2).v,$(5)/$(2).$$(corner).spef,$$(call $(4),$(2),$$(corner)),$(3));))
	@cd $(3) && for file in $(foreach mode,$(B0_MODES),$(foreach corner,$(B0_CORNERS),$(mode).$(corner).txt)); do \
	    sed -n '1,15p' $$$$file; done
.PHONY: $(1)-$(2)
endef

$(foreach level,$(B0_LEVELS),$(eval $(call exposure_rules,b0-exposure,$(level),$(call b0_exposure_dir,$(level)),exposure_views,$(BUILD)/$(level)/handoff)))
$(foreach level,$(B0_LEVELS),$(eval $(call exposure_rules,b0-timing,$(level),$(call b0_timing_dir,$(level)),b0_timing_views,$(call b0_handoff_dir,$(level)))))

# ECO
# The stamp hashes the content of the scripts, the constraints and the routed A0 database, as
# the flow's stages do, and the ECO runs again only when that hash changes.
b0_inputs = flow/lib/eco.tcl flow/lib/straight_bands.py flow/$(1)/eco.tcl flow/$(1)/setup.tcl tools/pnr_hooks.tcl $(B0_FLOW_LIB) \
	$(A0_SDC) $(B0_SDC) $(call a0_dir,$(1))/final.odb $(call b0_partition_views,$(1))

define eco_rules
$(call b0_dir,$(1))/final.hash: $(call b0_inputs,$(1)) FORCE
	@mkdir -p $$(@D)
	@cat $$(filter-out FORCE,$$^) | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call b0_dir,$(1))/final.odb: $(call b0_dir,$(1))/final.hash
	@mkdir -p $$(@D)/logs
	@echo "$(1): B0 ECO"
	@start=$$$$(date +%s); \
	FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(abspath $$(@D)) LEVEL=$(1) \
	A0_DATABASE=$$(abspath $(call a0_dir,$(1))/final.odb) SDC=$$(CURDIR)/$(call b0_sdc,$(1),func) \
	PARTITIONS="$(call b0_partitions,$(1))" PARTITION_VIEWS=b0/handoff BUILD_DIR=$$(abspath $(BUILD)) \
	$$(call pnr_run,flow/lib/eco.tcl,$$(@D)/logs/eco.log) \
	|| { tail -n 40 $$(@D)/logs/eco.log; rm -f $$@; exit 1; }; \
	echo "$(1): B0 ECO took $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach level,$(B0_LEVELS),$(eval $(call eco_rules,$(level))))

# GDS of a B0 partition, as at A0
$(BUILD)/%/b0/final.gds: $(BUILD)/%/b0/final.odb flow/lib/gds.py
	@echo "$*: B0 GDS"
	@klayout -zz -r flow/lib/gds.py -rd design=$(BUILD)/$*/b0/final.def -rd out=$@ \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	    -rd cells="$(GDS_CELLS)" -rd allow_empty="fake.*" > $(BUILD)/$*/b0/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$*/b0/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(BUILD)/$*/b0/logs/gds.log

# GDS of the B0 top, with the partitions' B0 layouts merged in
$(call b0_dir,visalia_cq)/final.gds: $(call b0_dir,visalia_cq)/final.odb flow/lib/gds.py flow/visalia_cq/merge_gds.py \
		$(call b0_partition_gds,visalia_cq) $(call b0_partition_views,visalia_cq)
	@echo "visalia_cq: B0 GDS"
	@klayout -zz -r flow/lib/gds.py -rd design=$(call b0_dir,visalia_cq)/final.def -rd out=$(call b0_dir,visalia_cq)/blocks.gds \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(call b0_partition_lefs,visalia_cq)" \
	    -rd cells="$(GDS_CELLS)" -rd allow_empty="fake.*" > $(call b0_dir,visalia_cq)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(call b0_dir,visalia_cq)/logs/gds.log; rm -f $@; exit 1; }
	@klayout -zz -r flow/visalia_cq/merge_gds.py -rd design=$(call b0_dir,visalia_cq)/blocks.gds -rd out=$@ \
	    -rd blocks="$(call b0_partition_gds,visalia_cq)" >> $(call b0_dir,visalia_cq)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(call b0_dir,visalia_cq)/logs/gds.log; rm -f $@; exit 1; }
	@rm -f $(call b0_dir,visalia_cq)/blocks.gds
	@tail -n 3 $(call b0_dir,visalia_cq)/logs/gds.log

# Hand-off views of a B0 level, written as A0's are: each corner in a session of its own, from
# copies of the constraints without the driving cell
define b0_handoff_rules
$(call b0_handoff_views,$(1)) &: $(call b0_dir,$(1))/final.odb $(call b0_dir,$(1))/final.gds flow/lib/abstract.tcl \
		$(B0_FLOW_LIB) flow/$(1)/setup.tcl $(A0_SDC) $(B0_SDC) $(call b0_partition_views,$(1))
	@mkdir -p $(call b0_handoff_dir,$(1))/sdc $(call b0_handoff_dir,$(1))/logs
	@for file in sdc/*.sdc; do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$$$file > $(call b0_handoff_dir,$(1))/sdc/$$$$(basename $$$$file); \
	done
	@for corner in SS FF; do \
	    echo "$(1): B0 $$$$corner hand-off views"; \
	    FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(abspath $(call b0_dir,$(1))) LEVEL=$(1) CORNERS=$$$$corner ABSTRACT_STAGE=final \
	    ABSTRACT_DIR=$$(abspath $(call b0_handoff_dir,$(1))) SDC=$$(abspath $(call b0_handoff_dir,$(1)))/sdc/$(1).func.b0.sdc \
	    HANDOFF_SDC=$$(CURDIR)/$(call b0_sdc,$(1),func) PARTITIONS="$(call b0_partitions,$(1))" \
	    PARTITION_VIEWS=b0/handoff BUILD_DIR=$$(abspath $(BUILD)) \
	    $$(call pnr_run,flow/lib/abstract.tcl,$(call b0_handoff_dir,$(1))/logs/$$$$corner.log) \
	    || { tail -n 40 $(call b0_handoff_dir,$(1))/logs/$$$$corner.log; rm -f $(call b0_handoff_views,$(1)); exit 1; }; \
	done
	@cp $(call b0_dir,$(1))/final.v $(call b0_handoff_dir,$(1))/$(1).v
	@cp $(call b0_dir,$(1))/final.gds $(call b0_handoff_dir,$(1))/$(1).gds
	@ls $(call b0_handoff_dir,$(1))

handoff-b0-$(1): $(call b0_handoff_views,$(1)) ;
.PHONY: handoff-b0-$(1)
endef

$(foreach level,$(B0_LEVELS),$(eval $(call b0_handoff_rules,$(level))))

# Typical views of the B0 partitions for the top's sign-off
define b0_typical_rules
$(call b0_dir,visalia_cq)/views/$(1).TT.lib: $(call b0_handoff_dir,$(1))/$(1).lef flow/lib/abstract.tcl
	@mkdir -p $$(@D)/logs
	@echo "$(1): B0 TT view"
	@FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(abspath $(call b0_dir,$(1))) LEVEL=$(1) CORNERS=TT ABSTRACT_STAGE=final \
	ABSTRACT_DIR=$$(abspath $$(@D)) SDC=$$(abspath $(call b0_handoff_dir,$(1)))/sdc/$(1).func.b0.sdc \
	$$(call pnr_run,flow/lib/abstract.tcl,$$(@D)/logs/$(1).TT.log) \
	|| { tail -n 40 $$(@D)/logs/$(1).TT.log; rm -f $$@; exit 1; }
endef

$(foreach partition,$(B0_PARTITIONS),$(eval $(call b0_typical_rules,$(partition))))

$(foreach partition,$(B0_PARTITIONS),$(eval b0-$(partition): $(call b0_dir,$(partition))/final.odb $(call b0_dir,$(partition))/final.gds ;))
b0-visalia_cq: $(call b0_dir,visalia_cq)/final.odb $(call b0_dir,visalia_cq)/final.gds $(b0_typical_views) ;
.PHONY: $(addprefix b0-,$(B0_LEVELS))
