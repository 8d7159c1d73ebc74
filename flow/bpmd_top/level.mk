# bpmd_top flow targets

TOP_FLOW_DIR := flow/bpmd_top
TOP_WORK ?= build/flow/bpmd_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/bpmd_top/base
ABSTRACT_DIR := build/abstract
PART_VIEWS ?= $(ABSTRACT_DIR)
PART_RESULTS := build/flow/bpmd_part/results/asap7/bpmd_part/base
PART_GDS ?= build/flow/bpmd_part/results/asap7/bpmd_part/base/6_final.gds

# The top's clock distribution, 'trunk' or 'release-1.1' (config.mk)
TOP_CLOCK_TREE ?= release-1.1
TOP_TREE_SCRIPTS_trunk = trunk_prepare.tcl trunk_finish.tcl
TOP_TREE_SCRIPTS_release-1.1 = cts_prepare.tcl cts_finish.tcl

# Run ORFS on the top
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is left out because it has
# no scan twin. The thread count is pinned, since the router repeats its results only at a fixed count; on four
# threads the route stage of the 665a297 top, with its repair, took 70 minutes.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
	WORK_HOME=$(TOP_WORK) \
	ABSTRACT_DIR=$(PART_VIEWS) \
	PART_GDS=$(PART_GDS) \
	NUM_CORES=8 \
	TOP_CLOCK_TREE=$(TOP_CLOCK_TREE) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# Key each stage on a hash of its inputs
# A key file changes only when an input's content does, so a stage reruns after a real change and not after a touch.
# A second argument is a setting that the key holds as well.
define top_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(if $(2),echo '$(2)';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Stage inputs
TOP_VIEWS = $(PART_VIEWS)/bpmd_part.lef $(PART_VIEWS)/bpmd_part_slow.lib $(PART_VIEWS)/bpmd_part_fast.lib \
	$(PART_VIEWS)/bpmd_part_slow_output_early.tsv $(PART_VIEWS)/bpmd_part_fast_output_early.tsv
# Synthesis hashes every RTL file, a superset of the top's own list in config.mk.
TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) constraints/bpmd_top.func.sdc $(TOP_FLOW_DIR)/config.mk \
	$(TOP_FLOW_DIR)/level.mk $(TOP_FLOW_DIR)/synth_canonicalize.tcl $(PART_VIEWS)/bpmd_part_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_WORK)/synth.key $(TOP_VIEWS) $(addprefix $(TOP_FLOW_DIR)/, \
	floorplan.tcl pins.tcl pin_order.txt macros.tcl regions.tcl pdn.tcl) flow/bpmd_part/scan_flops.tcl
TOP_PLACE_INPUTS = $(TOP_WORK)/floorplan.key $(TOP_FLOW_DIR)/place.tcl $(TOP_FLOW_DIR)/scan_chains.tcl
TOP_CTS_INPUTS = $(TOP_WORK)/place.key $(addprefix $(TOP_FLOW_DIR)/, \
	$(TOP_TREE_SCRIPTS_$(TOP_CLOCK_TREE)) clock_tree.tcl clock_report.tcl part_hold_margin.tcl)
TOP_GRT_INPUTS = $(TOP_WORK)/cts.key $(TOP_FLOW_DIR)/grt_repair.tcl
TOP_ROUTE_INPUTS = $(TOP_WORK)/grt.key $(TOP_FLOW_DIR)/route_repair.tcl
TOP_FINAL_INPUTS = $(TOP_WORK)/route.key $(TOP_FLOW_DIR)/layer_rc.tcl $(TOP_FLOW_DIR)/final_timing.tcl $(PART_GDS)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-image top-route-image part-abstract \
	bpmd-top-force

# Synthesis
# The key holds the twiddle width, and the netlist must instantiate the hardened partition by its name.
$(TOP_WORK)/synth.key: bpmd-top-force $(TOP_VIEWS)
	$(call top_key,$(TOP_SYNTH_INPUTS) scripts/check_part_instances scripts/module_stub,TWIDDLE_BITS=$(TWIDDLE_BITS))

$(TOP_RESULTS)/1_synth.odb: $(TOP_WORK)/synth.key
	scripts/module_stub rtl/bpmd_part.sv bpmd_part $(TOP_WORK)/bpmd_part_stub.sv
	$(TOP_ORFS) TOP_CANONICALIZE=1 do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	scripts/check_part_instances $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) do-1_synth

top-synth: $(TOP_RESULTS)/1_synth.odb

# Floorplan, pins, macros and power grid
$(TOP_WORK)/floorplan.key: bpmd-top-force $(TOP_WORK)/synth.key
	$(call top_key,$(TOP_FLOORPLAN_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan.key $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement
$(TOP_WORK)/place.key: bpmd-top-force $(TOP_WORK)/floorplan.key
	$(call top_key,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_WORK)/place.key $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

top-place: $(TOP_RESULTS)/3_place.odb

# Clock tree and timing repair against the built tree
$(TOP_WORK)/cts.key: bpmd-top-force $(TOP_WORK)/place.key
	@test -n "$(TOP_TREE_SCRIPTS_$(TOP_CLOCK_TREE))" || { echo "FAIL top-cts: TOP_CLOCK_TREE is '$(TOP_CLOCK_TREE)'"; exit 1; }
	$(call top_key,$(TOP_CTS_INPUTS),tree $(TOP_CLOCK_TREE))

$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/cts.key $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# Global route
$(TOP_WORK)/grt.key: bpmd-top-force $(TOP_WORK)/cts.key
	$(call top_key,$(TOP_GRT_INPUTS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_WORK)/grt.key $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route and fill
$(TOP_WORK)/route.key: bpmd-top-force $(TOP_WORK)/grt.key
	$(call top_key,$(TOP_ROUTE_INPUTS))

$(TOP_RESULTS)/5_route.odb: $(TOP_WORK)/route.key $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

# Final report and GDS
$(TOP_WORK)/final.key: bpmd-top-force $(TOP_WORK)/route.key
	$(call top_key,$(TOP_FINAL_INPUTS))

$(TOP_RESULTS)/6_final.gds: $(TOP_WORK)/final.key $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish do-gds

top-final: $(TOP_RESULTS)/6_final.gds

# Partition views
# Take the partition's latest database, placed or only floorplanned. Views from either are estimates until the
# partition is routed.
PART_DB = $(firstword $(wildcard $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/2_floorplan.odb))
PART_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
part_libs = $(foreach vt,LVT RVT SLVT,$(PART_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PART_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(PART_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PART_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(PART_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(PART_LIB_DIR)/fakeram_256x64.lib
PART_LIBS_slow = $(call part_libs,SS)
PART_LIBS_fast = $(call part_libs,FF)
PART_LIBS_typical = $(call part_libs,TT)

$(ABSTRACT_DIR)/abstract.key: bpmd-top-force
	@test -n "$(PART_DB)" || { echo "part-abstract: no partition database under $(PART_RESULTS)"; exit 1; }
	$(call top_key,$(PART_DB) constraints/bpmd_part.func.sdc $(TOP_FLOW_DIR)/abstract.tcl flow/bpmd_part/output_early.tcl)

# Write one corner's views in a session of its own, so that the fast view keeps its own clock-to-output
define part_view
	ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(ABSTRACT_DIR) PART_DB=$(PART_DB) \
	PART_SDC=constraints/bpmd_part.func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	ABSTRACT_LIBS="$(PART_LIBS_$(1))" \
	openroad -exit -no_init -threads 4 $(TOP_FLOW_DIR)/abstract.tcl > $(ABSTRACT_DIR)/abstract_$(1).log 2>&1 \
		|| { tail -20 $(ABSTRACT_DIR)/abstract_$(1).log; exit 1; }
endef

$(ABSTRACT_DIR)/bpmd_part.lef $(ABSTRACT_DIR)/bpmd_part_slow.lib $(ABSTRACT_DIR)/bpmd_part_typical.lib \
		$(ABSTRACT_DIR)/bpmd_part_fast.lib $(ABSTRACT_DIR)/bpmd_part_slow_output_early.tsv \
		$(ABSTRACT_DIR)/bpmd_part_fast_output_early.tsv &: $(ABSTRACT_DIR)/abstract.key
	@echo "Writing partition views from $(PART_DB)"
	$(call part_view,slow)
	$(call part_view,typical)
	$(call part_view,fast)

part-abstract: $(ABSTRACT_DIR)/bpmd_part.lef

# Placement and routed pictures
top-image: $(TOP_RESULTS)/3_place.odb
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/image.tcl IMAGE_STAGE=3_place IMAGE_DIR=runs

top-route-image: $(TOP_RESULTS)/6_final.gds
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/image.tcl IMAGE_STAGE=6_final IMAGE_DIR=runs

# Stage-by-stage clock paths to the partition clock pins
# CLOCK_PATH_STAGE names the database (4_cts with placement estimates, 6_final with the sign-off's SS extraction).
# The log is $(TOP_WORK)/logs/asap7/bpmd_top/base/clock_path_STAGE.log.
CLOCK_PATH_STAGE ?= 6_final
CLOCK_PATH_SPEF ?= $(if $(filter 6_final,$(CLOCK_PATH_STAGE)),build/signoff/bpmd_top/parasitics/SS.spef)
top-clock-path:
	@test -z "$(CLOCK_PATH_SPEF)" || test -s $(CLOCK_PATH_SPEF) || { echo "FAIL top-clock-path: no $(CLOCK_PATH_SPEF)"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/clock_path.tcl CLOCK_PATH_STAGE=$(CLOCK_PATH_STAGE) \
	  CLOCK_PATH_SPEF=$(if $(CLOCK_PATH_SPEF),$(abspath $(CLOCK_PATH_SPEF))) RUN_LOG_NAME_STEM=clock_path_$(CLOCK_PATH_STAGE) \
	  > /dev/null

# The top's clock figures after sign-off: the clock paths to the partition pins, the hold cells by class and the
# shipped top's own power by class, in build/checks/top_clock
TOP_CLOCK_DIR = build/checks/top_clock
top-clock-figures:
	@mkdir -p $(TOP_CLOCK_DIR)
	$(MAKE) --no-print-directory PART_VIEWS=build/views top-clock-path CLOCK_PATH_STAGE=6_final
	grep -E "^clock path|^  |^  arrival" $(TOP_WORK)/logs/asap7/bpmd_top/base/clock_path_6_final.log \
	  > $(TOP_CLOCK_DIR)/clock_path.txt
	grep "arrival at" $(TOP_CLOCK_DIR)/clock_path.txt
	HOLD_CELLS_DB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit scripts/hold_cells.tcl \
	  > $(TOP_CLOCK_DIR)/hold_cells.log 2>&1 || { tail -3 $(TOP_CLOCK_DIR)/hold_cells.log; exit 1; }
	grep "^hold cells" $(TOP_CLOCK_DIR)/hold_cells.log
	POWER_DB=$(TOP_RESULTS)/6_final.odb POWER_REPORT=build/signoff/bpmd_top_eco openroad -no_init -exit \
	  scripts/top_power_split.tcl > $(TOP_CLOCK_DIR)/power.log 2>&1 || { tail -3 $(TOP_CLOCK_DIR)/power.log; exit 1; }
	grep "^top power" $(TOP_CLOCK_DIR)/power.log
.PHONY: top-clock-path top-clock-figures

# Clock network and hold cell power of a tree-stage database, at SS with default activity, to compare trees
CLOCK_POWER_STAGE ?= 4_cts
top-clock-power:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/clock_power.tcl CLOCK_POWER_STAGE=$(CLOCK_POWER_STAGE) \
	  RUN_LOG_NAME_STEM=clock_power_$(CLOCK_POWER_STAGE) > /dev/null
	grep "^clock power" $(TOP_WORK)/logs/asap7/bpmd_top/base/clock_power_$(CLOCK_POWER_STAGE).log
.PHONY: top-clock-power
