# bpmd_part flow stages

PART_CONFIG  := flow/bpmd_part/config.mk
PART_WORK    := build/flow/bpmd_part
PART_STAMPS  := $(PART_WORK)/stamps
PART_RESULTS := $(PART_WORK)/results/asap7/bpmd_part/base

# Run ORFS on this partition. The platform sets DONT_USE_CELLS itself, so the list must come from the
# command line. DFFHQx4 has no scan twin.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PART_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
  NUM_CORES=8 CORNER=WC DONT_USE_CELLS="$(PART_DONT_USE)"

# Inputs of each stage
PART_RTL := $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(PART_WORK) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
ifeq ($(strip $(PART_RTL)),)
  $(error could not read VERILOG_FILES from $(PART_CONFIG))
endif
PART_SYNTH_INPUTS := $(PART_CONFIG) flow/bpmd_part/level.mk constraints/bpmd_part.func.sdc $(PART_RTL)
PART_FLOORPLAN_INPUTS := $(addprefix flow/bpmd_part/,pins.tcl pin_order.txt floorplan.tcl tapcell.tcl pdn.tcl scan_flops.tcl)
PART_PLACE_INPUTS := flow/bpmd_part/spares.tcl flow/bpmd_part/repair.tcl flow/bpmd_part/scan_chains.tcl
PART_CTS_INPUTS := $(addprefix flow/bpmd_part/,cts_prepare.tcl cts_finish.tcl clock_report.tcl)
PART_FINAL_INPUTS := flow/bpmd_part/final_timing.tcl flow/bpmd_part/clock_report.tcl flow/bpmd_part/setup_swap.tcl

# Key each stage on the content of its inputs and the key of the stage before
part_key = $(if $(filter-out $(wildcard $(2)),$(2)),$(error missing flow inputs: $(filter-out $(wildcard $(2)),$(2))))$(shell \
  cat /dev/null $(2) | sha256sum | sed 's/^/$(1) /' | sha256sum | cut -c1-16)
PART_SYNTH_KEY := $(call part_key,TWIDDLE_BITS=$(TWIDDLE_BITS),$(PART_SYNTH_INPUTS))
PART_FLOORPLAN_KEY := $(call part_key,$(PART_SYNTH_KEY),$(PART_FLOORPLAN_INPUTS))
PART_PLACE_KEY := $(call part_key,$(PART_FLOORPLAN_KEY),$(PART_PLACE_INPUTS))
PART_CTS_KEY := $(call part_key,$(PART_PLACE_KEY),$(PART_CTS_INPUTS))
PART_GRT_KEY := $(call part_key,$(PART_CTS_KEY),)
PART_ROUTE_KEY := $(call part_key,$(PART_GRT_KEY),)
PART_FINAL_KEY := $(call part_key,$(PART_ROUTE_KEY),$(PART_FINAL_INPUTS))

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-final
part-synth: $(PART_STAMPS)/synth-$(PART_SYNTH_KEY)
part-floorplan: $(PART_STAMPS)/floorplan-$(PART_FLOORPLAN_KEY)
part-place: $(PART_STAMPS)/place-$(PART_PLACE_KEY)
part-cts: $(PART_STAMPS)/cts-$(PART_CTS_KEY)
part-grt: $(PART_STAMPS)/grt-$(PART_GRT_KEY)
part-route: $(PART_STAMPS)/route-$(PART_ROUTE_KEY)
part-final: $(PART_STAMPS)/final-$(PART_FINAL_KEY)

# Run each stage without ORFS's own date checks, which would rerun a stage after a mere checkout
$(PART_STAMPS)/synth-$(PART_SYNTH_KEY):
	@mkdir -p $(PART_STAMPS)
	rm -f $(PART_STAMPS)/*
	$(PART_ORFS) clean_synth
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(PART_STAMPS)/floorplan-$(PART_FLOORPLAN_KEY): $(PART_STAMPS)/synth-$(PART_SYNTH_KEY)
	rm -f $(PART_STAMPS)/floorplan-* $(PART_STAMPS)/place-* $(PART_STAMPS)/cts-* $(PART_STAMPS)/grt-* \
	  $(PART_STAMPS)/route-* $(PART_STAMPS)/final-*
	$(PART_ORFS) clean_floorplan
	$(PART_ORFS) do-floorplan
	touch $@

$(PART_STAMPS)/place-$(PART_PLACE_KEY): $(PART_STAMPS)/floorplan-$(PART_FLOORPLAN_KEY)
	rm -f $(PART_STAMPS)/place-* $(PART_STAMPS)/cts-* $(PART_STAMPS)/grt-* $(PART_STAMPS)/route-* $(PART_STAMPS)/final-*
	$(PART_ORFS) clean_place
	$(PART_ORFS) do-place
	touch $@

$(PART_STAMPS)/cts-$(PART_CTS_KEY): $(PART_STAMPS)/place-$(PART_PLACE_KEY)
	rm -f $(PART_STAMPS)/cts-* $(PART_STAMPS)/grt-* $(PART_STAMPS)/route-* $(PART_STAMPS)/final-*
	$(PART_ORFS) clean_cts
	$(PART_ORFS) do-cts
	touch $@

$(PART_STAMPS)/grt-$(PART_GRT_KEY): $(PART_STAMPS)/cts-$(PART_CTS_KEY)
	rm -f $(PART_STAMPS)/grt-* $(PART_STAMPS)/route-* $(PART_STAMPS)/final-*
	$(PART_ORFS) clean_route
	$(PART_ORFS) do-grt
	touch $@

$(PART_STAMPS)/route-$(PART_ROUTE_KEY): $(PART_STAMPS)/grt-$(PART_GRT_KEY)
	rm -f $(PART_STAMPS)/route-* $(PART_STAMPS)/final-*
	$(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(PART_STAMPS)/final-$(PART_FINAL_KEY): $(PART_STAMPS)/route-$(PART_ROUTE_KEY)
	rm -f $(PART_STAMPS)/final-*
	$(PART_ORFS) clean_finish
	$(PART_ORFS) do-finish do-gds
	touch $@

# Write the partition's views for the top from the routed database, one corner a session
PART_VIEW_DIR := build/views
PART_VIEW_FILES := $(addprefix $(PART_VIEW_DIR)/,bpmd_part.lef bpmd_part_slow.lib bpmd_part_typical.lib \
  bpmd_part_fast.lib bpmd_part_slow_output_early.tsv bpmd_part_fast_output_early.tsv)
PART_VIEWS_KEY := $(call part_key,$(PART_FINAL_KEY),flow/bpmd_part/views.tcl flow/bpmd_part/output_early.tcl)
part_corner_view = $(PART_ORFS) run RUN_SCRIPT=flow/bpmd_part/views.tcl RUN_LOG_NAME_STEM=views_$(1) VIEW_CORNER=$(1) \
  VIEW_DIR=$(PART_VIEW_DIR)

.PHONY: part-views part-image
part-views: $(PART_STAMPS)/views-$(PART_VIEWS_KEY)

$(PART_STAMPS)/views-$(PART_VIEWS_KEY): $(PART_STAMPS)/final-$(PART_FINAL_KEY)
	rm -f $(PART_STAMPS)/views-* $(PART_VIEW_FILES)
	$(call part_corner_view,slow)
	$(call part_corner_view,typical)
	$(call part_corner_view,fast)
	@for view in $(PART_VIEW_FILES); do test -s $$view || { echo "part-views: $$view not written"; exit 1; }; done
	touch $@

# Draw the routed partition
part-image: $(PART_STAMPS)/final-$(PART_FINAL_KEY)
	QT_QPA_PLATFORM=offscreen $(PART_ORFS) run RUN_SCRIPT=flow/bpmd_part/image.tcl IMAGE_STAGE=6_final IMAGE_DIR=runs \
	  RUN_LOG_NAME_STEM=image OPENROAD_CMD="openroad -gui -exit -no_init -threads 8"
