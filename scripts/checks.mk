# Own checks beside the sign-off command

PART_RESULTS ?= build/flow/bpmd_part/results/asap7/bpmd_part/base
TOP_RESULTS ?= build/flow/bpmd_top/results/asap7/bpmd_top/base
CHECKS_DIR ?= build/checks

.PHONY: check-reset check-reset-rtl check-reset-netlist check-reset-part check-reset-top check-scan check-scan-part \
  check-scan-top check-part-floorplan check-top-floorplan check-ir \
  check-flat-timing

# Run the four-state reset check on the RTL and on each level's final netlist
RESET_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
RESET_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	scripts/reset_xcheck --level both --out $(CHECKS_DIR)/reset_xcheck/rtl

check-reset-netlist: check-reset-part check-reset-top

check-reset-part:
	scripts/reset_xcheck --level part --netlist $(RESET_PART_NETLIST) --out $(CHECKS_DIR)/reset_xcheck/part_netlist

check-reset-top:
	scripts/reset_xcheck --level top --netlist $(RESET_TOP_NETLIST) --netlist $(RESET_PART_NETLIST) \
	  --out $(CHECKS_DIR)/reset_xcheck/top_netlist

# Shift through every chain of each level's stitched netlist
SCAN_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

check-scan: check-scan-part check-scan-top

check-scan-part:
	scripts/scan_shift --netlist $(SCAN_PART_NETLIST) --top bpmd_part --chains 4 --clocks 'clk*4' \
	  --out $(CHECKS_DIR)/scan_shift/bpmd_part

check-scan-top:
	scripts/scan_shift --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) --top bpmd_top --chains 9 \
	  --clocks 'clk*8,reg_clk' --out $(CHECKS_DIR)/scan_shift/bpmd_top

# Hold the top's latest placed or routed database to its floorplan
TOP_FLOORPLAN_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/3_place.odb))

check-top-floorplan:
	@test -n "$(TOP_FLOORPLAN_DB)" || { echo "FAIL check-top-floorplan: no placed or routed top database"; exit 1; }
	openroad -no_init -exit -threads 2 -db $(TOP_FLOORPLAN_DB) scripts/check_top_floorplan.tcl

# Hold the routed partition to its floorplan, spares, scan chains, SLVT share and routed utilization
check-part-floorplan:
	@test -s $(PART_RESULTS)/6_final.odb || { echo "FAIL check-part-floorplan: no routed partition database"; exit 1; }
	openroad -no_init -exit -threads 2 -db $(PART_RESULTS)/6_final.odb scripts/check_floorplan.tcl

# Add the two levels' static IR drop
check-ir:
	scripts/ir_sum build/signoff/bpmd_part/report.json build/signoff/bpmd_top/report.json

# Time both levels flat in each mode, one session a corner: setup and hold at SS, hold at FF
# FLAT_DRY_RUN=1 with FLAT_TOP_NETLIST and FLAT_PART_NETLIST runs on netlists without parasitics and clock trees.
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_DRY_RUN ?= 0
FLAT_TOP_NETLIST ?=
FLAT_PART_NETLIST ?=
FLAT_PART_DIR ?= build/signoff/bpmd_part
FLAT_CHECK_DIR ?= $(CHECKS_DIR)/flat_timing

check-flat-timing:
	@mkdir -p $(FLAT_CHECK_DIR)
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(FLAT_CHECK_DIR)/$$run.log; \
	  FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_DRY_RUN=$(FLAT_DRY_RUN) FLAT_OUT=$(FLAT_CHECK_DIR) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_DIR=$(FLAT_PART_DIR) \
	    sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -E "^(flat_timing|FAIL)" $$log; \
	  grep -q "^flat_timing: passed" $$log || { echo "FAIL check-flat-timing: $$run (log $$log)"; failed=1; }; \
	done; exit $$failed

# Report, not a check: the ECO partition's timing against the frozen one at SS, from both sign-offs' netlists and
# parasitics (clock arrival at the registers, clock-net wire capacitance, worst setup into each transmit's sums and from
# the slot, control, beat-sign and CODE_ROW registers). It stops on an input that it cannot read.
.PHONY: report-eco-timing
ECO_REPORT_DIR ?= $(CHECKS_DIR)/eco_timing

report-eco-timing:
	@mkdir -p $(ECO_REPORT_DIR)
	ECO_REPORT_DIR=build/signoff/bpmd_part ECO_REPORT_OUT=$(ECO_REPORT_DIR)/bpmd_part.txt \
	  sta -no_init -exit scripts/eco_timing_report.tcl > $(ECO_REPORT_DIR)/bpmd_part.log 2>&1 || \
	  { tail -1 $(ECO_REPORT_DIR)/bpmd_part.log; exit 1; }
	ECO_REPORT_DIR=build/signoff/bpmd_part_eco ECO_REPORT_CHANGE=$(ECO_RESULTS)/6_0_change.tcl \
	  ECO_REPORT_OUT=$(ECO_REPORT_DIR)/bpmd_part_eco.txt \
	  sta -no_init -exit scripts/eco_timing_report.tcl > $(ECO_REPORT_DIR)/bpmd_part_eco.log 2>&1 || \
	  { tail -1 $(ECO_REPORT_DIR)/bpmd_part_eco.log; exit 1; }
	@cat $(ECO_REPORT_DIR)/bpmd_part.txt $(ECO_REPORT_DIR)/bpmd_part_eco.txt

# The top's sign-off timing with the ECO partition's views in place of the frozen partition's
# The views are the ECO hand-off's (make handoff-eco), under the names that signoff/bpmd_top.toml reads. The top's
# layout and netlist stay as built, since the ECO keeps the partition's outline, pins and clock pin.
.PHONY: signoff-top-eco-views
ECO_VIEW_DIR ?= build/views_eco

signoff-top-eco-views:
	@for file in bpmd_part_eco.lef bpmd_part_eco_SS.lib bpmd_part_eco_TT.lib bpmd_part_eco_FF.lib; do \
	  test -s $(HANDOFF_DIR)/bpmd_part_eco/$$file || { echo "FAIL signoff-top-eco-views: no $$file (make handoff-eco)"; \
	  exit 1; }; done
	@mkdir -p $(ECO_VIEW_DIR)
	cp $(HANDOFF_DIR)/bpmd_part_eco/bpmd_part_eco.lef $(ECO_VIEW_DIR)/bpmd_part.lef
	cp $(HANDOFF_DIR)/bpmd_part_eco/bpmd_part_eco_SS.lib $(ECO_VIEW_DIR)/bpmd_part_slow.lib
	cp $(HANDOFF_DIR)/bpmd_part_eco/bpmd_part_eco_TT.lib $(ECO_VIEW_DIR)/bpmd_part_typical.lib
	cp $(HANDOFF_DIR)/bpmd_part_eco/bpmd_part_eco_FF.lib $(ECO_VIEW_DIR)/bpmd_part_fast.lib
	signoff run signoff/bpmd_top.toml -j $(SIGNOFF_JOBS) -D part_views=$(ECO_VIEW_DIR) --only timing \
	  --out build/signoff/bpmd_top_eco_views
