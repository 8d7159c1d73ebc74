# Flat timing across both levels

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the run's settings
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set dry_run [setting FLAT_DRY_RUN 0]
set root [file normalize [file join [file dirname [info script]] ..]]
set out [setting FLAT_OUT [file join $root build checks flat_timing]]
set top_dir [setting FLAT_TOP_DIR [file join $root build signoff bpmd_top]]
set part_dir [setting FLAT_PART_DIR [file join $root build signoff bpmd_part]]
set top_netlist [setting FLAT_TOP_NETLIST [file join $top_dir layout final.v]]
set part_netlist [setting FLAT_PART_NETLIST [file join $part_dir layout final.v]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
if {$mode ni {func shift}} {
  fail "FLAT_MODE is '$mode', not func or shift"
}
if {$corner ni {SS FF}} {
  fail "FLAT_CORNER is '$corner', not SS or FF"
}
# Setup and hold at SS, hold at FF: the requirements ask hold at SS and at FF
set checks [dict get {SS {setup hold} FF {hold}} $corner]
set label "$mode $corner [join $checks " and "]"
set read_parasitics [expr {!$dry_run || ([setting FLAT_TOP_SPEF ""] ne "" && [setting FLAT_PART_SPEF ""] ne "")}]
if {$dry_run} {
  set label "$label, dry run with ideal clocks and [expr {$read_parasitics ? "the SPEF given" : "no parasitics"}]"
}
puts "flat_timing: $label"
puts "flat_timing: top $top_netlist"
puts "flat_timing: partition $part_netlist"

# Check the inputs
set sdc [file join $root constraints bpmd_top.$mode.sdc]
foreach path [list $top_netlist $part_netlist $sdc] {
  if {![file readable $path]} {
    fail "$path not found"
  }
}
set parasitics {}
if {$read_parasitics} {
  lappend parasitics "" [setting FLAT_TOP_SPEF [file join $top_dir parasitics $corner.spef]]
  foreach index {0 1 2 3 4 5 6 7} {
    lappend parasitics u_part$index [setting FLAT_PART_SPEF [file join $part_dir parasitics $corner.spef]]
  }
  foreach {path spef} $parasitics {
    if {![file readable $spef]} {
      fail "$spef not found"
    }
  }
}
file mkdir $out

# Read the corner's cell and SRAM libraries
# Both SRAMs have one typical view, which the SDCs derate for every corner.
set library_dir [file join $flow_home platforms asap7 lib NLDM]
set libraries {}
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    lappend libraries [file join $library_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
  }
}
lappend libraries [file join $library_dir fakeram_256x64.lib] [file join $library_dir fakeram7_256x32.lib]
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} {
    fail "$library not found"
  }
  read_liberty $library
}

# Link the top with the partition's netlist in place of its view
read_verilog $part_netlist
read_verilog $top_netlist
if {![link_design bpmd_top]} {
  fail "bpmd_top does not link"
}
foreach index {0 1 2 3 4 5 6 7} {
  set instance [get_cells -quiet u_part$index]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    fail "u_part$index is not linked to the partition netlist"
  }
}
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics and each partition's under its instance
# The network keeps / as its divider, so the flat names in each layout's SPEF, which hold slashes, are found under
# either divider that the SPEF declares.
foreach {path spef} $parasitics {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Constrain the mode
# The top's SDC holds the port budgets. They count from the register nearest the mean clock arrival of the top's own
# registers, as the top's sign-off measures it with the partitions as blocks. Linked flat, the partitions' internal
# registers would join that mean: on 665a297 it came 40 ps earlier at FF, and the FFT input registers missed hold by
# up to 14 ps against budgets that the top's sign-off met. The SDC is therefore read with the partitions' registers
# left out of the mean, by a filter put in after it sources sdc.tcl. The paths between the levels, which only this run
# times, do not depend on it. The partition's SRAM derate comes from the partition's own SDC, which a flat run does
# not read, so it is set here alike.
dict for {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built [expr {!$dry_run}]
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set helper "source /opt/signoff/sdc.tcl"
if {[string first $helper $sdc_text] < 0} {
  fail "$sdc does not source /opt/signoff/sdc.tcl, after which the partitions' registers are left out of the mean"
}
set top_only {
  rename ::clock_arrival::latencies ::clock_arrival::latencies_linked
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [::clock_arrival::latencies_linked $skip]
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        if {[string match u_part*/* [sta::get_full_name $pin]]} {
          dict unset found $clock $pin
        }
      }
    }
    return $found
  }
}
if {[catch {uplevel #0 [string map [list $helper "$helper\n$top_only"] $sdc_text]} message]} {
  fail "$sdc: $message"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  puts "flat_timing: port budgets of [string range $key 0 [expr {$comma - 1}]] count from [string range $key [expr {$comma + 1}] end]"
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
if {!$dry_run} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Check the annotation
# A dry run's estimated parasitics may leave nets out, so there the count is only reported.
if {$read_parasitics} {
  set annotation [file join $out ${mode}_$corner.annotation.rpt]
  report_parasitic_annotation -report_unannotated > $annotation
  set channel [open $annotation]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    fail "no annotation count in $annotation"
  }

  # Count the drivers whose nets have loads, leaving out dangling outputs such as the tree's dummy loads
  set unannotated 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {[string match Found* $name]} break
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
    set members [[$pin net] pin_iterator]
    while {[$members has_next]} {
      if {[[$members next] is_load]} {
        incr unannotated
        break
      }
    }
    $members finish
  }
  if {$unannotated > 0 && !$dry_run} {
    fail "$unannotated loaded drivers have no parasitics (list in $annotation)"
  }
  puts "flat_timing: $unannotated of $listed unannotated drivers have loads"
}

# Report the worst paths of each check and print its worst endpoint of each path group
# A check passes only with a constrained path, no negative worst slack and no violating endpoint.
set failures {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set report [file join $out ${mode}_${corner}_$check.rpt]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $report
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay $side -group_path_count 1 -format end -digits 1
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "$mode $corner $check: no constrained path (worst slack $slack)"
  }
  set tns [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  puts [format "flat_timing: %s %s worst slack %.1f ps, total %.1f ps, %d violating endpoints (paths in %s)" \
    $corner $check $slack $tns $violations $report]
  if {$slack < 0 || $violations > 0} {
    lappend failures [format "%s %s %s worst slack %.1f ps on %d endpoints" $mode $corner $check $slack $violations]
  }
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "flat_timing: passed, $label"
