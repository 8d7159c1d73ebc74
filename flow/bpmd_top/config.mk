# bpmd_top flow settings

ABSTRACT_DIR ?= build/abstract
export ABSTRACT_DIR

# Design
export PLATFORM = asap7
export DESIGN_NAME = bpmd_top
export DESIGN_NICKNAME = bpmd_top
export WORK_HOME ?= build/flow/bpmd_top

# Libraries
# Flops and clock buffers come from the first threshold named. The clock gate wrapper instantiates an RVT cell.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_FAST_LIBS)

# Macros
# The table SRAM has one typical view, so both corners read it. The partition is a hardened block with one view
# for each corner, written by abstract.tcl.
TABLE_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
TOP_MACRO_SLOW_LIBS = $(TABLE_SRAM_LIB) $(ABSTRACT_DIR)/bpmd_part_slow.lib
TOP_MACRO_FAST_LIBS = $(TABLE_SRAM_LIB) $(ABSTRACT_DIR)/bpmd_part_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ABSTRACT_DIR)/bpmd_part.lef
export ADDITIONAL_LIBS = $(TOP_MACRO_SLOW_LIBS)

# Synthesis's first step (TOP_CANONICALIZE=1, from level.mk) reads the partition from its stub alone, as a black box
# that keeps the stub's parameter: a module read from the partition's Liberty view has none, and the hierarchy check
# that follows the front end stops on an instance that passes one. synth_canonicalize.tcl takes the parameter off
# the instances, and the synthesis step after it runs with the view as every other stage does.
ifeq ($(TOP_CANONICALIZE),1)
export ADDITIONAL_LIBS = $(TABLE_SRAM_LIB)
export SYNTH_BLACKBOXES = bpmd_part
endif

# Merge the routed partition into the top's GDS
PART_GDS ?= build/flow/bpmd_part/results/asap7/bpmd_part/base/6_final.gds
export ADDITIONAL_GDS = $(PART_GDS)

# Synthesis
# The partition enters as a black box through its Liberty view. The instances pass TWIDDLE_BITS, so the front end also
# reads a port-only stub of rtl/bpmd_part.sv (scripts/module_stub, written by the synthesis stage under WORK_HOME),
# which gives the parameter and the port widths (see ADDITIONAL_LIBS above for the first step).
ifeq ($(strip $(TWIDDLE_BITS)),)
  $(error TWIDDLE_BITS is not set: run the flow through the project's Makefile, which sets it for both levels)
endif
export VERILOG_TOP_PARAMS = TWIDDLE_BITS $(TWIDDLE_BITS)
export SYNTH_CANONICALIZE_TCL = flow/bpmd_top/synth_canonicalize.tcl
export VERILOG_FILES = $(WORK_HOME)/bpmd_part_stub.sv $(addprefix rtl/, \
  bpmd_top.sv \
  bpmd_reset.sv \
  bpmd_reg_port.sv \
  bpmd_reg_file.sv \
  bpmd_link_master.sv \
  bpmd_sequencer.sv \
  bpmd_phase_gen.sv \
  bpmd_input_fanout.sv \
  bpmd_spine_feed.sv \
  bpmd_output_gather.sv \
  bpmd_sync.sv \
  bpmd_clock_gate.sv \
  bpmd_sram_256x32.sv)
export SYNTH_HDL_FRONTEND = slang

# Keep each pair's spine stages whole
# Flat synthesis merges the four pairs' equal valid, reset and twiddle registers into one, which then drives the
# whole spine from the band.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100
export SDC_FILE = constraints/bpmd_top.func.sdc

# Leave adders to ABC, since the kit's full and half adder cells are slow at SS
export ADDER_MAP_FILE =

# Floorplan
# floorplan.tcl sizes the die and core from the partition outline.
export PRE_FLOORPLAN_TCL = flow/bpmd_top/floorplan.tcl
export FOOTPRINT_TCL = flow/bpmd_top/pins.tcl
export PIN_ORDER_FILE = flow/bpmd_top/pin_order.txt
export MACRO_PLACEMENT_TCL = flow/bpmd_top/macros.tcl
export POST_MACRO_PLACE_TCL = flow/bpmd_top/regions.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 3
export PDN_TCL = flow/bpmd_top/pdn.tcl

# Scan flops
# The partition's swap script serves the top too. The top keeps scan_en held at 0 in the flow.
export POST_FLOORPLAN_TCL = flow/bpmd_part/scan_flops.tcl
export SCAN_EN_HELD = 1

# Placement
# Skip the detailed placement optimizer, which moves port registers out of their regions
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = flow/bpmd_top/place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# TOP_CLOCK_TREE (level.mk) chooses the distribution. 'trunk': trunk_prepare.tcl runs a partition trunk and a register
# trunk up the spine on M7, copies wide clock gates beside their registers and hands the tree builder only the nets
# below the taps and gates; trunk_finish.tcl adds the partitions' leaf buffers, pads the register trunk and the
# branches into balance on global-route estimates, and repairs timing. 'release-1.1': release 1.1's single trunk of
# 45 um hops on M5 (cts_prepare.tcl, cts_finish.tcl). After the trees, timing is repaired against port budgets
# measured from the built tree. SDC_FILE is unset in that stage, so TOP_SDC names the constraints.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
ifeq ($(TOP_CLOCK_TREE),trunk)
export PRE_CTS_TCL = flow/bpmd_top/trunk_prepare.tcl
export POST_CTS_TCL = flow/bpmd_top/trunk_finish.tcl
else ifeq ($(TOP_CLOCK_TREE),release-1.1)
export PRE_CTS_TCL = flow/bpmd_top/cts_prepare.tcl
export POST_CTS_TCL = flow/bpmd_top/cts_finish.tcl
else
$(error TOP_CLOCK_TREE is '$(TOP_CLOCK_TREE)': give trunk or release-1.1)
endif
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = constraints/bpmd_top.func.sdc
export HOLD_SLACK_MARGIN = 5

# Global route
export POST_GLOBAL_ROUTE_TCL = flow/bpmd_top/grt_repair.tcl

# Detailed route
# route_repair.tcl repairs slew and hold on the extracted wires and routes the changed nets again. Repair aims 10% inside
# the slew and capacitance limits, since the spine's long nets lost that much between estimate and extraction.
export POST_DETAIL_ROUTE_TCL = flow/bpmd_top/route_repair.tcl
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = flow/bpmd_top/layer_rc.tcl
export POST_FINAL_REPORT_TCL = flow/bpmd_top/final_timing.tcl
