# Spare cells beside the accumulator

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spare region, the partial blockage laid down with the floorplan
set region ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set region [$blockage getBBox]
    set region_blockage $blockage
  }
}
if {$region eq ""} {
  error "no partial blockage marks the spare region"
}

# Report how far the region lies from the accumulator
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match u_accumulator/* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
if {!$count} {
  error "no accumulator cells found"
}
set centre_x [expr {$sum_x / $count / $dbu}]
set centre_y [expr {$sum_y / $count / $dbu}]
puts [format "Accumulator centre (%.1f, %.1f), spare region (%.1f, %.1f) to (%.1f, %.1f)" $centre_x $centre_y \
  [expr {[$region xMin] / double($dbu)}] [expr {[$region yMin] / double($dbu)}] \
  [expr {[$region xMax] / double($dbu)}] [expr {[$region yMax] / double($dbu)}]]

# Spare set, sized for a code-row select on every transmit
# AO22 with one inverted select serves as a two-input mux.
set spares {
  XOR2x1_ASAP7_75t_R 96
  NAND2x1_ASAP7_75t_R 48
  NOR2x1_ASAP7_75t_R 48
  AO22x1_ASAP7_75t_R 32
  INVx1_ASAP7_75t_R 16
  SDFHx1_ASAP7_75t_L 24
}
set total 0
dict for {cell number} $spares {
  incr total $number
}

# Spread them over the region on a grid, interleaving the kinds
set columns [expr {int(ceil(sqrt($total * double([$region getDX]) / [$region getDY])))}]
set rows [expr {int(ceil(double($total) / $columns))}]
set step_x [expr {[$region getDX] / $columns}]
set step_y [expr {[$region getDY] / $rows}]
set order {}
set left $spares
while {[llength $order] < $total} {
  dict for {cell number} $left {
    if {$number > 0} {
      lappend order $cell
      dict set left $cell [expr {$number - 1}]
    }
  }
}

# Tie each group of eight spares to one tie-low cell, and clock the spare flops
# The tie nets take a name of their own, since a netlist can't give a cell and a wire the same name.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_pin L
set clock_net [[$block findBTerm clk] getNet]
set tie_nets {}
set held {}
set index 0
foreach cell $order {
  set x [expr {[$region xMin] + ($index % $columns + 0.5) * $step_x}]
  set y [expr {[$region yMin] + ($index / $columns + 0.5) * $step_y}]
  if {$index % 8 == 0} {
    set group [expr {$index / 8}]
    set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
    set tie_net [odb::dbNet_create $block spare_low_$group]
    [$tie findITerm $tie_pin] connect $tie_net
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED
    lappend held $tie
    lappend tie_nets $tie_net
  }
  set master [$db findMaster $cell]
  set spare [odb::dbInst_create $block $master spare_$index]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getSigType] eq "CLOCK"} {
      [$spare findITerm [$mterm getName]] connect $clock_net
    } else {
      [$spare findITerm [$mterm getName]] connect $tie_net
    }
  }
  $spare setLocation [expr {int($x)}] [expr {int($y)}]
  $spare setPlacementStatus PLACED
  if {![string match SDF* $cell]} {
    lappend held $spare
  }
  incr index
}

# Connect their supplies, then hold the gates and ties. The spare flops stay free, since the clock tree
# builder stops at a held flop.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach tie_net $tie_nets {
  $tie_net setDoNotTouch 1
}

# Soften the region's blockage now that global placement has spread the cells around it. The legalizer
# takes every other blockage as hard and would push the spares and taps out of the region.
$region_blockage setSoft
puts "Placed $total spare cells and [expr {($total + 7) / 8}] tie cells"
