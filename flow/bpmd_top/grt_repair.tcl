# Partition pin drivers after global route

# Upsize the drivers of partition inputs that stay over the slew limit
# Some spine inverters drive a partition pin up to 100 um away, and repair_design leaves them as they are.
set block [ord::get_db_block]
set limit [expr {0.9 * [sta::max_slew_check_limit]}]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bpmd_part"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
    if {[get_property $pin slew_max] < $limit} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^(\w+?x)(\d+)(f?_ASAP7_75t_\w+)$} [$master getName] -> prefix drive suffix]} continue
    foreach stronger {3 4 5 6 8} {
      if {$stronger <= $drive} continue
      set replacement [[ord::get_db] findMaster $prefix$stronger$suffix]
      if {$replacement ne "NULL"} {
        replace_cell [get_cells [string map {\\ ""} [[$driver getInst] getName]]] [$replacement getName]
        incr resized
        break
      }
    }
  }
}
puts "Upsized $resized partition pin drivers"

# Legalize them and route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
