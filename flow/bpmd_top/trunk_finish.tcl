# Partition leaves, balance and timing repair after the trees, for the two-trunk distribution of trunk_prepare.tcl
#
# The same steps as cts_finish.tcl (split wide leaves, leaf buffers beside the partition clock pins, the table SRAM on
# a band leaf, padding to one arrival at SS, repair against the built tree), with four differences:
# - the partition branches come from trunk_prepare.tcl, so only the leaves are added here;
# - balancing reads global-route estimates, which time each wire on its own layer, rather than placement estimates
#   that take every clock wire for one layer;
# - the delay that every top register needs is put once at the foot of the register trunk, and only what differs
#   between branches goes below it;
# - each round pads with the slowest pad measured so far, and 30 ps before any is measured. On release 1.1 the first
#   round assumed 20 ps, a pad took 26.1, and the 22 pads put on the band carried its registers 96 ps past the latest
#   partition; every other branch then followed (716 ps to 812 ps at SS, the drift of runs/clock-tree-top.rst).

source [file join [file dirname [info script]] clock_tree.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split every clock leaf whose registers and driver lie more than 30 um apart into groups of at most 20 x 20 um, each
# driven by a copy of the leaf buffer at its centre
# The tree builder sizes leaves by capacitance and ignores the wire's resistance: below the mid-spine write gates,
# whose registers spread from the band to their pair, one leaf buffer stood 55 to 68 um from its seven registers, and
# the farthest saw 93 to 105 ps of clock slew at TT against the 60 ps limit, with and without limits on its sink
# clusters. A buffer behind the leaf put its registers one stage (about 30 ps at SS) after their neighbours, and on
# 643c414 six band port registers ended 56 ps from the mean against the 46.9 ps port skew limit. The leaf buffer
# itself therefore moves to its first group, and each other group gets a copy of it from the same input net, so
# every register keeps the leaf's stage count.
proc split_groups {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($width <= $limit && $height <= $limit)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]]
}
set span_limit [expr {30 * $dbu}]
set group_limit [expr {20 * $dbu}]
set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set box [$iterm getBBox]
    lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
  }
  if {![llength $sinks]} continue
  set driver_box [$driver getBBox]
  set xs [concat [lmap sink $sinks {lindex $sink 1}] [$driver_box xCenter]]
  set ys [concat [lmap sink $sinks {lindex $sink 2}] [$driver_box yCenter]]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span_limit &&
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span_limit} continue
  incr split_leaves
  set leaf [$driver getInst]
  set leaf_input [[$leaf findITerm A] getNet]
  set first 1
  foreach group [split_groups $sinks $group_limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$first} {
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      set first 0
      continue
    }
    set name clock_split_[incr split_buffers]
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $output
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "Split $split_leaves clock leaves wider than 30 um, driver included, with $split_buffers copies of their buffers"

# Give the x of the first VDD strap on M5 past a partition's halo, from a pin at x toward the spine (side 1 is east)
# Each leaf buffer draws some 160 uW through the stacked vias under it, which from 1.6 um beside the strap read
# 17 mV of drop. Centred under the strap pair, it draws from both rails' straps at once.
proc strap_toward {x side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The partitions' row halo is MACRO_ROWS_HALO_X of config.mk, 1 um, which this stage's environment no longer holds
  set halo [expr {round(1.0 * $dbu)}]
  set best ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set distance [expr {($centre - $x) * $side}]
      if {$distance < $halo} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $centre
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no M5 VDD strap past the halo from x [expr {$x / double($dbu)}] um"
  }
  return $best
}

# Put a leaf buffer beside each partition clock pin, under the nearest supply strap, on its pair's branch
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_L]
set partition_pins {0 {} 1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bpmd_part"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  dict lappend partition_pins [expr {$index / 2}] [$inst findITerm clk]
}
dict for {pair iterms} $partition_pins {
  if {[llength $iterms] != 2} {
    error "pair $pair has [llength $iterms] partition clock pins"
  }
  set branch_net [$block findNet clock_partition_${pair}_out]
  if {$branch_net eq "NULL"} {
    error "no branch net clock_partition_${pair}_out from trunk_prepare.tcl"
  }
  foreach iterm $iterms {
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]
    set partition [[$iterm getInst] getName]
    set leaf [odb::dbInst_create $block $leaf_master clock_${partition}]
    set leaf_net [odb::dbNet_create $block clock_${partition}_out]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    set spine_side [expr {[[$iterm getInst] getOrient] eq "R0" ? 1 : -1}]
    $leaf setLocation [expr {[strap_toward $x $spine_side] - [[$leaf getMaster] getWidth] / 2}] $y
    $leaf setPlacementStatus PLACED
  }
}

# Give the group of the root that a clock pin hangs from: band or a pair's index, or nothing off the clk trunk
# The tree builder clones a root buffer whose sinks lie far apart, so a clone counts as a root too.
set ::root_pattern {^(clone_\d+_)?clock_(band|tap_\d)$}
proc root_group {iterm} {
  global root_pattern
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp $root_pattern [$driver getName] -> clone group]} {
      return [string map {tap_ ""} $group]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Tell whether a clock net lies behind a clock gate
proc behind_gate {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return 0
}

# Put the table SRAM's clock pin on the leaf net of the nearest ungated band register
# A leaf below a clock gate would stop the SRAM's clock whenever that gate is shut.
# Its own branch would come out well ahead of the registers around it, and every SRAM input would then need
# hold buffers.
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set sram_pin [$inst findITerm clk]
  set sram_x [[$sram_pin getBBox] xCenter]
  set sram_y [[$sram_pin getBBox] yCenter]
  set nearest ""
  set best 1e12
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    if {[root_group [$flop findITerm CLK]] ne "band"} continue
    set leaf [[$flop findITerm CLK] getNet]
    if {![string match BUF* [[[[$leaf getFirstOutput] getInst] getMaster] getName]]} continue
    if {[clock_source $leaf] ne "clk" || [behind_gate $leaf]} continue
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sram_x) + abs(([$box yMin] + [$box yMax]) / 2 - $sram_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  $sram_pin connect $nearest
  puts "Clocked [$inst getName] from [$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um away"
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Route globally and estimate from the routes, so that the trunks are timed on their own layers
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# Find where each clk register's branch can be padded: its clock gate, or else the top buffer below its root
proc balance_point {iterm} {
  global root_pattern
  set net [$iterm getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]] || [regexp $root_pattern [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
    if {[regexp $root_pattern [[[$net getFirstOutput] getInst] getName]]} {
      return $driver
    }
  }
}
set roots {}
foreach inst [$block getInsts] {
  if {[regexp $::root_pattern [$inst getName] -> clone group]} {
    dict lappend roots [string map {tap_ ""} $group] [$inst getName]
  }
}
set branch_pins {}
set branch_group {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk"} continue
  set point [[balance_point [$inst findITerm CLK]] getName]
  set group [root_group [$inst findITerm CLK]]
  if {$group eq ""} {
    error "[$inst getName] is on clk but hangs from no root of the trunk"
  }
  dict lappend branch_pins $point [string map {\\ ""} [$inst getName]]/CLK
  dict set branch_group $point $group
}

# Pad until every clk register and every partition's registers arrive together at the slow corner
# The partitions' registers sit their internal latency behind their clock pins. While every top group is early, the
# foot of the register trunk is padded by the least of their deficits; then a whole tap or the band while its latest
# branch is early, then single branches, then the partition branches. Nothing is padded past the latest arrival, so
# the branches end within one pad's delay of it.
# Pads are BUFx2, which at SS takes 23 to 28 ps into a pad's load for 0.15 fJ of internal energy a rising edge, where
# BUFx4 takes 31 to 35 ps for 0.32 fJ (LVT SS Liberty). On the release 1.1 placement the BUFx2 pads took 383 cells
# against 273 BUFx4 and drew 0.56 mW against 0.67 mW (SS, the timer's default activity).
set latency [partition_latency slow]
set pad_master BUFx2_ASAP7_75t_L
set pad_delay 30.0
set pad_count 0
puts "Partition clock latency from its view: $latency ps at SS"
for {set round 0} {$round < 12} {incr round} {
  set arrivals {}
  dict for {point pins} $branch_pins {
    dict set arrivals [dict get $branch_group $point] $point [lindex [arrival_spread $pins slow] 0]
  }
  set partitions {}
  dict for {pair iterms} $partition_pins {
    set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set partitions $pair [expr {[lindex [arrival_spread $pins slow] 0] + $latency}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $partitions]]
  dict for {group points} $arrivals {
    set latest [tcl::mathfunc::max $latest {*}[dict values $points]]
  }
  set pads {}
  set common [expr {int([tcl::mathfunc::min {*}[lmap {group points} $arrivals \
    {expr {$latest - [tcl::mathfunc::max {*}[dict values $points]]}}]] / $pad_delay)}]
  if {$common > 0} {
    dict set pads clock_registers $common
  } else {
    dict for {group points} $arrivals {
      set count [expr {int(($latest - [tcl::mathfunc::max {*}[dict values $points]]) / $pad_delay)}]
      if {$count > 0} {
        foreach root [dict get $roots $group] {
          dict set pads $root $count
        }
        continue
      }
      dict for {point arrival} $points {
        set count [expr {int(($latest - $arrival) / $pad_delay)}]
        if {$count > 0} {
          dict set pads $point $count
        }
      }
    }
    dict for {pair arrival} $partitions {
      set count [expr {int(($latest - $arrival) / $pad_delay)}]
      if {$count > 0} {
        dict set pads clock_partition_$pair $count
      }
    }
  }
  puts [format "Clock balance round %d: latest %.1f ps, pad %.1f ps, %d pads, %s, partitions %s" $round $latest \
    $pad_delay [tcl::mathop::+ 0 {*}[dict values $pads]] \
    [join [lmap {group points} $arrivals {format "%s %.1f to %.1f" $group [tcl::mathfunc::min {*}[dict values $points]] \
      [tcl::mathfunc::max {*}[dict values $points]]}] {, }] \
    [join [lmap {pair arrival} $partitions {format "%s %.1f" $pair $arrival}] {, }]]
  if {![dict size $pads]} break
  global_route -start_incremental
  set inserted {}
  dict for {point count} $pads {
    set inst [$block findInst $point]
    for {set i 0} {$i < $count} {incr i} {
      lappend inserted [insert_pad $inst [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}] \
        $pad_master clock_pad_[incr pad_count]]
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing

  # Take the slowest pad placed so far as the delay of the next
  foreach pad $inserted {
    set delay [expr {[clock_arrival $pad/Y slow] - [clock_arrival $pad/A slow]}]
    set slowest [expr {[info exists slowest] ? max($slowest, $delay) : $delay}]
  }
  set pad_delay $slowest
}
if {[dict size $pads]} {
  error "clock branches still apart after $round rounds of padding"
}
puts [format "Padded the clock branches with %d buffers, the slowest %.1f ps" $pad_count $pad_delay]

# Time the tree with the port budgets at the mean register arrival
# SDC_FILE is unset in this stage, so the flow's own variable names the constraints.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Free scan_en, so that repair sees and buffers the shift paths, but leave its own paths untimed
# It changes only between shift and capture, cycles apart, and sign-off holds it constant in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Time scan_in for hold, as shift mode does, since the functional SDC holds it low
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports {scan_in[8]}]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_figures

# Repair setup, then hold, with the tree in place
# Every path between two groups of the tree diverges near the root, so the 5% derate on either side of some 550 ps of
# insertion asks about 55 ps of hold from the shortest hops and from the FFT inputs, whose minimum delay is 0. The
# kit's hold cells (HB1xp67 to HB4xp67) give that in one or two cells where a buffer takes five. The platform bars
# every xp cell, so they are freed for this repair alone, and the buffer count may reach half the instance count.
# Repair runs on placement estimates, as release 1.1 does: on global-route estimates in this stage, repair_timing stops
# with EST-0104 (inconsistent parasitics state) as soon as it changes a net, after the incremental routes of the
# padding rounds and after a fresh global route alike. The global-route stage repairs again on its own routes.
# Clock wires are estimated as M7 here: every clock net between two buffers runs on M6 and M7, and with the M5
# estimate of trunk_prepare.tcl the pairs' registers read 40 ps (SS) to 55 ps (FF) later than the band's, where the
# global-route estimate that balanced them reads them together, so hold repair buffered skews that the routes don't
# have. The clock figures are reported on both estimates.
puts "Clock figures on placement estimates:"
set_wire_rc -clock -layer M7
estimate_parasitics -placement
report_clock_figures

# Repair setup to a margin of 25 ps
# The worst paths run from sequencer state to clock gates' enables, whose slow edges cost up to 108 ps of the gate's
# setup time against 58 ps for a sharp one. With a margin of 0 they left the tree at +9 ps on these estimates (with
# copies of the wide gates, an earlier design); release 1.1 left the tree stage at +17.5 ps and signed off at +19.3.
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper -setup
unset ::env(SETUP_SLACK_MARGIN)
source [file join [file dirname [info script]] part_hold_margin.tcl]
set_partition_hold_margins {slow fast}
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -hold -max_buffer_percent 50
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clear_partition_hold_margins
report_corner_slack cts
report_clock_figures
report_hold_buffers

# Give the clones that the resizer made up to here flat names without a divider
# Their names hold the hierarchical name of what they copy (clonenet_1_u_input_fanout/g_pair[2].u_feed/mid_write_clk
# on b2cf57c and 8d27270), so a SPEF reader looks for them inside u_input_fanout and finds nothing (STA-1650). The
# post-route repair and the final report then timed the registers behind that clock gate's clone with no clock wire:
# +24.3 ps of hold at FF where sign-off read -1.1 ps; renamed, the flow's extraction read -1.07 ps on that path. It is
# done here, before any detailed route, since the router keeps the names it has read (DRT-0297 after a rename).
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match clone* $name] && [string first / $name] >= 0} {
    $object rename [regsub -all {[^A-Za-z0-9_]+} $name _]
    incr renamed
  }
}
puts "Renamed $renamed clones"
