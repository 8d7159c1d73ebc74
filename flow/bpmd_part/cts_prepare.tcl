# Clock tree preparation

set block [ord::get_db_block]

# Take the SRAM clock pins off the register tree
# The SRAMs get their own earlier branch once the register tree is built.
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  [$inst findITerm clk] disconnect
  incr released
}
puts "Released the clock pins of $released SRAMs"

# Estimate clock wires on M5, which the tree uses, rather than the platform's average
set_wire_rc -clock -layer M5
