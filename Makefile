# Indigobird-BPMD build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

LEVELS := bpmd_part bpmd_top
SIGNOFF_JOBS ?= 8
# SIGNOFF_RECORD=--record makes the level sign-offs of 'make signoff' write their figures to runs/signoff.csv
SIGNOFF_RECORD ?=

# Twiddle width W of both levels, 12 to 16 (specification, Phase index and table)
# The one setting reaches the partition's synthesis, the ECO partition's and the top's, whose partition instances
# take it as their TWIDDLE_BITS, and it is part of each synthesis stage's key. Sign-off and its views are of 12.
export TWIDDLE_BITS ?= 12
ifeq ($(filter 12 13 14 15 16,$(TWIDDLE_BITS)),)
  $(error TWIDDLE_BITS is '$(TWIDDLE_BITS)': give 12 to 16)
endif

include flow/bpmd_part/level.mk
include flow/bpmd_top/level.mk
include scripts/checks.mk
include flow/eco.mk
include flow/handoff.mk
include flow/top_eco.mk

.PHONY: twiddle-trial help ci model-test function function-part function-top function-top-eco early early-part early-top floorplan-check signoff

help:
	@echo "make ci          model test, benches and mutants (the shipped top's too), partition through placement, early checks"
	@echo "make part-place  partition flow through detailed placement"
	@echo "make top-place   top flow through placement, with the partition's views"
	@echo "make part-final  partition through routing, fill and GDS; part-views writes its views for the top"
	@echo "make top-final   top through routing, fill and GDS (PART_VIEWS=build/views for the routed partition)"
	@echo "make signoff     every level from a clean checkout to GDS, sign-off and the own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff (the ECO and the shipped top too)"
	@echo "make eco-final   code-row select ECO on the routed partition, to GDS; signoff-eco and check-eco judge it"
	@echo "make top-eco-final  the shipped top: the top's layout streamed with the ECO partition in all eight places;"
	@echo "                 signoff-top-eco and check-top-eco judge it"

# The sign-off command's copy of the benches (scripts/signoff_bench), which design.json and designs/bpmd_part.json name
# The benches pass their twiddle width to the design, which the command's bench rule refuses; the copy instantiates
# the design at its defaults, W = 12. The W = 16 runs (bench-w16) build the benches in tb/ themselves.
SIGNOFF_BENCH_DIR := build/bench/tb
SIGNOFF_BENCH_KEY := $(shell cat $(sort $(wildcard tb/*.sv)) scripts/signoff_bench | sha256sum | cut -c1-16)

.PHONY: signoff-bench
signoff-bench: $(SIGNOFF_BENCH_DIR)/stamp-$(SIGNOFF_BENCH_KEY)

$(SIGNOFF_BENCH_DIR)/stamp-$(SIGNOFF_BENCH_KEY):
	rm -rf $(SIGNOFF_BENCH_DIR)
	scripts/signoff_bench tb $(SIGNOFF_BENCH_DIR)
	touch $@

# Check the model
model-test:
	python3 model/test_model.py

# Run lock, design, bench and mutants at each level
function: function-part function-top function-top-eco

function-part: signoff-bench
	signoff run signoff/bpmd_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/function/bpmd_part

function-top: signoff-bench
	signoff run signoff/bpmd_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/function/bpmd_top

# The shipped top on the patched copies of the RTL and bench
function-top-eco: eco-rtl eco-bench
	signoff run signoff/bpmd_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/ci/function/bpmd_top_eco

# Judge constraints and taps before routing
early: early-part early-top

early-part: part-place signoff-bench
	signoff run signoff/bpmd_part.toml -j $(SIGNOFF_JOBS) --early $(PART_RESULTS)/3_place.odb --out build/ci/early/bpmd_part

early-top: top-synth signoff-bench
	signoff run signoff/bpmd_top.toml -j $(SIGNOFF_JOBS) -D part_views=$(PART_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/early/bpmd_top

# Hold the placed partition to the floorplan and scan targets
floorplan-check: part-place
	openroad -no_init -exit -db $(PART_RESULTS)/3_place.odb scripts/check_floorplan.tcl

ci: model-test check-reset-rtl function bench-top-eco-rest bench-w16 part-place floorplan-check early
	@echo "ci: 11 passed, 0 failed"

# Synthesize the partition at each twiddle width
# The cell counts of this trial chose TWIDDLE_BITS (runs/twiddle-bits.rst).
TWIDDLE_TRIAL := 12 13 14 15 16

twiddle-trial: $(foreach w,$(TWIDDLE_TRIAL),build/twiddle/w$(w).count)
	@cat $^

build/twiddle/w%.count: $(PART_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=build/twiddle/w$* \
	  NUM_CORES=1 CORNER=WC DONT_USE_CELLS="$(PART_DONT_USE)" VERILOG_TOP_PARAMS="TWIDDLE_BITS $*" \
	  do-yosys-canonicalize do-yosys > build/twiddle/w$*.log 2>&1
	@awk '/=== design hierarchy ===/ {found = 1} found && $$3 == "bpmd_part" {print "TWIDDLE_BITS=$* cells=" $$1; exit}' \
	  build/twiddle/w$*/reports/asap7/bpmd_part/base/synth_stat.txt > $@
	@test -s $@ || { echo "twiddle-trial: no cell count for W=$*"; exit 1; }

# Rebuild every level to GDS, sign each off, then run the own checks
# scripts/signoff_steps runs the phases one after another, the groups of a phase (split by ';') side by side and the
# steps of a group one after another. Every step runs even after a miss, so that one run shows all of them; the target
# fails if any step failed. A phase starts once every stage that its steps read is built, so that no two makes build
# or key one stage at once: the top and the ECO partition are built side by side, the shipped top is streamed once
# both are done, and the sign-offs and own checks that read them follow.
SIGNOFF_LOG_DIR ?= build/signoff_steps
SIGNOFF_PHASES := \
  "signoff-part" \
  "top-build ; signoff-eco check-eco ; check-part-floorplan check-reset-rtl check-reset-part check-scan-part" \
  "top-eco-final" \
  "signoff-top-run ; signoff-top-eco-run ; check-reset-top ; check-top-eco-reset ; check-scan-top check-top-floorplan \
    check-top-eco-scan check-top-eco-floorplan bench-top-eco-rest bench-w16" \
  "check-ir check-top-eco-ir top-clock-figures ; check-flat-timing ; check-eco-flat-timing ; check-top-eco-flat-timing"

signoff:
	MAKE="$(MAKE)" scripts/signoff_steps $(SIGNOFF_LOG_DIR) $(SIGNOFF_PHASES)

signoff-part: part-final part-views signoff-bench
	signoff run signoff/bpmd_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/bpmd_part

# The top, built on the routed partition's views in a make of its own, then signed off
signoff-top: top-build
	$(MAKE) --no-print-directory signoff-top-run

top-build: part-views
	$(MAKE) --no-print-directory PART_VIEWS=build/views top-final

signoff-top-run: signoff-bench
	signoff run signoff/bpmd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/bpmd_top

.PHONY: signoff-part signoff-top top-build signoff-top-run

# Draw the routed ECO partition with the partition's own picture script, under names of its own in runs/
eco-image: $(ECO_STAMPS)/final-$(ECO_FINAL_KEY)
	@mkdir -p $(ECO_WORK)/image
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) run RUN_SCRIPT=flow/bpmd_part/image.tcl IMAGE_STAGE=6_final \
	  IMAGE_DIR=$(ECO_WORK)/image RUN_LOG_NAME_STEM=image OPENROAD_CMD="openroad -gui -exit -no_init -threads 4"
	for picture in $(ECO_WORK)/image/bpmd_part_6_final*.png; do \
	  cp $$picture runs/$$(basename $$picture | sed 's/^bpmd_part_/bpmd_part_eco_/'); done

.PHONY: eco-image

# Shrink the routed partition's picture for the README
runs/bpmd_part_routed_small.png: runs/bpmd_part_6_final_routing.png
	convert $< -resize 400x -colors 64 $@
