# Clock tree groups and arrivals

# Give the group of a clk sink from its instance name: a pair index for the pair's spine stages, else band
# A pair's group is its input fan-out stages and the tap and mid-spine stages of its output gather. Its
# output register slice stays in the band.
proc clock_group {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {g_pair\[(\d)\]\.(u_feed/|tap_|mid_|u_tap_gate|u_mid_gate)} $name -> pair]} {
    return $pair
  }
  return band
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
