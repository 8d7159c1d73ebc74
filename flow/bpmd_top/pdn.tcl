# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M9 straps as the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and straps of the band and the spine
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cross the band, the spine and the partitions' M6 pins with M7 straps
# VDD and VSS alternate every 2.7 um, so that no partition pin runs more than 2.7 um to its strap.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Collect the M7 straps on M8
# VDD and VSS alternate every 2.7 um, as on M7, so that the partitions' current runs at most 2.7 um on M7 and
# M8 is wide enough in total to carry it sideways to the bump columns of its rail. The 1.1 um gap clears the 1 um
# spacing of wide M8.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}

# Put three M9 straps under each micro-bump column
# The bumps are 16 um pads on a 40 um pitch for each rail, with VDD and VSS columns alternating every 20 um and
# centred on the die, so each pad covers three 1.6 um straps at a 6 um pitch. Offsets count from the core's west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_column [expr {fmod([[$block getDieArea] xMax] / double($dbu) / 2 - 10.0, 40.0)}]
foreach shift {-6.0 0.0 6.0} {
  set offset [expr {fmod($first_column + $shift - 0.8 - $core_left + 40.0, 40.0)}]
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset $offset
}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition grid
# The partitions bring VDD and VSS out as M6 straps, which the M7 straps cross.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name partition -macro -cells bpmd_part -voltage_domains CORE -halo $halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# Table SRAM grid
# Its supply pins are M4 bars, which the M5 straps of the core grid cross.
define_pdn_grid -name table -macro -cells fakeram7_256x32 -voltage_domains CORE -halo $halo
add_pdn_connect -grid table -layers {M4 M5}
