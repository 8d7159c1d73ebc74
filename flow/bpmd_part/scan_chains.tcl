# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# Collect the functional scan flops with their centres
# The spare flops stay off the chains with their scan pins tied low, so that a later change can take
# them without breaking a chain.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops found"
}

# Set aside, for the end of each chain, the register that takes a value in reset nearest its scan_out pin
# A chain that ends on one shows a known scan_out from the first cycle after reset, where a data register would
# leave it unknown. The patterns name the registers that the RTL clears in reset.
proc is_reset_register {name} {
  foreach pattern {u_accumulator/sum* u_accumulator/beat_select* u_accumulator/vc_valid* u_accumulator/clipped*
      u_ports.write_valid* u_ports.read_valid* u_ports.link_in*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set chain_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set out_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set best -1
  set index 0
  foreach flop $flops {
    if {[is_reset_register [[lindex $flop 0] getName]]} {
      set distance [expr {abs([lindex $flop 1] - [$out_box xMin]) + abs([lindex $flop 2] - [$out_box yMin])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no register cleared in reset is left for the end of chain $chain"
  }
  lappend chain_ends [lindex $flops $nearest]
  set flops [lreplace $flops $nearest $nearest]
  puts [format "Chain %d ends on %s, %.1f um from its scan_out pin" $chain [[lindex $chain_ends end 0] getName] \
    [expr {$best / double($dbu)}]]
}
set total [llength $flops]

# Cut the flops into horizontal groups of equal count, chain 0 at the south end beside the scan pins
set flops [lsort -integer -index 2 $flops]
set groups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  lappend groups [lrange $flops $first $last]
}

# Order each group in an even number of strips, west along one and east along the next, so that
# each chain starts and ends at the east edge where its pins are
set strip_height [expr {5.4 * $dbu}]
set orders {}
foreach group $groups {
  set bottom [lindex $group 0 2]
  set top [lindex $group end 2]
  set strips [expr {max(2, 2 * round(($top - $bottom) / $strip_height / 2.0))}]
  set height [expr {max(1.0, double($top - $bottom + 1) / $strips)}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $group {
      set index [expr {min($strips - 1, int(([lindex $flop 2] - $bottom) / $height))}]
      if {$index == $strip} {
        lappend members $flop
      }
    }
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 1 $members]
    } else {
      lappend order {*}[lsort -integer -increasing -index 1 $members]
    }
  }
  lappend orders [concat $order [list [lindex $chain_ends [llength $orders]]]]
}

# Remove the tie cells that held the scan inputs since the flop swap
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

# Stitch each chain through a buffer at each of its ports
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_box [[lindex [$in_port getBPins] 0] getBBox]
  set out_box [[lindex [$out_port getBPins] 0] getBBox]

  # Buffer the scan input next to its pin
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set link [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm A] connect [$in_port getNet]
  [$input_buffer findITerm Y] connect $link
  $input_buffer setLocation [expr {[$in_box xMin] - 4 * $dbu}] [$in_box yMin]
  $input_buffer setPlacementStatus PLACED

  # Join each flop's scan input to the inverted output of the flop before it
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      error "[$inst getName] has no scan enable"
    }
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_[$inst getName]]
      [$inst findITerm QN] connect $link
    }
    puts $report "$chain [$inst getName]"
  }

  # Replace the tie on the scan output by a buffer from the last flop
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $link
  [$output_buffer findITerm Y] connect $out_net
  $output_buffer setLocation [expr {[$out_box xMin] - 4 * $dbu}] [$out_box yMin]
  $output_buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $order] flops from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}
close $report

# Connect and legalize the port buffers
global_connect
detailed_placement
check_placement
