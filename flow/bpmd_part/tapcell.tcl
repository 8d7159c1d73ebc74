# Taps and endcaps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Count the taps in every row
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  dict incr taps [lindex [$inst getLocation] 1]
}
set bare {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $taps [$box yMin]]} {
    lappend bare $row
  }
}
puts "Rows without a tap: [llength $bare]"
