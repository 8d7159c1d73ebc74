# Clock and slack figures of the top

# Report setup and hold at each corner
proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Find the flops that a net reaches through buffers and inverters, or that reach it
proc port_flops {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[string match SDFH* $master]} {
        lappend found $inst
      } elseif {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
        lappend found {*}[port_flops [[$inst findITerm Y] getNet] in [expr {$depth - 1}]]
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[string match SDFH* $master]} {
        lappend found $inst
      } elseif {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
        lappend found {*}[port_flops [[$inst findITerm A] getNet] out [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Give the clock pins of the registers behind the ports that match a pattern
proc port_register_pins {pattern} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    foreach inst [port_flops [$bterm getNet] $direction 8] {
      lappend pins [string map {\\ ""} [$inst getName]]/CLK
    }
  }
  return [lsort -unique $pins]
}

# Report the arrivals of the band, the taps, the partition pins and the port registers at both corners
proc report_clock_figures {} {
  set block [ord::get_db_block]
  set groups [register_clock_pins]
  set all_pins [concat {*}[dict values $groups]]
  set port_pins [concat [port_register_pins fft_*] [port_register_pins ang_*]]
  set register_pins [lmap pin [all_registers -clock [get_clocks reg_clk] -clock_pins -edge_triggered] {get_full_name $pin}]
  foreach corner {slow fast} {
    lassign [arrival_spread $all_pins $corner] mean earliest latest
    puts [format "clock %s: %d clk registers, mean %.1f ps, %.1f to %.1f" $corner [llength $all_pins] $mean $earliest $latest]
    dict for {group pins} $groups {
      lassign [arrival_spread $pins $corner] group_mean group_earliest group_latest
      set line [format "clock %s: %-4s %4d registers, mean %.1f ps, %.1f to %.1f" $corner $group [llength $pins] \
        $group_mean $group_earliest $group_latest]
      if {$group ne "band"} {
        set tap [clock_arrival clock_tap_$group/A $corner]
        set partitions [arrival_spread [list u_part[expr {2 * $group}]/clk u_part[expr {2 * $group + 1}]/clk] $corner]
        append line [format ", tap input %.1f ps, partition clock pins %.1f ps" $tap [lindex $partitions 0]]
      }
      puts $line
    }
    lassign [arrival_spread $port_pins $corner] port_mean port_earliest port_latest
    puts [format "clock %s: %d band port registers, insertion %.1f ps, %.1f to %.1f, furthest %.1f ps from the mean" \
      $corner [llength $port_pins] $port_mean $port_earliest $port_latest \
      [expr {max($port_latest - $mean, $mean - $port_earliest)}]]
    foreach inst [$block getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        set sram [clock_arrival [$inst getName]/clk $corner]
        puts [format "clock %s: table SRAM clock %.1f ps, %.1f ps behind the mean" $corner $sram [expr {$sram - $mean}]]
      }
    }
    lassign [arrival_spread $register_pins $corner] reg_mean reg_earliest reg_latest
    puts [format "clock %s: %d reg_clk registers, mean %.1f ps, %.1f to %.1f" $corner [llength $register_pins] \
      $reg_mean $reg_earliest $reg_latest]
  }
}

# Count the hold buffers that repair added
proc report_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  puts "hold buffers: $count"
}
