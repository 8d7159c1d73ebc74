# Micro-bump feed points for sign-off

# Run from the project root on a database with the power grid, for example
#   BUMP_SOURCES=build/bump_sources.txt openroad -no_init -exit -threads 1 \
#     -db build/flow/bpmd_top/results/asap7/bpmd_top/base/2_floorplan.odb flow/bpmd_top/bump_sources.tcl
# and paste the file's lines into the [power] table of signoff/bpmd_top.common.toml.
if {![info exists ::env(BUMP_SOURCES)]} {
  error "set BUMP_SOURCES to the file for the table lines"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set pitch 40.0
set pad 16.0

# Collect the M9 straps of both rails
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no $net_name net"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list $net_name [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
set straps [lsort -real -index 1 $straps]
if {![llength $straps]} {
  error "no M9 straps on VDD or VSS"
}

# List the pad centres that lie wholly on the die
# Columns are 20 um apart and alternate between the rails, rows are 40 um apart, and both are centred on the die.
set middle_x [expr {($die_left + $die_right) / 2.0}]
set middle_y [expr {($die_bottom + $die_top) / 2.0}]
set column_pitch [expr {$pitch / 2}]
set first_column [expr {$middle_x - $column_pitch / 2}]
set first_column [expr {$first_column - $column_pitch * floor(($first_column - $die_left - $pad / 2) / $column_pitch)}]
set columns {}
for {set x $first_column} {$x + $pad / 2 <= $die_right} {set x [expr {$x + $column_pitch}]} {
  lappend columns $x
}
set first_row [expr {$middle_y - $pitch * floor(($middle_y - $die_bottom - $pad / 2) / $pitch)}]
set rows {}
for {set y $first_row} {$y + $pad / 2 <= $die_top} {set y [expr {$y + $pitch}]} {
  lappend rows $y
}

# Tile each strap under a pad with squares of the strap's width, over the pad's whole length
# Sign-off feeds a point into one square of wire around it, while a pad joins its straps along all of its 16 um.
set points [dict create VDD {} VSS {}]
set pads [dict create VDD 0 VSS 0]
foreach y $rows {
  foreach x $columns {
    set nets {}
    foreach strap $straps {
      lassign $strap net_name left right bottom top
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $x) > $pad / 2 || $bottom > $y - $pad / 2 || $top < $y + $pad / 2} continue
      set width [expr {$right - $left}]
      set count [expr {int(floor($pad / $width + 1e-6))}]
      for {set i 0} {$i < $count} {incr i} {
        set point_y [expr {$y + ($i - ($count - 1) / 2.0) * $width}]
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $point_y]
      }
      lappend nets $net_name
    }

    # Check that the pad lands on straps of one rail
    set nets [lsort -unique $nets]
    if {[llength $nets] != 1} {
      error [format "pad at (%.3f, %.3f) covers M9 straps of %d rails" $x $y [llength $nets]]
    }
    dict incr pads $nets
  }
}

# Write the table lines, five points a line
set output [open $::env(BUMP_SOURCES) w]
foreach net_name {VDD VSS} {
  set net_points [dict get $points $net_name]
  puts "bump_sources: $net_name [dict get $pads $net_name] pads, [llength $net_points] points"
  puts $output "sources.$net_name = \["
  for {set i 0} {$i < [llength $net_points]} {incr i 5} {
    puts $output "  [join [lrange $net_points $i [expr {$i + 4}]] {, }],"
  }
  puts $output "\]"
}
close $output
puts "bump_sources: wrote $::env(BUMP_SOURCES)"
