# Supply layer resistance, and a last hold repair before the final report

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Last hold repair on the extracted wires, with the port budgets counted from the extracted tree
# The post-route repair sources the constraints before it reads an extraction, so at_mean_arrival picks the register
# that the port budgets count from on estimated wires. On 94bdade that left two FFT input registers 0.7 ps short of
# hold at FF in sign-off, where the repair had read +5.9 ps. This step extracts a copy, reads it at both corners and
# only then sources the constraints, so that the budgets count from the register that sign-off picks. Where hold is
# under 5 ps at FF, it swaps the nearest cell ahead of the endpoint to its slower threshold twin (SLVT to LVT, LVT to
# RVT), which has the same footprint and pins, so that no wire changes. A hold-cell repair with a new detailed route
# in this stage did not converge on 94bdade (231 M1 and M2 spacing markers left after two passes), so it is not used.
set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
set spef $::env(RESULTS_DIR)/6_1_eco.spef
set copy $::env(RESULTS_DIR)/6_1_eco_extract.odb
write_db $copy
exec env ROUTE_EXTRACT_DB=$copy ROUTE_EXTRACT_SPEF=$spef openroad -no_init -exit \
  -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
  $flow_dir/route_repair.tcl > $::env(LOG_DIR)/6_1_eco_extract.log 2>@1
file delete $copy
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source [file join $flow_dir .. .. constraints bpmd_top.func.sdc]
puts [format "Final hold repair: worst hold %.2f ps at FF on the extracted wires" [worst_slack -min -corner fast]]
source [file join $flow_dir part_hold_margin.tcl]
set_partition_hold_margins {slow fast}
puts [format "Final hold repair: worst hold %.2f ps at FF with the partition output margins" [worst_slack -min -corner fast]]
# Swap the cells on each hold path under 5 ps at FF, or under 3 ps at SS, to a slower threshold flavour, from the
# endpoint back. A scan hop with no cell between the flops takes the launching flop's slower twin, unless that costs
# setup at SS; on 643c414 two such hops between tap groups missed hold at SS by 3.2 ps and at FF by 0.8 ps after the
# last routed repair round.
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set twin [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $twin] ne "NULL"} {
        return $twin
      }
    }
  }
  return ""
}
set swapped 0
foreach {corner target} {fast 5.0 slow 3.0} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $target -group_path_count 200 \
      -endpoint_path_count 1]
    if {![llength $ends]} break
    set changed 0
    set flops {}
    foreach end $ends {
      set pin [get_property $end endpoint]
      set slack [get_property $end slack]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set net [$iterm getNet]
      # the nearest cell ahead of the endpoint that still has a slower twin
      for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match bpmd_part* $master]} break
        set twin [slower_master $master]

        # A scan hop straight from the launching flop takes the flop's slower twin, if setup allows it
        if {[string match SDF* $master]} {
          if {$depth == 0 && $twin ne ""} {
            lappend flops [list [$inst getName] $master]
          } else {
            break
          }
        }
        if {$twin ne ""} {
          puts "Final hold repair: [$inst getName] $master to $twin, for [get_full_name $pin] at [format %.2f $slack] ps\
            ($corner)"
          replace_cell [get_cells [string map {\\ ""} [$inst getName]]] $twin
          incr swapped
          incr changed
          break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }

    # Take back this pass's flop swaps if they cost setup at SS
    if {[llength $flops] && [worst_slack -max -corner slow] < 5.0} {
      foreach flop $flops {
        replace_cell [get_cells [string map {\\ ""} [lindex $flop 0]]] [lindex $flop 1]
        incr swapped -1
      }
      puts "Final hold repair: [llength $flops] flop swaps taken back for setup at SS"
      break
    }
    if {!$changed} break
  }
}
puts "Final hold repair: $swapped cells swapped to a slower threshold"
clear_partition_hold_margins
puts [format "Final hold repair: worst hold %.2f ps at FF and %.2f ps at SS, worst setup %.2f ps at SS after it" \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow] [worst_slack -max -corner slow]]
