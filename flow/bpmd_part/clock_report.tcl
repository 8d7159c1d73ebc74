# SRAM clock lead and register clock figures

# Give the early or late clock arrival at a pin at one corner, in ps
proc clock_pin_arrival {pin corner side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner]} continue
    if {$path_corner ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no propagated clock reaches $pin at the $corner corner"
  }
  return $found
}

# Give the smallest lead of the SRAM clock pins over the mean register arrival at one corner
proc sram_clock_lead {corner} {
  set registers [mean_clock_arrival clk $corner]
  set lead ""
  foreach pin [get_pins -hierarchical */u_macro/clk] {
    set name [get_full_name $pin]
    set middle [expr {([clock_pin_arrival $name $corner min] + [clock_pin_arrival $name $corner max]) / 2}]
    if {$lead eq "" || $registers - $middle < $lead} {
      set lead [expr {$registers - $middle}]
    }
  }
  return [list $registers $lead]
}

# Give the earliest and latest register arrival at one corner, midway between early and late
proc register_clock_spread {corner} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match SDF* [get_property [$pin instance] ref_name]]} continue
    set name [get_full_name $pin]
    lappend times [expr {([clock_pin_arrival $name $corner min] + [clock_pin_arrival $name $corner max]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Report both corners
proc report_sram_clock_lead {} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    lassign [sram_clock_lead $corner] registers lead
    lassign [register_clock_spread $corner] earliest latest
    puts [format "clock %s: mean register arrival %.1f ps (%.1f to %.1f, skew %.1f ps), SRAM clock lead %.1f ps" \
      $corner $registers $earliest $latest [expr {$latest - $earliest}] $lead]
  }
}

# Count the hold buffers by what they protect: SRAM inputs, scan inputs or other register inputs
proc report_hold_buffers {} {
  set counts {sram 0 scan 0 other 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    set kind other
    set frontier [list $inst]
    while {[llength $frontier] && $kind eq "other"} {
      set next {}
      foreach buffer $frontier {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          set sink [$iterm getInst]
          if {[regexp {(^|/)hold[0-9]+$} [$sink getName]]} {
            lappend next $sink
          } elseif {[[$sink getMaster] getName] eq "fakeram_256x64"} {
            set kind sram
          } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            set kind scan
          }
        }
      }
      set frontier $next
    }
    dict incr counts $kind
  }
  puts "hold buffers: [dict get $counts sram] on SRAM inputs, [dict get $counts scan] on scan inputs,\
    [dict get $counts other] on other inputs"
}
