# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable and make shared tie-low nets for the scan inputs
set scan_enable [[$block findBTerm scan_en] getNet]
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set ties_per_net 16

# Replace every plain flop by the scan flop of the same drive and Vt
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$swapped % $ties_per_net == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / $ties_per_net}]]
    set tie_net [odb::dbNet_create $block scan_tie_[expr {$swapped / $ties_per_net}]]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flop"
  }
}

# Release scan_en for the rest of the flow, so that repair buffers its tree and times the shift paths.
# The func and shift constraints hold it for sign-off. It changes only between shift and capture, a shift
# cycle apart, so the flow gives its tree the whole functional cycle rather than the spine budget.
# The top keeps scan_en held, since its partitions' views carry no shift arcs to time.
if {![info exists ::env(SCAN_EN_HELD)]} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
}
