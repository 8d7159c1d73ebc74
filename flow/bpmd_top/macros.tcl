# Partition and table SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Find the partitions in index order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bpmd_part"} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      error "macros: no partition index in [$inst getName]"
    }
    lappend partitions [list $index $inst]
  }
}
if {[llength $partitions] != 8} {
  error "macros: found [llength $partitions] partitions, expected 8"
}
set partitions [lsort -integer -index 0 $partitions]

# Size the columns and the spine from the partition outline
set master [[lindex $partitions 0 1] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]
set band_height 50.0
set channel 6.0
set west_x [expr {$core_left + $halo_x}]
set east_x [expr {$core_right - $halo_x - $part_width}]
set spine_width [expr {$east_x - $west_x - $part_width}]
set stack_top [expr {$band_height + 4 * $part_height + 3 * $channel}]
if {$spine_width < 40.0} {
  error "macros: spine only [format %.1f $spine_width] um wide"
}
if {$stack_top > $core_top + $halo_y} {
  error "macros: partition stack ends at [format %.1f $stack_top] um, above the core"
}

# Stack the pairs north from the band
# Partitions 2k and 2k+1 form pair k. The west one keeps its pins on the east edge and the east one is mirrored
# about the y axis, so that both face the spine.
foreach entry $partitions {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set y [expr {$band_height + $pair * ($part_height + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# Put the table SRAM at the base of the spine
# It stands across the middle of the band, between the FFT and angle engine registers, with its pins facing the
# phase generator on its west side. Spine wiring passes over it above M4.
set spine_middle [expr {$west_x + $part_width + $spine_width / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set sram_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {($band_height - $sram_height) / 2}]
    set sram_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list [expr {$spine_middle - $sram_width / 2}] $y] -orientation R0
    $inst setPlacementStatus FIRM
  }
}

# Report the floorplan
puts [format "Partitions %.2f x %.2f um, spine %.2f um, channels %.1f um, stack top %.2f um" \
  $part_width $part_height $spine_width $channel $stack_top]
foreach entry $partitions {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  puts [format "  %-28s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
