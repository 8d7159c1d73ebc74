# The top as it ships: the release top's layout with the code-row select partition in all eight places

# The ECO keeps the partition's outline, pins, pin order and clock pin, and its abstract equals the frozen
# partition's byte for byte, so the top's routed database stands as built and is this level's database too. This
# level streams it again with the ECO partition's GDS and signs it off with the ECO partition's views and the patched
# RTL and bench (build/eco). A database read again from the top's DEF would lose the top's hierarchy, and parasitics
# written from it would no longer name the nets of the hierarchical netlist that the hand-off gives.
TOP_ECO_WORK    := build/top_eco
TOP_ECO_FLOW    := $(TOP_ECO_WORK)/flow
TOP_ECO_RESULTS := $(TOP_ECO_FLOW)/results/asap7/bpmd_top/eco
TOP_ECO_VIEWS   := $(TOP_ECO_WORK)/views
TOP_ECO_SIGNOFF := build/signoff/bpmd_top_eco

# Stream with the top's own ORFS settings, as the top's final stage does
TOP_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
	WORK_HOME=$(TOP_ECO_FLOW) \
	FLOW_VARIANT=eco \
	ABSTRACT_DIR=$(TOP_ECO_VIEWS) \
	PART_GDS=$(ECO_GDS) \
	NUM_CORES=8 \
	TOP_CLOCK_TREE=$(TOP_CLOCK_TREE) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

.PHONY: top-eco-views top-eco-final top-eco-files signoff-top-eco signoff-top-eco-run check-top-eco check-top-eco-scan \
	check-top-eco-reset check-top-eco-ir check-top-eco-floorplan check-top-eco-flat-timing bench-top-eco-rest \
	handoff-top-eco handoff-top-eco-files

# The ECO partition's views, from its hand-off, under the names that the top's flow and sign-off read
# A file is copied only when its content differs, so that the stages after it rerun on a change of content alone.
TOP_ECO_VIEW_FILES := $(addprefix $(TOP_ECO_VIEWS)/,bpmd_part.lef bpmd_part_slow.lib bpmd_part_typical.lib \
	bpmd_part_fast.lib)

top-eco-views: handoff-eco
	@mkdir -p $(TOP_ECO_VIEWS)
	@set -e; for pair in bpmd_part_eco.lef:bpmd_part.lef bpmd_part_eco_SS.lib:bpmd_part_slow.lib \
	    bpmd_part_eco_TT.lib:bpmd_part_typical.lib bpmd_part_eco_FF.lib:bpmd_part_fast.lib; do \
	  from=$(HANDOFF_DIR)/bpmd_part_eco/$${pair%%:*}; to=$(TOP_ECO_VIEWS)/$${pair#*:}; \
	  test -s $$from || { echo "FAIL top-eco-views: $$from is missing"; exit 1; }; \
	  cmp -s $$from $$to || { cp $$from $$to; echo "top-eco-views: $$to from $$from"; }; \
	done

# Build the top on the routed partition's views in a make of its own, as signoff-top does, then stream its DEF with
# the ECO partition's GDS
top-eco-final: part-views top-eco-views
	$(MAKE) --no-print-directory PART_VIEWS=$(PART_VIEW_DIR) top-final
	$(MAKE) --no-print-directory top-eco-files

top-eco-files: $(TOP_ECO_RESULTS)/6_final.gds

# Key the stage on its inputs' content
TOP_ECO_INPUTS = $(TOP_RESULTS)/6_final.def $(ECO_GDS) $(TOP_ECO_VIEW_FILES) $(PART_VIEW_DIR)/bpmd_part.lef \
	flow/top_eco.mk $(TOP_FLOW_DIR)/config.mk

$(TOP_ECO_WORK)/final.key: bpmd-top-force
	$(call top_key,$(TOP_ECO_INPUTS))

# The top was routed around the frozen partition's abstract, so its layout stands only while the ECO's abstract
# equals that one
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_WORK)/final.key
	@cmp -s $(PART_VIEW_DIR)/bpmd_part.lef $(TOP_ECO_VIEWS)/bpmd_part.lef || { echo "FAIL top-eco-final: the ECO" \
	  "partition's abstract differs from the one that the top was routed around"; exit 1; }
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_FLOW)/logs/asap7/bpmd_top/eco
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/
	$(TOP_ECO_ORFS) do-gds
	@test -s $@ || { echo "FAIL top-eco-final: no $@"; exit 1; }

# Sign off the shipped top
# The levels check reads the ECO partition's sign-off (signoff-eco), which must have run on the same GDS and RTL.
signoff-top-eco: top-eco-final eco-bench
	$(MAKE) --no-print-directory signoff-top-eco-run

signoff-top-eco-run:
	signoff run signoff/bpmd_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(TOP_ECO_SIGNOFF)

# Own checks on the shipped top
check-top-eco: check-top-eco-scan check-top-eco-reset check-top-eco-ir check-top-eco-floorplan \
	check-top-eco-flat-timing bench-top-eco-rest

# Shift through all nine chains with the ECO netlist in every place, and require the chains to hold every scan flop
# in use of the top and of its eight partitions
check-top-eco-scan:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	set -o pipefail; scripts/scan_shift --netlist $(TOP_RESULTS)/6_final.v --netlist $(ECO_NETLIST) --top bpmd_top \
	  --chains 9 --clocks 'clk*8,reg_clk' --out $(CHECKS_DIR)/scan_shift/bpmd_top_eco \
	  | tee $(CHECKS_DIR)/scan_shift/bpmd_top_eco.log
	python3 eco/flow/chain_count.py --netlist $(TOP_RESULTS)/6_final.v --netlist '$(ECO_NETLIST)*8' \
	  --log $(CHECKS_DIR)/scan_shift/bpmd_top_eco.log

# The four-state reset run on the shipped top's netlist
check-top-eco-reset:
	scripts/reset_xcheck --level top --netlist $(TOP_RESULTS)/6_final.v --netlist $(ECO_NETLIST) \
	  --out $(CHECKS_DIR)/reset_xcheck/top_eco_netlist

# The ECO partition's static drop added to the shipped top's
check-top-eco-ir:
	scripts/ir_sum --levels bpmd_part_eco bpmd_top_eco build/signoff/bpmd_part_eco/report.json \
	  $(TOP_ECO_SIGNOFF)/report.json

# The top's floorplan, on this level's database
check-top-eco-floorplan:
	@test -s $(TOP_RESULTS)/6_final.odb || { echo "FAIL check-top-eco-floorplan: no $(TOP_RESULTS)/6_final.odb"; \
	  exit 1; }
	openroad -no_init -exit -threads 2 -db $(TOP_RESULTS)/6_final.odb scripts/check_top_floorplan.tcl

# Flat timing from this level's sign-off and the ECO partition's: netlists and parasitics of both
check-top-eco-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_DIR=$(TOP_ECO_SIGNOFF) \
	  FLAT_PART_DIR=build/signoff/bpmd_part_eco FLAT_CHECK_DIR=$(CHECKS_DIR)/flat_timing_top_eco

# The top bench's runs that sign-off's list of twelve leaves out (designs/bpmd_top_eco.json), on the patched copy
# handshake and together run there with seed 1; reset_write's sweep is handshake's with writes, and code_row_reset
# writes CODE_ROW across each reset. The sign-off command takes twelve runs at most.
TOP_ECO_REST_RUNS := --run "+test=handshake +seed=2" --run "+test=together +seed=2" --run "+test=reset_write +seed=6"

bench-top-eco-rest: eco-rtl eco-bench
	scripts/bench_runs --design designs/bpmd_top_eco.json $(BENCH_MODELS) $(TOP_ECO_REST_RUNS) \
	  --out $(CHECKS_DIR)/bench_runs/bpmd_top_eco

# The top bench at the widest twiddle, W = 16 (BPMD_TWIDDLE_BITS=16), on the frozen top's list of twelve runs and on the
# shipped top's fifteen: sign-off's list of twelve on the patched copy, and the three above. Both build the benches
# that pass their width to the design (tb/ and its patched copy), not sign-off's copies of them.
BENCH_MODELS := --model sim/fakeram7_256x32.v --model sim/fakeram_256x64.v --model sim/ICGx1_ASAP7_75t_R.v
BENCH_PARALLEL ?= 6

.PHONY: bench-w16 bench-top-w16 bench-top-eco-w16
bench-w16: bench-top-w16 bench-top-eco-w16

bench-top-w16:
	scripts/bench_runs --design design.json $(BENCH_MODELS) --define BPMD_TWIDDLE_BITS=16 --design-runs \
	  --bench tb/bpmd_tb_pkg.sv --bench tb/bpmd_top_tb.sv \
	  --parallel $(BENCH_PARALLEL) --out $(CHECKS_DIR)/bench_runs/bpmd_top_w16

bench-top-eco-w16: eco-rtl eco-bench
	scripts/bench_runs --design designs/bpmd_top_eco.json $(BENCH_MODELS) --define BPMD_TWIDDLE_BITS=16 --design-runs \
	  --bench $(ECO_WORK)/tb/bpmd_tb_pkg.sv --bench $(ECO_WORK)/tb/bpmd_top_tb.sv \
	  $(TOP_ECO_REST_RUNS) --parallel $(BENCH_PARALLEL) --out $(CHECKS_DIR)/bench_runs/bpmd_top_eco_w16

# Hand-off views of the shipped top
# Its libraries are the top's, with the ECO partition's view of each corner in place of the frozen partition's.
HANDOFF_TOP_ECO_FILES := $(call handoff_files,bpmd_top_eco)
handoff_top_eco_libs = $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner)="$(filter-out %/fakeram_256x64.lib, \
  $(call part_libs,$(corner))) $(PART_LIB_DIR)/fakeram7_256x32.lib \
  $(TOP_ECO_VIEWS)/bpmd_part_$(call handoff_view,$(corner)).lib")

handoff-top-eco: top-eco-final
	$(MAKE) --no-print-directory handoff-top-eco-files

handoff-top-eco-files: $(HANDOFF_TOP_ECO_FILES)

$(HANDOFF_TOP_ECO_FILES) &: $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
		constraints/bpmd_top.func.sdc constraints/bpmd_top.shift.sdc $(HANDOFF_SCRIPTS) $(TOP_ECO_VIEW_FILES)
	$(call handoff_write,bpmd_top_eco,$(TOP_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/6_final.gds, \
	  $(TOP_RESULTS)/6_final.v,constraints/bpmd_top.func.sdc,constraints/bpmd_top.shift.sdc, \
	  $(handoff_top_eco_libs))

# make handoff writes the shipped top's views after the other levels'
handoff: handoff-top-eco
