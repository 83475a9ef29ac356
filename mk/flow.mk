# Physical flow per level: floorplan, power grid, scan swap, placement, and for the partitions
# scan stitching, clock tree, global and detailed route, fill, GDS and hand-off views
#
# Each stage keeps a stamp with the hash of its inputs' content and of the previous stage's
# stamp. A stage runs again only when that hash changes, so a touched file with the same
# content, or a rebuilt netlist equal to the last one, costs nothing.

ifndef PNR_TOOL
include tools/pnr.mk
endif

PNR_LEVELS := home_bank post_engine visalia_cq
PNR_PARTITIONS := home_bank post_engine
FLOW_LIB := flow/lib/common.tcl flow/lib/checks.tcl flow/lib/run.tcl

pnr_dir = $(BUILD)/$(1)/pnr
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/$(1).v)
func_sdc = sdc/$(1).func.sdc

# The top places the partitions as hardened blocks, by their routed hand-off views. The placed
# abstracts (views abstract) let the top start before the partitions are routed.
partitions.visalia_cq := $(PNR_PARTITIONS)
views.visalia_cq := handoff
abstract_dir = $(BUILD)/$(1)/abstract
abstract_views = $(call abstract_dir,$(1))/$(1).lef $(call abstract_dir,$(1))/$(1).SS.lib $(call abstract_dir,$(1))/$(1).FF.lib
view_files = $(addprefix $(BUILD)/$(1)/$(2)/$(1),.lef .SS.lib .FF.lib)
partition_views = $(foreach partition,$(partitions.$(1)),$(call view_files,$(partition),$(views.$(1))))
partition_lefs = $(foreach partition,$(partitions.$(1)),$(abspath $(BUILD)/$(partition)/$(views.$(1))/$(partition).lef))
partition_gds = $(foreach partition,$(partitions.$(1)),$(BUILD)/$(partition)/handoff/$(partition).gds)

# Files whose content each stage depends on, beyond the common library
stage_inputs.floorplan = flow/$(1)/floorplan.tcl $(call netlist,$(1)) $(call partition_views,$(1))
stage_inputs.pdn = flow/$(1)/pdn.tcl
stage_inputs.scan = flow/lib/scan.tcl
stage_inputs.place = flow/$(1)/place.tcl flow/lib/place.tcl flow/lib/report.tcl
stage_inputs.stitch = flow/lib/stitch.tcl flow/lib/stages.tcl flow/lib/report.tcl $(wildcard flow/$(1)/stitch.tcl)
stage_inputs.clock = flow/$(1)/clock.tcl flow/lib/clock.tcl flow/lib/stages.tcl flow/lib/report.tcl
stage_inputs.groute = flow/lib/groute.tcl flow/lib/stages.tcl flow/lib/report.tcl $(wildcard flow/$(1)/groute.tcl)
stage_inputs.route = tools/pnr_hooks.tcl flow/lib/route.tcl flow/lib/stages.tcl flow/lib/report.tcl $(wildcard flow/$(1)/route.tcl)
stage_inputs.final = flow/lib/final.tcl flow/lib/stages.tcl flow/lib/report.tcl $(wildcard flow/$(1)/final.tcl)

# $(call stage_rules,LEVEL,STAGE,PREVIOUS)
define stage_rules
$(call pnr_dir,$(1))/$(2).hash: $(FLOW_LIB) flow/$(1)/setup.tcl $(A0_SDC) $(call stage_inputs.$(2),$(1)) $(if $(3),$(call pnr_dir,$(1))/$(3).hash) FORCE
	@mkdir -p $$(@D)
	@cat $$(filter-out FORCE,$$^) | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call pnr_dir,$(1))/$(2).odb: $(call pnr_dir,$(1))/$(2).hash $(if $(3),| $(call pnr_dir,$(1))/$(3).odb)
	@mkdir -p $$(@D)/logs
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(CURDIR)/$(call pnr_dir,$(1)) LEVEL=$(1) STAGE=$(2) \
	NETLIST=$$(abspath $(call netlist,$(1))) SDC=$$(CURDIR)/$(call func_sdc,$(1)) \
	PARTITIONS="$(partitions.$(1))" $(if $(views.$(1)),PARTITION_VIEWS=$(views.$(1))) BUILD_DIR=$$(abspath $(BUILD)) \
	$$(call pnr_run,flow/lib/run.tcl,$$(@D)/logs/$(2).log) \
	|| { tail -n 40 $$(@D)/logs/$(2).log; rm -f $$@; exit 1; }; \
	echo "$(1): $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),floorplan,)))
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),pdn,floorplan)))
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),scan,pdn)))
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),place,scan)))

# Every level goes on to routed GDS
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),stitch,place)))
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),clock,stitch)))
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),groute,clock)))
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),route,groute)))
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),final,route)))

# Partition views for the top: the LEF abstract and a Liberty view per corner
# Each corner runs in a session of its own, from a copy of the constraints without the
# driving cell, which names the slow library and would add its delay to every arc.
define abstract_rules
$(call abstract_views,$(1)) &: $(call pnr_dir,$(1))/place.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $(A0_SDC)
	@mkdir -p $(call abstract_dir,$(1))/sdc $(call abstract_dir,$(1))/logs
	@for file in sdc/*.sdc; do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$$$file > $(call abstract_dir,$(1))/sdc/$$$$(basename $$$$file); \
	done
	@for corner in SS FF; do \
	    echo "$(1): $$$$corner view"; \
	    FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(CURDIR)/$(call pnr_dir,$(1)) LEVEL=$(1) CORNERS=$$$$corner \
	    ABSTRACT_DIR=$$(abspath $(call abstract_dir,$(1))) SDC=$$(abspath $(call abstract_dir,$(1)))/sdc/$(1).func.sdc \
	    $$(call pnr_run,flow/lib/abstract.tcl,$(call abstract_dir,$(1))/logs/$$$$corner.log) \
	    || { tail -n 40 $(call abstract_dir,$(1))/logs/$$$$corner.log; rm -f $(call abstract_views,$(1)); exit 1; }; \
	done

abstract-$(1): $(call abstract_views,$(1)) ;
.PHONY: abstract-$(1)
endef

$(foreach partition,$(PNR_PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# Global route of the top, with its overflow by region
groute-visalia_cq: $(call pnr_dir,visalia_cq)/groute.odb
	@cat $(call pnr_dir,visalia_cq)/reports/groute_overflow.rpt $(call pnr_dir,visalia_cq)/reports/groute.metrics
.PHONY: groute-visalia_cq

# Layout picture, drawn by OpenROAD from the placed DEF
$(BUILD)/%/pnr/placed.png: $(BUILD)/%/pnr/place.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$*/pnr/place.def IMAGE_PNG=$@ IMAGE_LEFS="$(call partition_lefs,$*)" \
	openroad -no_splash -exit flow/lib/image.tcl > $(BUILD)/$*/pnr/logs/image.log 2>&1
.PRECIOUS: $(BUILD)/%/pnr/placed.png

# Floorplan and scan targets of the placed design
check-floorplan-%: $(BUILD)/%/pnr/place.odb
	CHECK_LEVEL=$* CHECK_DEF=$(BUILD)/$*/pnr/place.def CHECK_LEFS="$(call partition_lefs,$*)" \
	openroad -no_splash -exit scripts/check_floorplan.tcl

# Every bad case must fail the check, on the rule that the case names
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)
check-floorplan-cases:
	@mkdir -p $(BUILD)/floorplan_cases
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases found"; exit 1; }
	@failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	    log=$(BUILD)/floorplan_cases/$$(basename $$case .tcl).log; \
	    rule=$$(sed -n 's/^set expect //p' $$case); \
	    if CHECK_CASE=$$case openroad -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "not detected: $$case passed the check"; failed=1; \
	    elif grep -q "^FAIL $$rule:" $$log; then \
	        echo "detected: $$(grep -m1 "^FAIL $$rule:" $$log)"; \
	    else \
	        echo "not detected: $$case failed, but not on rule $$rule"; tail -n 5 $$log; failed=1; \
	    fi; \
	done; \
	test $$failed = 0

floorplan-%: $(BUILD)/%/pnr/floorplan.odb ;
pdn-%: $(BUILD)/%/pnr/pdn.odb ;
place-%: $(BUILD)/%/pnr/place.odb $(BUILD)/%/pnr/placed.png ;
place: $(addprefix place-,$(PNR_LEVELS))

abstract: $(addprefix abstract-,$(PNR_PARTITIONS))

FORCE:
.PHONY: FORCE place abstract check-floorplan-cases

# GDS of a routed partition
# The router's DEF is streamed with the platform's layer map and the cells' own layouts. The
# register files and SRAMs have no layout in the kit and stay empty cells.
GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach master,fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
GDS_CELLS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(BUILD)/%/pnr/final.gds: $(BUILD)/%/pnr/final.odb flow/lib/gds.py
	@echo "$*: GDS"
	@klayout -zz -r flow/lib/gds.py -rd design=$(BUILD)/$*/pnr/final.def -rd out=$@ \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	    -rd cells="$(GDS_CELLS)" -rd allow_empty="fake.*" > $(BUILD)/$*/pnr/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$*/pnr/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(BUILD)/$*/pnr/logs/gds.log

# Hand-off views of a routed partition
# LEF, netlist, GDS and constraints once, and a timing view and parasitics per corner, each
# corner in a session of its own as for the abstracts.
handoff_dir = $(BUILD)/$(1)/handoff
handoff_views = $(addprefix $(call handoff_dir,$(1))/$(1),.lef .v .gds .sdc .SS.lib .FF.lib .SS.spef .FF.spef)

define handoff_rules
$(call handoff_views,$(1)) &: $(call pnr_dir,$(1))/final.odb $(call pnr_dir,$(1))/final.gds flow/lib/abstract.tcl flow/lib/stages.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $(A0_SDC) $(call partition_views,$(1))
	@mkdir -p $(call handoff_dir,$(1))/sdc $(call handoff_dir,$(1))/logs
	@for file in sdc/*.sdc; do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$$$file > $(call handoff_dir,$(1))/sdc/$$$$(basename $$$$file); \
	done
	@for corner in SS FF; do \
	    echo "$(1): $$$$corner hand-off views"; \
	    FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(CURDIR)/$(call pnr_dir,$(1)) LEVEL=$(1) CORNERS=$$$$corner ABSTRACT_STAGE=final \
	    ABSTRACT_DIR=$$(abspath $(call handoff_dir,$(1))) SDC=$$(abspath $(call handoff_dir,$(1)))/sdc/$(1).func.sdc \
	    HANDOFF_SDC=$$(CURDIR)/$(call func_sdc,$(1)) PARTITIONS="$(partitions.$(1))" \
	    $(if $(views.$(1)),PARTITION_VIEWS=$(views.$(1))) BUILD_DIR=$$(abspath $(BUILD)) \
	    $$(call pnr_run,flow/lib/abstract.tcl,$(call handoff_dir,$(1))/logs/$$$$corner.log) \
	    || { tail -n 40 $(call handoff_dir,$(1))/logs/$$$$corner.log; rm -f $(call handoff_views,$(1)); exit 1; }; \
	done
	@cp $(call pnr_dir,$(1))/final.v $(call handoff_dir,$(1))/$(1).v
	@cp $(call pnr_dir,$(1))/final.gds $(call handoff_dir,$(1))/$(1).gds
	@ls $(call handoff_dir,$(1))

handoff-$(1): $(call handoff_views,$(1)) ;
.PHONY: handoff-$(1)
endef

$(foreach partition,$(PNR_PARTITIONS),$(eval route-$(partition): $(call pnr_dir,$(partition))/final.odb $(call pnr_dir,$(partition))/final.gds ;))
.PHONY: $(addprefix route-,$(PNR_PARTITIONS))

$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(addprefix handoff-,$(PNR_PARTITIONS))
.PHONY: handoff

# Floorplan and scan targets of a partition once its chains are stitched, before the tree
check-stitched-%: $(BUILD)/%/pnr/stitch.odb
	CHECK_LEVEL=$* CHECK_DEF=$(BUILD)/$*/pnr/stitch.def \
	openroad -no_splash -exit scripts/check_floorplan.tcl

# GDS of the routed top
# The DEF is streamed as for a partition, with the partitions' LEF views, and each partition's
# cell is then replaced by the layout of its own hand-off GDS.
$(BUILD)/visalia_cq/pnr/final.gds: $(BUILD)/visalia_cq/pnr/final.odb flow/lib/gds.py flow/visalia_cq/merge_gds.py $(call partition_gds,visalia_cq) $(call partition_views,visalia_cq)
	@echo "visalia_cq: GDS"
	@klayout -zz -r flow/lib/gds.py -rd design=$(BUILD)/visalia_cq/pnr/final.def -rd out=$(BUILD)/visalia_cq/pnr/blocks.gds \
	    -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(call partition_lefs,visalia_cq)" \
	    -rd cells="$(GDS_CELLS)" -rd allow_empty="fake.*" > $(BUILD)/visalia_cq/pnr/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/visalia_cq/pnr/logs/gds.log; rm -f $@; exit 1; }
	@klayout -zz -r flow/visalia_cq/merge_gds.py -rd design=$(BUILD)/visalia_cq/pnr/blocks.gds -rd out=$@ \
	    -rd blocks="$(call partition_gds,visalia_cq)" >> $(BUILD)/visalia_cq/pnr/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/visalia_cq/pnr/logs/gds.log; rm -f $@; exit 1; }
	@rm -f $(BUILD)/visalia_cq/pnr/blocks.gds
	@tail -n 3 $(BUILD)/visalia_cq/pnr/logs/gds.log

# Typical views of the partitions
# Sign-off also times the top at the typical corner and takes its power there, so each
# partition gets a typical timing view beside its hand-off, written from its final database in
# a session of its own.
typical_views = $(foreach partition,$(partitions.visalia_cq),$(BUILD)/visalia_cq/views/$(partition).TT.lib)

define typical_rules
$(BUILD)/visalia_cq/views/$(1).TT.lib: $(call handoff_dir,$(1))/$(1).lef flow/lib/abstract.tcl
	@mkdir -p $$(@D)/logs
	@echo "$(1): TT view"
	@FLOW_DIR=$$(CURDIR)/flow PNR_DIR=$$(CURDIR)/$(call pnr_dir,$(1)) LEVEL=$(1) CORNERS=TT ABSTRACT_STAGE=final \
	ABSTRACT_DIR=$$(abspath $$(@D)) SDC=$$(abspath $(call handoff_dir,$(1)))/sdc/$(1).func.sdc \
	$$(call pnr_run,flow/lib/abstract.tcl,$$(@D)/logs/$(1).TT.log) \
	|| { tail -n 40 $$(@D)/logs/$(1).TT.log; rm -f $$@; exit 1; }
endef

$(foreach partition,$(partitions.visalia_cq),$(eval $(call typical_rules,$(partition))))

route-visalia_cq: $(call pnr_dir,visalia_cq)/final.odb $(call pnr_dir,visalia_cq)/final.gds $(typical_views) ;
.PHONY: route-visalia_cq
