# The shipped top's database: the top's routed DEF read again with the ECO partition's abstract
# ADDITIONAL_LEFS names the ECO partition's LEF (ABSTRACT_DIR is build/top_eco/views), so the partition's master in
# this database is the ECO's, and sign-off's frozen check compares it with the top's own database. The flow set each
# routing layer's resistance and capacitance in the top's database (the platform's values, and M8 and M9 from
# flow/bpmd_top/layer_rc.tcl), which LEF does not carry: they are copied from that database, so that both extract alike.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

set top [odb::dbDatabase_create]
odb::read_db $top $::env(TOP_ECO_START_ODB)
set tech [ord::get_db_tech]
foreach layer [[$top getTech] getLayers] {
  set copy [$tech findLayer [$layer getName]]
  if {$copy eq "NULL"} {
    error "read_def: layer [$layer getName] of $::env(TOP_ECO_START_ODB) is not in the technology LEF"
  }
  $copy setResistance [$layer getResistance]
  $copy setCapacitance [$layer getCapacitance]
  $copy setEdgeCapacitance [$layer getEdgeCapacitance]
}
foreach via [[$top getTech] getVias] {
  set copy [$tech findVia [$via getName]]
  if {$copy ne "NULL"} {
    $copy setResistance [$via getResistance]
  }
}

set block [ord::get_db_block]
puts "read_def: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(RESULTS_DIR)/6_final.odb
puts "read_def: wrote $::env(RESULTS_DIR)/6_final.odb"
