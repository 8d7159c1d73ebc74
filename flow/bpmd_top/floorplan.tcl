# Top outline from the partition outline

# Read the partition outline
set master [[ord::get_db] findMaster bpmd_part]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# Size the die around two columns of four partitions, the spine and the south band
# The core stops 2 um inside the die, so that with the 1 um row halo the outer partition edges sit 3 um in. The
# north edge keeps room for place_macro to put the top pair on its tracks.
set band_height 50.0
set spine_width 44.0
set channel 6.0
set edge 2.052
set die_width [expr {2 * ($edge + $::env(MACRO_ROWS_HALO_X) + $part_width) + $spine_width}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($band_height + 4 * $part_height + 3 * $channel + 2.0)}]
set core_right [expr {$edge + floor(($die_width - 2 * $edge) / 0.054) * 0.054}]
set core_top [expr {1.08 + floor(($die_height - 2.16) / 0.27) * 0.27}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f 1.080 %.3f %.3f" $edge $core_right $core_top]
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA), from partitions of $part_width x $part_height um"
