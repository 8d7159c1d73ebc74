# Timing report of the ECO against the frozen partition, one layout a session
#
# A report, not a check: it has no limit and passes nothing. It stops with FAIL on an input that it cannot read or on a
# figure that it cannot take, so that a report with a gap is never written. It reads sign-off's netlist and SS
# parasitics of one level (ECO_REPORT_DIR, a 'signoff run' output folder) with the partition's functional SDC at SS,
# and writes ECO_REPORT_OUT with
#   - the clock arrival at the register clock pins (count, mean, earliest, latest),
#   - the wire capacitance of the clock network's nets, summed,
#   - the worst setup slack into the sums of each transmit's accumulators,
#   - the worst setup slack from the slot register rotated_slot and, on the ECO layout, from the ECO's control
#     registers, the beat-sign register and the CODE_ROW registers, named by the comments of the ECO's netlist change
#     (ECO_REPORT_CHANGE, written by eco/flow/derive.py).

proc fail {message} {
  puts "FAIL eco_timing_report: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set level_dir [setting ECO_REPORT_DIR]
set out_path [setting ECO_REPORT_OUT]
set change [setting ECO_REPORT_CHANGE none]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set netlist [file join $level_dir layout final.v]
set spef [file join $level_dir parasitics SS.spef]
set sdc [file join $root constraints bpmd_part.func.sdc]
foreach path [list $netlist $spef $sdc] {
  if {![file readable $path]} {
    fail "$path not found"
  }
}
if {$change ne "none" && ![file readable $change]} {
  fail "$change not found"
}

# Read the slow corner's libraries alone
set library_dir [file join $flow_home platforms asap7 lib NLDM]
suppress_msg 1212
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    set library [file join $library_dir asap7sc7p5t_${group}_${vt}_SS_nldm_$release]
    if {![file readable $library]} {
      fail "$library not found"
    }
    read_liberty $library
  }
}
read_liberty [file join $library_dir fakeram_256x64.lib]
read_verilog $netlist
if {![link_design bpmd_part]} {
  fail "$netlist does not link as bpmd_part"
}
read_spef $spef

# Constrain as sign-off does at SS, with the built tree
dict for {name value} {SIGNOFF_MODE func SIGNOFF_CORNER SS SIGNOFF_ROLE slow} {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# Read the parasitics again: after the SDC's set_load, report_net gives the port nets (clk among them) no wire
# capacitance until they are read once more
read_spef $spef

set lines [list "eco_timing_report: $level_dir, SS, func"]

# Clock arrival at the register clock pins
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  # Flip-flops alone: not the SRAMs, clock gates or clock buffers
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals $arrival
}
if {![llength $arrivals]} {
  fail "no register clock pin"
}
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set sorted [lsort -real $arrivals]
lappend lines [format "clock arrival: %d register clock pins, mean %.1f ps, earliest %.1f ps, latest %.1f ps" \
  [llength $arrivals] [expr {$sum / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]]

# Wire capacitance of the clock network: every net driven by a pin on the clock network, and the clock ports' nets
set clock_nets {}
foreach net [get_nets -quiet {clk reg_clk}] {
  lappend clock_nets [get_full_name $net]
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      lappend clock_nets [get_full_name $net]
    }
  }
}
set clock_nets [lsort -unique $clock_nets]
set wire 0.0
foreach net $clock_nets {
  # The body runs in the command's own scope, so the net's name goes in as a word
  with_output_to_variable text [list report_net -digits 6 $net]
  # One figure, or a range whose high end is taken
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    fail "no wire capacitance for net $net"
  }
  set wire [expr {$wire + ($high eq "" ? $low : $high)}]
}
lappend lines [format "clock nets: %d, wire capacitance %.1f fF" [llength $clock_nets] $wire]

# Worst setup slack into each transmit's sums
# sum is [channel 1:0][transmit 3:0][I, Q][bit 18:0], flattened, so transmit t holds the bits with (index % 152) / 38 = t.
foreach transmit {0 1 2 3} {
  set worst($transmit) {}
}
foreach cell [get_cells -hierarchical {u_accumulator/sum[*]*}] {
  if {![regexp {sum\[(\d+)\]} [get_full_name $cell] -> index]} continue
  set transmit [expr {($index % 152) / 38}]
  set slack [get_property [get_pins [get_full_name $cell]/D] slack_max]
  if {![string is double -strict $slack]} {
    fail "no setup slack at [get_full_name $cell]/D"
  }
  if {$worst($transmit) eq "" || $slack < $worst($transmit)} {
    set worst($transmit) $slack
  }
}
foreach transmit {0 1 2 3} {
  if {$worst($transmit) eq ""} {
    fail "no sum register of transmit $transmit"
  }
  lappend lines [format "transmit %d sums: worst setup %.1f ps" $transmit $worst($transmit)]
}

# Worst setup from named registers
proc worst_from {label clock_pins} {
  if {![llength $clock_pins]} {
    fail "$label: no register"
  }
  set ends [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    fail "$label: no timed path"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  return [format "%s (%d registers): worst setup %.1f ps, to %s" $label [llength $clock_pins] $slack $endpoint]
}
lappend lines [worst_from rotated_slot [get_pins -hierarchical {u_rotator.rotated_slot*/CLK}]]
if {$change ne "none"} {
  set channel [open $change]
  set text [read $channel]
  close $channel
  foreach group {controls beat_sign code_row} {
    set pins($group) {}
  }
  foreach line [split $text "\n"] {
    if {![regexp {^# (spare_\d+): (\S+)} $line -> spare role]} continue
    switch -glob -- $role {
      u_accumulator/row_subtract - u_accumulator/row_slot* { set group controls }
      u_accumulator/beat_sign { set group beat_sign }
      u_link/code_row { set group code_row }
      default { fail "unknown role '$role' of $spare in $change" }
    }
    lappend pins($group) [get_pins $spare/CLK]
  }
  foreach group {controls beat_sign code_row} {
    lappend lines [worst_from $group $pins($group)]
  }
}

set channel [open $out_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "eco_timing_report: wrote $out_path"
