# SRAM rows and pin channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the eight banks by master, numbered {buffer, slot} as in the RTL
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "SRAM [$inst getName] carries no bank number"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel 10.0
set halo 2.0

# Lay out one row from the west core edge: slot 0 (MY) faces slot 1 across a channel, slots 1 and 2
# stand back to back, and slot 2 (MY) faces slot 3. Pins of an MY macro are on its east edge.
set offsets [list 0.0 [expr {$sram_width + $channel}] [expr {2 * $sram_width + $channel}] \
  [expr {3 * $sram_width + 2 * $channel}]]
set orients {MY R0 MY R0}

# Keep each row's bottom on an M4 track, so the SRAM pins sit on tracks
set m4_pitch 0.048
set row_bottom(0) [expr {floor(($core_top - $sram_height) / $m4_pitch) * $m4_pitch}]
set row_bottom(1) [expr {ceil($core_bottom / $m4_pitch) * $m4_pitch}]

# Place buffer 0 along the north edge and buffer 1 along the south edge
foreach buffer {0 1} {
  foreach slot {0 1 2 3} offset $offsets orient $orients {
    set inst [dict get $banks [expr {4 * $buffer + $slot}]]
    set x [expr {$core_left + $offset}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom($buffer)] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "Bank ($buffer,$slot) [$inst getName] at [format {%.3f %.3f} $x $row_bottom($buffer)] $orient"
  }
}

# Keep logic out of the pin channels except for what a soft blockage lets in
foreach buffer {0 1} {
  set bottom [expr {max($row_bottom($buffer) - $halo, $core_bottom)}]
  set top [expr {min($row_bottom($buffer) + $sram_height + $halo, $core_top)}]
  foreach slot {0 2} {
    set west [expr {$core_left + [lindex $offsets $slot] + $sram_width}]
    set east [expr {$west + $channel}]
    create_blockage -region [list $west $bottom $east $top] -soft
  }
}

# Lower the placement density at the east end of the band, where the accumulator sits, to leave room
# for the spare cells and a later change there
set core_right [expr {[$core xMax] / double($dbu)}]
set band_middle [expr {($row_bottom(0) + $row_bottom(1) + $sram_height) / 2}]
set spare_region [list [expr {$core_right - 20.0}] [expr {$band_middle - 10.0}] \
  [expr {$core_right - 4.0}] [expr {$band_middle + 10.0}]]
create_blockage -region $spare_region -max_density 65
puts "Spare region [format {%.2f %.2f %.2f %.2f} {*}$spare_region] at 65% density"
