# Partition floorplan and scan check
#
# Run from the project root on a floorplanned, placed or routed partition:
#   openroad -no_init -exit -db build/flow/bpmd_part/results/asap7/bpmd_part/base/3_place.odb scripts/check_floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no database loaded (give it with -db)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [$block getName]: die [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um"

# Read the flow settings
set config_file [file join [file dirname [info script]] .. flow bpmd_part config.mk]
set config_channel [open $config_file]
set settings {}
foreach line [split [read $config_channel] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config_channel

# Check the routing layers
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  fail "$config_file sets no MAX_ROUTING_LAYER"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne "M6"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M6"
} else {
  pass "MAX_ROUTING_LAYER M6"
}
set routed 0
set high_wires 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set routed 1
  set highest 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set highest [expr {max($highest, [[odb::dbWirePathShape_layer_get $path_shape] getRoutingLevel])}]
    }
  }
  if {$highest > 6} {
    incr high_wires
  }
}
if {$high_wires} {
  fail "$high_wires signal nets are routed above M6"
} elseif {$routed} {
  pass "no signal wire above M6"
}

# Check the SRAM placement: buffer b in row b (north, south), slot k at position k from the west,
# MY for even slots and R0 for odd ones, a 10 um pin channel in each facing pair, slots 1 and 2 abutting
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    fail "SRAM [$inst getName] carries no bank number"
    continue
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "expected SRAM banks 0 to 7, found [lsort -integer [dict keys $banks]]"
} else {
  set before $failures
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach buffer {0 1} {
    set boxes {}
    foreach slot {0 1 2 3} {
      set inst [dict get $banks [expr {4 * $buffer + $slot}]]
      set box [$inst getBBox]
      set planned [expr {$slot % 2 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $planned} {
        fail "bank ($buffer,$slot) is [$inst getOrient], planned $planned"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "bank ($buffer,$slot) is [$inst getPlacementStatus], not fixed"
      }
      set north [expr {[$box yMin] > $die_middle}]
      if {$north != ($buffer == 0)} {
        fail "bank ($buffer,$slot) is in the [expr {$north ? "north" : "south"}] row"
      }
      lappend boxes $box
    }
    lassign $boxes box0 box1 box2 box3
    if {[$box0 xMin] != [$core xMin]} {
      fail "row $buffer does not start at the west core edge"
    }
    foreach {west east gap} [list $box0 $box1 10.0 $box1 $box2 0.0 $box2 $box3 10.0] {
      set measured [um [expr {[$east xMin] - [$west xMax]}]]
      if {abs($measured - $gap) > 0.001} {
        fail "row $buffer has a gap of [format %.3f $measured] um where the plan has $gap"
      }
      if {[$east yMin] != [$west yMin]} {
        fail "row $buffer is not level"
      }
    }
  }
  if {$failures == $before} {
    pass "SRAM rows as planned: [dict size $banks] banks"
  }
}

# Check the keep-outs: rows clear of every SRAM halo, a soft blockage over every pin channel and the
# partial blockage of the spare region
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruding 0
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > [$box xMin] - $halo_x && [$area xMin] < [$box xMax] + $halo_x &&
        [$area yMax] > [$box yMin] - $halo_y && [$area yMin] < [$box yMax] + $halo_y} {
      incr intruding
    }
  }
}
if {$intruding} {
  fail "$intruding rows reach into an SRAM halo"
} else {
  pass "no row inside an SRAM halo"
}
set soft {}
set spare_region ""
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set spare_region [$blockage getBBox]
  } elseif {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set before $failures
if {[dict size $banks] == 8} {
  foreach buffer {0 1} {
    foreach {west east} {0 1 2 3} {
      set left [[[dict get $banks [expr {4 * $buffer + $west}]] getBBox] xMax]
      set right [[[dict get $banks [expr {4 * $buffer + $east}]] getBBox] xMin]
      set box [[dict get $banks [expr {4 * $buffer + $west}]] getBBox]
      set covered 0
      foreach area $soft {
        if {[$area xMin] <= $left && [$area xMax] >= $right && [$area yMin] <= [$box yMin] &&
            [$area yMax] >= [$box yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "pin channel of banks ($buffer,$west) and ($buffer,$east) has no soft blockage"
      }
    }
  }
}
if {$spare_region eq ""} {
  fail "no partial blockage lowers the density of the spare region"
} elseif {$failures == $before} {
  pass "[llength $soft] soft blockages over pin channels and a partial one over the spare region"
}

# Check the spare cells once they are placed: enough of each kind, inside the spare region
set needed {XOR2 96 NAND2 48 NOR2 48 AO22 32 SDFH 24}
set found {}
set outside 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
  regexp {^([A-Z]+\d*)} [[$inst getMaster] getName] -> kind
  dict incr found $kind
  lassign [$inst getLocation] x y
  if {$spare_region ne "" && ($x < [$spare_region xMin] || $x >= [$spare_region xMax] ||
      $y < [$spare_region yMin] || $y >= [$spare_region yMax])} {
    incr outside
  }
}
if {[dict size $found]} {
  dict for {kind number} $needed {
    if {![dict exists $found $kind] || [dict get $found $kind] < $number} {
      fail "[expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}] spare $kind cells, at least $number needed"
    }
  }
  if {$outside} {
    fail "$outside spare cells lie outside the spare region"
  } else {
    pass "spare cells: $found"
  }
} else {
  puts "note no spare cells yet (they come after global placement)"
}

# Check the pins: every signal pin on the east die edge, on M4 or M6
set before $failures
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pins
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] != [$die xMax]} {
        fail "pin [$bterm getName] is not on the east edge"
      }
      if {$layer ni {M4 M6}} {
        fail "pin [$bterm getName] is on $layer"
      }
    }
  }
  if {!$placed} {
    fail "pin [$bterm getName] is not placed"
  }
}
if {$failures == $before} {
  pass "$pins signal pins on the east edge"
}

# Check scan: every flop a scan flop
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    if {[string match SDF* $master]} {
      incr scan_flops
    } else {
      fail "[$inst getName] is a plain flop ($master)"
    }
  }
}
if {!$flops} {
  fail "no flops found"
} elseif {$scan_flops == $flops} {
  pass "$scan_flops of $flops flops are scan flops"
}

# Check the scan chains once they are stitched: scan_in[i] to scan_out[i] through flops and buffers only,
# every functional flop on one chain, lengths within one flop, spare flops off the chains
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_buffer [$iterm getInst]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
      }
    }
    set nets $next
  }
  return $loads
}
set scan_ports 0
foreach index {0 1 2 3} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port ne "NULL" && [llength [loads_through_buffers [$port getNet]]]} {
    incr scan_ports
  }
}
if {!$scan_ports} {
  puts "note no scan chains yet (they are stitched after detailed placement)"
} else {
  set before $failures
  set on_chain {}
  set lengths {}
  foreach index {0 1 2 3} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ended 0
    while {!$ended} {
      set scan_inputs {}
      foreach load [loads_through_buffers $net] {
        if {[string match *BTerm* $load]} {
          if {[$load getName] eq "scan_out\[$index\]"} {
            set ended 1
          } elseif {[string match scan_out* [$load getName]]} {
            fail "chain $index reaches [$load getName]"
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend scan_inputs [$load getInst]
        }
      }
      if {$ended && [llength $scan_inputs]} {
        fail "chain $index goes on past scan_out\[$index\] to [[lindex $scan_inputs 0] getName]"
      }
      if {$ended} break
      if {[llength $scan_inputs] != 1} {
        fail "chain $index splits or ends after $length flops, at net [$net getName]"
        break
      }
      set flop [lindex $scan_inputs 0]
      if {[dict exists $on_chain [$flop getName]]} {
        fail "chain $index meets [$flop getName] a second time"
        break
      }
      dict set on_chain [$flop getName] $index
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $index ends at [$flop getName], whose QN is unconnected"
        break
      }
    }
    lappend lengths $length
  }
  set missing 0
  set spares_on 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      if {[dict exists $on_chain [$inst getName]]} {
        incr spares_on
      }
    } elseif {![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
  if {$missing} {
    fail "$missing functional flops are on no scan chain"
  }
  if {$spares_on} {
    fail "$spares_on spare flops are on a scan chain"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan chain lengths $lengths differ by more than one flop"
  }
  if {$failures == $before} {
    pass "4 scan chains of $lengths flops"
  }
}

# Check that every supply pin is connected
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]
      break
    }
  }
}
if {[llength $floating]} {
  fail "[llength $floating] cells have an unconnected supply pin, such as [lindex $floating 0]"
} else {
  pass "every supply pin connected"
}

# Check the SLVT share of the logic cells, leaving out taps, fill and decap
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$share >= 35.0} {
  fail "SLVT is [format %.1f $share]% of $cells cells"
} else {
  pass "SLVT is [format %.1f $share]% of $cells cells"
}

# Measure the utilization: standard cells with taps and ties, without fill and decap, over the core less
# the SRAMs and their halos
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set kept_out 0.0
set core_box [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set halos {}
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  lappend halos [odb::newSetFromRect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
if {[llength $halos]} {
  set union [odb::orSets $halos]
  foreach rect [odb::getRectangles [odb::andSet $union $core_box]] {
    set kept_out [expr {$kept_out + double([$rect dx]) * [$rect dy]}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $kept_out)}]
set summary [format "utilization %.1f%% (%.1f um2 of cells over %.1f um2 of core less %.1f um2 of SRAMs and halos)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {$kept_out / $dbu / $dbu}]]
set target 53.0
if {$routed} {
  if {abs($utilization - $target) > 2.0} {
    fail "$summary, target $target% within 2 points"
  } else {
    pass "$summary, target $target%"
  }
} else {
  # Before routing, compare with the planned figure for the scan netlist, the target less the 15% growth
  puts "note $summary, planned [format %.1f [expr {$target / 1.15}]]% before routing and $target% routed"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
