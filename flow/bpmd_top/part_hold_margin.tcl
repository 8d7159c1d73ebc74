# Hold margin behind the partitions' outputs
#
# A Liberty timing model holds one delay for each arc, and write_timing_model takes the late one: the partition's
# clock-to-output with its late derate and the tree's late slews. The top then applies its own early derate to that
# arc, so its hold repair read the partition outputs up to 26 ps later at FF than flat timing does, and on 227d2c8
# three output-gather registers missed hold at FF by 5.5 ps in flat timing while the top passed. The same holds at SS,
# where every delay and so the gap is larger. The partition's slow and fast view sessions therefore also write each
# output's early clock-to-output (bpmd_part_slow_output_early.tsv, bpmd_part_fast_output_early.tsv). Here every
# register that captures a partition output gets, for hold alone, the clock uncertainty of the SDC plus the amount by
# which the view's arc exceeds that early delay, measured at each corner named. A clock uncertainty holds at every
# corner, so a pin takes the largest of its corners' margins, and the faster corner gets more than it needs. Sign-off's
# constraints are not changed.

# Give the earliest rising clock arrival at a pin, at one corner or at the only one
proc early_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner]} continue
    if {$corner ne "" && $path_corner ne $corner} continue
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  if {![llength $times]} {
    error "partition hold margins: no propagated clock reaches $pin"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc read_output_early {corner} {
  set table [file join $::env(ABSTRACT_DIR) bpmd_part_${corner}_output_early.tsv]
  if {![file readable $table]} {
    error "partition hold margins: $table not found"
  }
  set channel [open $table]
  set early {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "partition hold margins: unreadable line '$line' in $table"
    }
    dict set early [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $early
}

proc set_partition_hold_margins {corners} {
  if {![llength $corners]} {
    error "partition hold margins: no corner named"
  }

  # The SDC's hold uncertainty of clk, to which each margin is added
  set hold_uncertainty 8.0

  # Measure each output's arc on its shortest path at each corner, against the partition's early clock-to-output there
  set margins {}
  set summary {}
  foreach corner $corners {
    set early [read_output_early $corner]
    set pins 0
    set worst 0.0
    foreach inst [get_cells -filter "ref_name == bpmd_part"] {
      set name [get_full_name $inst]
      set clock_arrival [early_clock_arrival $name/clk $corner]
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set port [get_property $pin lib_pin_name]
        if {![dict exists $early $port]} {
          error "partition hold margins: no early clock-to-output for $port at $corner"
        }
        set ends [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1]
        if {![llength $ends]} continue
        set arrivals {}
        set endpoints {}
        foreach end $ends {
          lappend arrivals [get_property [lindex [get_property $end points] 0] arrival]
          lappend endpoints [get_full_name [get_property $end endpoint]]
        }
        set pin_arrival [tcl::mathfunc::min {*}$arrivals]
        set margin [expr {max(0.0, $pin_arrival - $clock_arrival - [dict get $early $port])}]
        set worst [expr {max($worst, $margin)}]
        incr pins

        # Give the margin to every register that the output reaches, the largest over the corners
        foreach endpoint $endpoints {
          set cell [get_cells -of_objects [get_pins $endpoint]]
          foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $clock_pin lib_pin_name] ni {CLK clk}} continue
            set key [get_full_name $clock_pin]
            if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
              dict set margins $key $margin
            }
          }
        }
      }
    }
    lappend summary [format "%s %d outputs up to %.1f ps" $corner $pins $worst]
  }

  dict for {key margin} $margins {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] [get_pins $key]
  }
  set ::partition_hold_margin_pins [dict keys $margins]
  puts [format "Partition hold margins: %s; on %d register clock pins" [join $summary ", "] [dict size $margins]]
}

# Give those clock pins the SDC's hold uncertainty again, for reports that match sign-off
proc clear_partition_hold_margins {} {
  if {[info exists ::partition_hold_margin_pins] && [llength $::partition_hold_margin_pins]} {
    set_clock_uncertainty -hold 8.0 [get_pins $::partition_hold_margin_pins]
  }
  set ::partition_hold_margin_pins {}
}
