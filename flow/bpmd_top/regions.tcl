# Port register regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the middle of the spine between the partition columns
set west_edge 0
set east_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bpmd_part"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
    }
  }
}
set spine_middle [expr {($west_edge + $east_edge) / 2}]

# Make a region and its group from boxes in um, and put the matching instances in it
proc make_region {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ "" / .} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "regions: nothing matches $patterns"
  }

  # Take along the inverter that each register's QN drives
  foreach inst [$group getInsts] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [string match INV* [[$cell getMaster] getName]] && [$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr count
      }
    }
  }
  puts [format "Region %-16s %5d instances in %s" $name $count $boxes]
}

# Keep the input register under the FFT pins and the output register under the angle engine pins
# Each region leaves a strip along the south edge for the port buffers. The global placer keeps other cells out
# of a region, so the regions hold only the registers and the inverters on their outputs.
set strip 3.0
set depth 12.0
set gap 8.0
make_region input_register \
  [list [list [expr {$core_left + $strip}] [expr {$core_bottom + $strip}] [expr {$spine_middle - $gap}] [expr {$core_bottom + $strip + $depth}]]] \
  {u_input_fanout.beat_*}
make_region output_register \
  [list [list [expr {$spine_middle + $gap}] [expr {$core_bottom + $strip}] [expr {$core_right - $strip}] [expr {$core_bottom + $strip + $depth}]]] \
  {u_output_gather.ang_valid* {u_output_gather.g_pair\[?\].output_data*}}
