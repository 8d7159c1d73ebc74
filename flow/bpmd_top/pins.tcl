# Top pin placement

# Read the pin order
set order_file [open $::env(PIN_ORDER_FILE)]
set order_lines [split [read $order_file] "\n"]
close $order_file

# Read the die
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Choose one layer for each edge
set edge_layers {south M5 north M5 east M4 west M4}

# Place each line's pins evenly over its span, on the layer's tracks
set placed {}
foreach line $order_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set pins {}
  foreach word [lrange $line 3 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $word
    }
  }
  lassign $line edge start end
  set layer [$tech findLayer [dict get $edge_layers $edge]]
  set tracks [$block findTrackGrid $layer]
  set grid [expr {$edge in {south north} ? [$tracks getGridX] : [$tracks getGridY]}]
  set origin [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $origin}]
  set count [llength $pins]
  set spacing [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  for {set i 0} {$i < $count} {incr i} {
    set pin [lindex $pins $i]
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin_order: $pin is no port of [$block getName]"
    }
    set along [expr {$start + $i * $spacing}]
    if {$edge in {south north}} {
      set along [expr {$along + $die_width / 2}]
    }
    set along [expr {$along * $dbu}]
    set along [expr {($origin + round(($along - $origin) / $pitch) * $pitch) / double($dbu)}]
    switch $edge {
      south { place_pin -pin_name $pin -layer [$layer getName] -location [list $along 0] -pin_size [list $width 0.4] -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer [$layer getName] -location [list $along $die_height] -pin_size [list $width 0.4] -force_to_die_boundary }
      east { place_pin -pin_name $pin -layer [$layer getName] -location [list $die_width $along] -pin_size [list 0.4 $width] -force_to_die_boundary }
      west { place_pin -pin_name $pin -layer [$layer getName] -location [list 0 $along] -pin_size [list 0.4 $width] -force_to_die_boundary }
    }
    lappend placed $pin
  }
}

# Check that every port has its place
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getName] ni $placed} {
    error "pin_order: port [$term getName] has no place"
  }
}
puts "Placed [llength $placed] pins from [file tail $::env(PIN_ORDER_FILE)]"
