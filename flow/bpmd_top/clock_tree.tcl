# Clock tree groups and arrivals

# Give the group of a clk sink, an instance or a pin, from where it stands: the band below the lowest partitions,
# else the pair whose partitions' centre line is nearest. Grouping by place keeps each tap's tree short, since the
# placer puts a pair's mid-spine stages anywhere between the band and the pair.
proc clock_group {name} {
  global clock_group_lines clock_band_top
  set block [ord::get_db_block]
  if {![info exists clock_group_lines]} {
    set dbu [$block getDbUnitsPerMicron]
    set clock_band_top 1e12
    set clock_group_lines {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "bpmd_part"} continue
      regexp {(\d+)\D*$} [$inst getName] -> index
      set box [$inst getBBox]
      set clock_band_top [expr {min($clock_band_top, [$box yMin])}]
      dict set clock_group_lines [expr {$index / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[dict size $clock_group_lines] != 4} {
      error "clock_group: found [dict size $clock_group_lines] pairs of partitions, expected 4"
    }
  }
  # Take an odb instance name, or a timing pin name, whose brackets carry no escapes
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  }
  if {$inst eq "NULL"} {
    error "clock_group: no instance $name"
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $clock_band_top} {
    return band
  }
  set best ""
  dict for {pair line} $clock_group_lines {
    if {$best eq "" || abs($y - $line) < $distance} {
      set best $pair
      set distance [expr {abs($y - $line)}]
    }
  }
  return $best
}

# Give the clock port that a net comes from, through buffers and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the clock pins of the scan flops on clk, by group
proc register_clock_pins {} {
  set groups {band {} 0 {} 1 {} 2 {} 3 {}}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    set name [get_full_name $pin]
    dict lappend groups [clock_group $name] $name
  }
  return $groups
}

# Give the clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner]} continue
      if {$path_corner ne $corner} continue
      lappend times [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated clock reaches $pin at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Give the mean, earliest and latest clock arrival over pins at one corner
proc arrival_spread {pins corner} {
  set times [lmap pin $pins {clock_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Give the partition's internal clock latency from its view at one corner, in ps
# A view written with an ideal clock has a zero minimum clock tree path, and its arcs carry no latency.
proc partition_latency {corner} {
  set view [lsearch -inline [split $::env([string toupper $corner]_LIB_FILES)] *bpmd_part_*.lib]
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> early]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> late]} {
    error "no clock tree path on the clk pin of $view"
  }
  if {$early == 0.0} {
    return 0.0
  }
  return $late
}

# Put a buffer in front of an instance's input, beside it, and give the buffer's name
proc insert_pad {inst input master name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $input]
  set net [$iterm getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set padded [odb::dbNet_create $block ${name}_net]
  $padded setSigType CLOCK
  $iterm disconnect
  $iterm connect $padded
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $name
}
