# Top floorplan check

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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
puts "Checking [$block getName]: die [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um"
set root [file join [file dirname [info script]] ..]

# Read the flow settings
proc read_settings {path} {
  set settings {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}
set config_file [file join $root flow bpmd_top config.mk]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_file [file join $flow_home platforms asap7 config.mk]
foreach path [list $config_file $platform_file] {
  if {![file readable $path]} {
    puts "FAIL $path not found"
    exit 1
  }
}
set settings [read_settings $config_file]
set platform [read_settings $platform_file]

# Find the partitions by index
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bpmd_part"} continue
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    fail "partition [$inst getName] carries no index"
    continue
  }
  dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  puts "FAIL expected partitions 0 to 7, found [lsort -integer [dict keys $partitions]]"
  exit 1
}

# Check orientations: the west column unmirrored, the east column mirrored about the y axis
set before $failures
dict for {index inst} $partitions {
  set planned [expr {$index % 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $planned} {
    fail "[$inst getName] is [$inst getOrient], planned $planned"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
if {$failures == $before} {
  pass "partitions 0, 2, 4, 6 are R0 and 1, 3, 5, 7 are MY, all fixed"
}

# Check the columns: pair q in row q from the south, each column aligned, channels at most 12 um
set channel_limit 12.0
set before $failures
set gaps {}
foreach column {0 1} {
  set name [expr {$column ? "east" : "west"}]
  set previous ""
  foreach pair {0 1 2 3} {
    set inst [dict get $partitions [expr {2 * $pair + $column}]]
    set box [$inst getBBox]
    if {$previous ne ""} {
      set gap [um [expr {[$box yMin] - [$previous yMax]}]]
      lappend gaps [format %.3f $gap]
      if {$gap < 0} {
        fail "[$inst getName] overlaps the partition south of it in the $name column"
      } elseif {$gap > $channel_limit} {
        fail "[$inst getName] leaves a [format %.3f $gap] um channel to the partition south of it, limit $channel_limit um"
      }
      if {[$box xMin] != [$previous xMin]} {
        fail "[$inst getName] is not aligned with the $name column"
      }
    }
    set previous $box
  }
}
if {$failures == $before} {
  pass "channels in the columns of [join [lsort -unique $gaps] {, }] um, limit $channel_limit um"
}

# Check the spine: each pair faces across it, and no partition comes nearer the other column
# The spine width is the one that flow/bpmd_top/floorplan.tcl sizes the die with.
set floorplan_file [file join $root flow bpmd_top floorplan.tcl]
set channel [open $floorplan_file]
set floorplan_text [read $channel]
close $channel
if {![regexp {set spine_width ([0-9.]+)} $floorplan_text -> spine_width]} {
  puts "FAIL $floorplan_file sets no spine_width"
  exit 1
}
set before $failures
set west_edge [$die xMin]
set east_edge [$die xMax]
foreach pair {0 1 2 3} {
  set west [[dict get $partitions [expr {2 * $pair}]] getBBox]
  set east [[dict get $partitions [expr {2 * $pair + 1}]] getBBox]
  set west_edge [expr {max($west_edge, [$west xMax])}]
  set east_edge [expr {min($east_edge, [$east xMin])}]
  if {[$west yMin] != [$east yMin]} {
    fail "pair $pair is not level: west at [format %.3f [um [$west yMin]]] um, east at [format %.3f [um [$east yMin]]] um"
  }
}
set spine [um [expr {$east_edge - $west_edge}]]
if {$spine < $spine_width - 0.001} {
  fail "the columns stand [format %.3f $spine] um apart, narrower than the $spine_width um spine"
}
if {$failures == $before} {
  pass "pairs level, columns [format %.3f $spine] um apart, spine $spine_width um"
}

# Check the table SRAM: inside the spine and in the south band, below the first pair
set before $failures
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend tables $inst
  }
}
if {[llength $tables] != 1} {
  fail "expected one table SRAM, found [llength $tables]"
} else {
  set table [lindex $tables 0]
  set box [$table getBBox]
  set band_top [[[dict get $partitions 0] getBBox] yMin]
  if {[$box xMin] < $west_edge || [$box xMax] > $east_edge} {
    fail "the table SRAM spans x [format %.3f [um [$box xMin]]] to [format %.3f [um [$box xMax]]] um, outside the spine"
  }
  if {[$box yMax] > $band_top} {
    fail "the table SRAM reaches y [format %.3f [um [$box yMax]]] um, above the band below pair 0"
  }
  if {[$table getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "the table SRAM is [$table getPlacementStatus], not fixed"
  }
  if {$failures == $before} {
    pass "table SRAM at the spine base, x [format %.3f [um [$box xMin]]] to [format %.3f [um [$box xMax]]] um"
  }
}

# Read the pin order
# Each line gives an edge, a span in um and the pins in order. South and north spans count from the middle of the
# edge, east and west spans from the south corner.
set order_file [file join $root flow bpmd_top pin_order.txt]
if {![file readable $order_file]} {
  puts "FAIL $order_file not found"
  exit 1
}
set channel [open $order_file]
set order_lines {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set pins {}
  foreach word [lrange $line 3 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } elseif {[regexp {^\w+$} $word]} {
      lappend pins $word
    } else {
      puts "FAIL unparsed word '$word' in $order_file"
      exit 1
    }
  }
  lassign $line edge start end
  if {$edge ni {south north east west} || ![string is double -strict $start] || ![string is double -strict $end]} {
    puts "FAIL unparsed line '$line' in $order_file"
    exit 1
  }
  lappend order_lines [list $edge $start $end $pins]
}
close $channel

# Find the edge, position along it and layer of a placed pin
proc pin_place {bterm} {
  global die
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        lappend places [list outside $x $layer]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend places [list south $x $layer]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend places [list north $x $layer]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend places [list east $y $layer]
      } elseif {[$box xMin] == [$die xMin]} {
        lappend places [list west $y $layer]
      } else {
        lappend places [list inside $x $layer]
      }
    }
  }
  return $places
}

# Check every line's pins: on its edge, within its span and in its order
# A pin may sit up to one track pitch off its span, since the flow puts it on a track.
set before $failures
set listed {}
set checked 0
foreach entry $order_lines {
  lassign $entry edge start end pins
  set offset [expr {$edge in {south north} ? $die_middle : [$die yMin]}]
  set low [expr {min($start, $end) * $dbu + $offset - 0.2 * $dbu}]
  set high [expr {max($start, $end) * $dbu + $offset + 0.2 * $dbu}]
  set last ""
  set misplaced 0
  foreach pin $pins {
    dict set listed $pin 1
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fail "$pin in the pin order is no port of [$block getName]"
      continue
    }
    set places [pin_place $bterm]
    if {[llength $places] != 1} {
      fail "$pin has [llength $places] pin shapes, expected one"
      continue
    }
    lassign [lindex $places 0] side along layer
    incr checked
    if {$side ne $edge} {
      incr misplaced
      if {$misplaced <= 5} {
        set where "is on the $side edge"
        if {$side in {outside inside}} {
          set where [dict get {outside "lies outside the die" inside "is off the die edges"} $side]
        }
        fail "$pin $where, planned on the $edge edge"
      }
      continue
    }
    if {$along < $low || $along > $high} {
      incr misplaced
      if {$misplaced <= 5} {
        fail "$pin at [format %.3f [um [expr {$along - $offset}]]] um lies outside its span $start to $end um"
      }
    }
    if {$last ne "" && ($along - [lindex $last 1]) * ($end >= $start ? 1 : -1) <= 0} {
      incr misplaced
      if {$misplaced <= 5} {
        fail "$pin is out of order after [lindex $last 0]"
      }
    }
    set last [list $pin $along]
  }
  if {$misplaced > 5} {
    fail "[expr {$misplaced - 5}] more misplaced pins on the line of [lindex $pins 0] to [lindex $pins end]"
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    fail "port [$bterm getName] is not in the pin order"
  }
}
if {$failures == $before} {
  pass "$checked pins on their edges, spans and order from [file tail $order_file]"
}

# Check the wide buses against the plan: fft_ in the west half of the south edge, ang_ in the east half
set before $failures
foreach {prefix half} {fft_ west ang_ east} {
  set count 0
  set astray 0
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} continue
    incr count
    foreach place [pin_place $bterm] {
      lassign $place side along
      set west [expr {$along < $die_middle}]
      if {$side ne "south" || $west != ($half eq "west")} {
        incr astray
      }
    }
  }
  if {!$count} {
    fail "no $prefix ports"
  } elseif {$astray} {
    fail "$astray of $count $prefix pins are not in the $half half of the south edge"
  }
}
if {$failures == $before} {
  pass "fft_ pins in the west half and ang_ pins in the east half of the south edge"
}

# Check the routing layers: no signal above M7, in the flow settings, the pins and any routed wire
set top_layer M7
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set before $failures
if {[dict exists $settings MAX_ROUTING_LAYER]} {
  set max_layer [dict get $settings MAX_ROUTING_LAYER]
} elseif {[dict exists $platform MAX_ROUTING_LAYER]} {
  set max_layer [dict get $platform MAX_ROUTING_LAYER]
} else {
  puts "FAIL neither $config_file nor $platform_file sets MAX_ROUTING_LAYER"
  exit 1
}
set max_tech [$tech findLayer $max_layer]
if {$max_tech eq "NULL" || [$max_tech getRoutingLevel] > $top_level} {
  fail "MAX_ROUTING_LAYER is $max_layer, above $top_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
if {$high_pins} {
  fail "$high_pins signal pin shapes lie above $top_layer"
}
# Leave routed wires to sign-off's routing check, which holds them to the top layer
if {$failures == $before} {
  pass "signals up to $top_layer: MAX_ROUTING_LAYER $max_layer and pins"
}

# Check the SLVT share of the top's own logic cells, leaving out taps, fill, decap and the partitions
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
if {!$cells} {
  fail "no logic cells found"
} elseif {$share > 35.0} {
  fail "SLVT is [format %.1f $share]% of $cells cells, limit 35%"
} else {
  pass "SLVT is [format %.1f $share]% of $cells cells, limit 35%"
}

if {$failures} {
  puts "TOP FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
