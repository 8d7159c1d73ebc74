# Micro-bump feed points for sign-off

# Run from the project root on a database with the power grid, for example
#   openroad -no_init -exit -threads 1 -db build/flow/bpmd_top/results/asap7/bpmd_top/base/2_floorplan.odb \
#     flow/bpmd_top/bump_sources.tcl
# and paste its lines into the [power] table of signoff/bpmd_top.toml.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set die_top [expr {[$die yMax] / double($dbu)}]
set pitch 40.0
set pad 16.0

# Collect the centre lines of each rail's M9 straps
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $net_name"
  }

  # Put a bump row every 40 um, centred on the die, and a point on every strap under each 16 um pad
  # The straps come in threes, 6 um apart, one group under each column of pads.
  set points {}
  set first_row [expr {$die_middle_y - $pitch * floor(($die_middle_y - $pad / 2) / $pitch)}]
  for {set y $first_row} {$y + $pad / 2 <= $die_top} {set y [expr {$y + $pitch}]} {
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x bottom top
      if {$y >= $bottom && $y <= $top} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
