# Code-row select ECO on the signed-off partition

# The RTL and bench patches apply to copies of rtl/ and tb/ under build/eco, so rtl/ and the frozen flow still
# rebuild the signed-off partition. The ECO variant keeps ORFS's folder layout in build/eco/flow.
ECO_WORK    := build/eco
ECO_STAMPS  := $(ECO_WORK)/stamps
ECO_FLOW    := $(ECO_WORK)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/bpmd_part/eco
ECO_FINAL_TARGET := eco-final
ECO_SCRIPTS := eco/flow/derive.py eco/flow/edits.tcl eco/flow/eco_route.tcl

# Synthesize and route with the partition's own settings, on four threads
# The final report runs without the partition's setup swap, whose extraction takes eight threads. The start database
# already has its swaps, and the ECO round repairs the paths that it changes.
ECO_RTL := $(patsubst rtl/%,$(ECO_WORK)/rtl/%,$(PART_RTL))
ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco \
  NUM_CORES=4 CORNER=WC DONT_USE_CELLS="$(PART_DONT_USE)" VERILOG_FILES="$(ECO_RTL)" ECO_FLOW_DIR=eco/flow \
  PRE_FINAL_REPORT_TCL=

# Apply a patch exactly, so that one made for other sources stops here
eco_patch = patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_WORK) < $(1) || \
  { echo "eco: $(1) does not apply"; exit 1; }

# Key each stage on its inputs' content and the key of the stage before
ECO_RTL_KEY := $(call part_key,TWIDDLE_BITS=$(TWIDDLE_BITS),$(sort $(wildcard rtl/*.sv)) eco/rtl.patch flow/eco.mk)
ECO_BENCH_KEY := $(call part_key,,$(sort $(wildcard tb/*.sv eco/tb.patch)) flow/eco.mk scripts/signoff_bench)
ECO_SYNTH_KEY := $(call part_key,$(ECO_RTL_KEY),$(filter-out $(PART_RTL),$(PART_SYNTH_INPUTS)))
ECO_ROUTE_KEY := $(call part_key,$(ECO_SYNTH_KEY) $(PART_FINAL_KEY),$(ECO_SCRIPTS))
ECO_FINAL_KEY := $(call part_key,$(ECO_ROUTE_KEY),$(PART_FINAL_INPUTS))

.PHONY: check-eco-flat-timing eco-rtl eco-bench eco-synth eco-route eco-final signoff-eco check-eco
eco-rtl: $(ECO_STAMPS)/rtl-$(ECO_RTL_KEY)
eco-bench: $(ECO_STAMPS)/bench-$(ECO_BENCH_KEY)
eco-synth: $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY)
eco-route: $(ECO_STAMPS)/route-$(ECO_ROUTE_KEY)
eco-final: $(ECO_STAMPS)/final-$(ECO_FINAL_KEY)

# Copy rtl/ and apply eco/rtl.patch
$(ECO_STAMPS)/rtl-$(ECO_RTL_KEY):
	@mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/rtl-* $(ECO_STAMPS)/synth-* $(ECO_STAMPS)/route-* $(ECO_STAMPS)/final-*
	rm -rf $(ECO_WORK)/rtl
	cp -r rtl $(ECO_WORK)/
	$(call eco_patch,eco/rtl.patch)
	touch $@

# Copy tb/ and apply eco/tb.patch, the bench of the ECO, and write the sign-off command's copy of it
# Until the patch is in eco/, the copy is the frozen bench, whose check that link register 2 reads zero fails.
$(ECO_STAMPS)/bench-$(ECO_BENCH_KEY):
	@mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/bench-*
	rm -rf $(ECO_WORK)/tb
	cp -r tb $(ECO_WORK)/
	@if [ -f eco/tb.patch ]; then $(call eco_patch,eco/tb.patch); \
	else echo "eco: no eco/tb.patch, the bench is the frozen one"; fi
	rm -rf $(ECO_WORK)/tb_signoff
	scripts/signoff_bench $(ECO_WORK)/tb $(ECO_WORK)/tb_signoff
	touch $@

# Synthesize the patched RTL
$(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY): $(ECO_STAMPS)/rtl-$(ECO_RTL_KEY)
	rm -f $(ECO_STAMPS)/synth-* $(ECO_STAMPS)/route-* $(ECO_STAMPS)/final-*
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# Derive the gate change from the signed-off layout, apply it and route again
$(ECO_STAMPS)/route-$(ECO_ROUTE_KEY): $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY) $(PART_STAMPS)/final-$(PART_FINAL_KEY)
	rm -f $(ECO_STAMPS)/route-* $(ECO_STAMPS)/final-*
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(PART_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(PART_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(PART_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_start.spef
	cp $(PART_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	python3 eco/flow/derive.py --netlist $(PART_RESULTS)/6_final.v --def $(PART_RESULTS)/6_final.def \
	  --out $(ECO_RESULTS)/6_0_change.tcl
	$(ECO_ORFS) run RUN_SCRIPT=eco/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco
	touch $@

# Write the final database, netlist, parasitics and GDS
$(ECO_STAMPS)/final-$(ECO_FINAL_KEY): $(ECO_STAMPS)/route-$(ECO_ROUTE_KEY)
	rm -f $(ECO_STAMPS)/final-*
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	touch $@

# Sign off the ECO database
signoff-eco: $(ECO_STAMPS)/final-$(ECO_FINAL_KEY) $(ECO_STAMPS)/bench-$(ECO_BENCH_KEY)
	signoff run signoff/bpmd_part_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/bpmd_part_eco

# Shift through every chain of the ECO netlist and require the chains to hold every scan flop in use, the frozen ones
# and the new ones, then run the four-state reset check on it, since the control flops have no reset
check-eco: $(ECO_STAMPS)/final-$(ECO_FINAL_KEY)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	set -o pipefail; scripts/scan_shift --netlist $(ECO_RESULTS)/6_final.v --top bpmd_part --chains 4 \
	  --clocks 'clk*4' --out $(CHECKS_DIR)/scan_shift/bpmd_part_eco | tee $(CHECKS_DIR)/scan_shift/bpmd_part_eco.log
	python3 eco/flow/chain_count.py --netlist $(ECO_RESULTS)/6_final.v --log $(CHECKS_DIR)/scan_shift/bpmd_part_eco.log
	scripts/reset_xcheck --level part --netlist $(ECO_RESULTS)/6_final.v --out $(CHECKS_DIR)/reset_xcheck/part_eco_netlist

# Time the top flat with the ECO partition's netlist and parasitics in all eight places
check-eco-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT_PART_DIR=build/signoff/bpmd_part_eco \
	  FLAT_CHECK_DIR=$(CHECKS_DIR)/flat_timing_eco
