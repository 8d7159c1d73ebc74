# bpmd_part flow stages

PART_CONFIG  := flow/bpmd_part/config.mk
PART_WORK    := build/flow/bpmd_part
PART_STAMPS  := $(PART_WORK)/stamps
PART_RESULTS := $(PART_WORK)/results/asap7/bpmd_part/base

# Run ORFS on this partition. The platform sets DONT_USE_CELLS itself, so the list must come from the
# command line. DFFHQx4 has no scan twin.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PART_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
  NUM_CORES=6 CORNER=WC DONT_USE_CELLS="$(PART_DONT_USE)"

# Inputs of each stage
PART_RTL := $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(PART_WORK) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
ifeq ($(strip $(PART_RTL)),)
  $(error could not read VERILOG_FILES from $(PART_CONFIG))
endif
PART_SYNTH_INPUTS := $(PART_CONFIG) flow/bpmd_part/level.mk constraints/bpmd_part.func.sdc $(PART_RTL)
PART_FLOORPLAN_INPUTS := $(addprefix flow/bpmd_part/,pins.tcl pin_order.txt floorplan.tcl tapcell.tcl pdn.tcl scan_flops.tcl)
PART_PLACE_INPUTS := flow/bpmd_part/spares.tcl flow/bpmd_part/repair.tcl

# Key each stage on the content of its inputs and the key of the stage before
part_key = $(if $(filter-out $(wildcard $(2)),$(2)),$(error missing flow inputs: $(filter-out $(wildcard $(2)),$(2))))$(shell \
  cat $(2) | sha256sum | sed 's/^/$(1) /' | sha256sum | cut -c1-16)
PART_SYNTH_KEY := $(call part_key,,$(PART_SYNTH_INPUTS))
PART_FLOORPLAN_KEY := $(call part_key,$(PART_SYNTH_KEY),$(PART_FLOORPLAN_INPUTS))
PART_PLACE_KEY := $(call part_key,$(PART_FLOORPLAN_KEY),$(PART_PLACE_INPUTS))

.PHONY: part-synth part-floorplan part-place
part-synth: $(PART_STAMPS)/synth-$(PART_SYNTH_KEY)
part-floorplan: $(PART_STAMPS)/floorplan-$(PART_FLOORPLAN_KEY)
part-place: $(PART_STAMPS)/place-$(PART_PLACE_KEY)

# Run each stage without ORFS's own date checks, which would rerun a stage after a mere checkout
$(PART_STAMPS)/synth-$(PART_SYNTH_KEY):
	@mkdir -p $(PART_STAMPS)
	rm -f $(PART_STAMPS)/synth-* $(PART_STAMPS)/floorplan-* $(PART_STAMPS)/place-*
	$(PART_ORFS) clean_synth
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(PART_STAMPS)/floorplan-$(PART_FLOORPLAN_KEY): $(PART_STAMPS)/synth-$(PART_SYNTH_KEY)
	rm -f $(PART_STAMPS)/floorplan-* $(PART_STAMPS)/place-*
	$(PART_ORFS) clean_floorplan
	$(PART_ORFS) do-floorplan
	touch $@

$(PART_STAMPS)/place-$(PART_PLACE_KEY): $(PART_STAMPS)/floorplan-$(PART_FLOORPLAN_KEY)
	rm -f $(PART_STAMPS)/place-*
	$(PART_ORFS) clean_place
	$(PART_ORFS) do-place
	touch $@
