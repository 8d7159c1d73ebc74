# Repair after detailed routing, on extracted parasitics
#
# Hold and slew repair before routing work on estimated wires. On the routed top the tree's branches came 58 ps apart
# after extraction, which left hold misses at both corners, and long spine nets behind small drivers broke the slew
# limit. This step extracts the routed wires, reads them at each corner, repairs slew, capacitance and hold against
# them, and routes the changed nets again. Unchanged nets keep their wires. Up to two more rounds run, each only if
# the extraction after the round before still shows a miss: on b2cf57c one round left three pins 2 to 5% over the
# slew limit.

# Run as a session of its own with ROUTE_EXTRACT_DB set, this script only extracts that database into
# ROUTE_EXTRACT_SPEF. extract_parasitics drops the router's patches from the database it runs on, so the repair
# extracts a copy that way and keeps its own database whole for the final stage.
if {[info exists ::env(ROUTE_EXTRACT_DB)]} {
  read_db $::env(ROUTE_EXTRACT_DB)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ROUTE_EXTRACT_SPEF)
  exit
}

set ::route_repair_script [file normalize [info script]]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] part_hold_margin.tcl]
set block [ord::get_db_block]

# Time the built tree against the flow's constraints, with scan_en free as in the repairs before
# The constraints are read once the first extraction is in: their port budgets count from the register nearest the
# mean clock arrival, and read over placement estimates that register differed from sign-off's. On 643c414 the
# repair met hold at the FFT inputs by 3.2 ps, and the final report, which reads the extraction first, found -4.6 ps.
proc constrain_routed {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]

  # Time scan_in for hold, as shift mode does, since the functional SDC holds it low
  unset_case_analysis [get_ports {scan_in[*]}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports {scan_in[8]}]
}

# Extract the routed wires from a copy in a session of its own, and read them at each corner
# The copy stays beside the results as the routed database before that round's repair.
# Every net is first estimated from placement, and the extraction is read over that. The resizer estimates again
# only the nets that it changes, from the source of the last estimate: with none (EST-0027) it kept the extraction of
# nets that it had split, and on the 665a297 top the repair met hold on scan hops that lost 30 ps once routed again.
proc read_routed {round} {
  set spef $::env(RESULTS_DIR)/5_2_route_repair_$round.spef
  set copy $::env(RESULTS_DIR)/5_2_route_unrepaired_$round.odb
  write_db $copy
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec env ROUTE_EXTRACT_DB=$copy ROUTE_EXTRACT_SPEF=$spef openroad -no_init -exit -threads $threads \
    $::route_repair_script > $::env(LOG_DIR)/5_2_route_extract_$round.log 2>@1
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  if {$round == 1} {
    uplevel #0 constrain_routed
  }
  report_corner_slack route_extracted_$round
  report_check_types -max_slew -max_capacitance -violators
}

# Count the misses on the extracted wires: pins over the slew or capacitance limit, a setup miss at the slow
# corner, and corners that miss hold with the partition output margins
proc routed_misses {} {
  set_partition_hold_margins {slow fast}
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[worst_slack -max -corner slow] < 0} {
    incr misses
  }
  foreach corner {slow fast} {
    if {[worst_slack -min -corner $corner] < 0} {
      incr misses
    }
  }
  return $misses
}

# Repair slew and capacitance, then setup, then hold, with the hold cells freed as in the tree step, and route what
# changed
# Setup is repaired after the slew repair, since on 8d27270 the second round's slew repair put buffers on the path
# into a mid-spine clock gate's enable and left it 12.4 ps short at SS.
proc repair_round {round slew_margin setup_margin hold_margin} {
  set block [ord::get_db_block]

  # Note every instance's master and place, to find what the repairs change
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set ::env(SLEW_MARGIN) $slew_margin
  set ::env(CAP_MARGIN) $slew_margin
  # No gate is cloned here: a clone takes its original's hierarchical name (see cts_finish.tcl), and renaming an
  # instance after a detailed route stops the next one (DRT-0297, instance not found, on e51d72c).
  set ::env(SKIP_GATE_CLONING) 1
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper -setup
  set_partition_hold_margins {slow fast}
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing_helper -hold -max_buffer_percent 50
  set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

  detailed_placement
  check_placement -verbose

  # Take the wires off every net with a new, resized or moved instance, so that the router joins them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Route repair round $round: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route the changed nets in detail, with the flow's own settings
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_${round}_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
}

# First round: new nets are placement estimates here, so it aims 20% inside the slew and capacitance limits, 10 ps
# past setup and 10 ps past hold, of which the routing of the changed nets took back about 6 ps on b2cf57c.
# Later rounds, each only if the round before left a miss on the extracted wires, touch fewer nets: the same slew
# margin, 10 ps of setup and 5 ps of hold. The third is the last; a miss after it goes to the final report.
read_routed 1
repair_round 1 20 10 10
for {set round 2} {$round <= 3} {incr round} {
  read_routed $round
  set misses [routed_misses]
  puts "Route repair: $misses misses on the extracted wires after round [expr {$round - 1}]"
  if {$misses == 0} break
  repair_round $round 20 10 5
}

# The final stage extracts the result and reports its timing
clear_partition_hold_margins
report_hold_buffers
