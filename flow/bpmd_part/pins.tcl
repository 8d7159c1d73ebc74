# East-edge pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_x [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Read the pin order
set order_file [file join [file dirname [info script]] pin_order.txt]
set order_channel [open $order_file]
set names {}
foreach line [split [read $order_channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend names $line
}
close $order_channel

# Expand each bus or bit range into its bits, lowest bit first
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] 1
}
set south {}
set north {}
set side south
foreach name $names {
  if {$name eq "clk"} {
    set side north
    continue
  }
  set low 0
  set high inf
  regexp {^(.*)\[(\d+):(\d+)\]$} $name -> name low high
  set bits {}
  if {[dict exists $ports $name]} {
    lappend bits [list 0 $name]
  } else {
    foreach port [dict keys $ports] {
      if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name && $index >= $low && $index <= $high} {
        lappend bits [list $index $port]
      }
    }
  }
  if {![llength $bits]} {
    error "pin order names $name, which is no port of [$block getName]"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend $side [lindex $bit 1]
    dict unset ports [lindex $bit 1]
  }
}
if {![dict exists $ports clk]} {
  error "pin order has no clk, or clk is no port"
}
dict unset ports clk
if {[dict size $ports]} {
  error "pin order leaves out [dict keys $ports]"
}

# Horizontal tracks and pin shapes of both layers
set track(M4) {0.012 0.048}
set track(M6) {0.016 0.064}
set pin_size(M4) {0.240 0.024}
set pin_size(M6) {0.240 0.032}

# Place clk at the middle on M6
lassign $track(M6) offset pitch
set middle [expr {$offset + round(($die_height / 2 - $offset) / $pitch) * $pitch}]
place_pin -pin_name clk -layer M6 -location [list $edge_x $middle] -pin_size $pin_size(M6) -force_to_die_boundary

# Spread each half evenly, alternating M4 and M6
set margin 2.0
set gap 1.0
foreach half {south north} {
  set pins [set $half]
  if {$half eq "south"} {
    set low $margin
    set high [expr {$middle - $gap}]
  } else {
    set low [expr {$middle + $gap}]
    set high [expr {$die_height - $margin}]
  }
  set pitch [expr {($high - $low) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign $track($layer) offset track_pitch
    set y [expr {$low + ($index + 0.5) * $pitch}]
    set y [expr {$offset + round(($y - $offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $edge_x $y] -pin_size $pin_size($layer) -force_to_die_boundary
    incr index
  }
  puts "Placed [llength $pins] pins [expr {$half eq "south" ? "below" : "above"}] clk at a pitch of [format %.3f $pitch] um"
}
