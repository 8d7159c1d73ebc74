# bpmd_part flow settings

export DESIGN_NAME     = bpmd_part
export DESIGN_NICKNAME = bpmd_part
export PLATFORM        = asap7

# Libraries
# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Timing corners for every OpenROAD stage, with the SRAM's typical view in both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Typical libraries for the partition's typical view alone
# The platform lists the other thresholds' typical files only for the primary one, so take the slow list's names.
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(WC_NLDM_LIB_FILES)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Sources and constraints
export VERILOG_FILES = $(addprefix rtl/, \
  bpmd_part.sv \
  bpmd_part_ports.sv \
  bpmd_bank.sv \
  bpmd_sram_256x64.sv \
  bpmd_clock_gate.sv \
  bpmd_rotator.sv \
  bpmd_complex_multiplier.sv \
  bpmd_accumulator.sv \
  bpmd_sign_decode.sv \
  bpmd_link_slave.sv)
export SDC_FILE = constraints/bpmd_part.func.sdc

# Synthesis
export SYNTH_HDL_FRONTEND = slang

# The twiddle width, which the project's Makefile sets for both levels
ifeq ($(strip $(TWIDDLE_BITS)),)
  $(error TWIDDLE_BITS is not set: run the flow through the project's Makefile, which sets it for both levels)
endif
export VERILOG_TOP_PARAMS = TWIDDLE_BITS $(TWIDDLE_BITS)

# Keep the units as modules but flatten the small wrappers and sign decodes, so that constant controls
# reach the accumulators
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100

# Map adders without the kit's full-adder cells and build the multipliers with Booth recoding. Without
# Booth recoding the first RTL's 16 x 16 products missed the clock by 18 ps before placement.
export SYNTH_ARGS     = -noabc -booth
export ADDER_MAP_FILE =

# Floorplan
# The outline puts the routed cells at 53% of the core left beside the SRAMs and their halos (see the plan's
# floorplan section): the band between the SRAM rows is 32.1 um deep. The rows east of the SRAMs are kept
# 14 um wide, since shorter rows beside a macro get no taps.
export DIE_AREA            = 0 0 104.058 117.18
export CORE_AREA           = 0.54 0.54 103.518 116.64
export FOOTPRINT_TCL       = flow/bpmd_part/pins.tcl
export MACRO_PLACEMENT_TCL = flow/bpmd_part/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = flow/bpmd_part/tapcell.tcl
export PDN_TCL             = flow/bpmd_part/pdn.tcl
export POST_FLOORPLAN_TCL  = flow/bpmd_part/scan_flops.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = flow/bpmd_part/spares.tcl
export PRE_DETAIL_PLACE_TCL  = flow/bpmd_part/repair.tcl
export POST_DETAIL_PLACE_TCL = flow/bpmd_part/scan_chains.tcl

# Repair margins
# Routing cost the first routed run 10 ps of setup slack after global route and pushed two nets 2% past
# the slew limit, so repair aims that far inside both. Hold keeps 10 ps for the parasitics of routing. The
# registers that capture input ports get 10 ps more in cts_finish.tcl, for the 4 to 6 ps that a port path
# loses when the partition is timed flat inside the top.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10
export SLEW_MARGIN        = 15
export CAP_MARGIN         = 15

# Clock tree
# The SRAM clock pins come off the tree while it is built and get their own earlier branch after it. Timing
# repair then runs in POST_CTS_TCL against port budgets measured from the built tree. SDC_FILE is unset in
# that stage, so PART_SDC names the constraints there.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = flow/bpmd_part/cts_prepare.tcl
export POST_CTS_TCL           = flow/bpmd_part/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PART_SDC               = constraints/bpmd_part.func.sdc

# Final report
export PRE_FINAL_REPORT_TCL  = flow/bpmd_part/setup_swap.tcl
export POST_FINAL_REPORT_TCL = flow/bpmd_part/final_timing.tcl
