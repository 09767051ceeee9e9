# Top clock tree

# Estimate clock wires on M5
# The platform's default clock wire RC is 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um, so the default would oversize the tree.
set_wire_rc -clock -layer M5

# Take the partition clock pins off clk
# The tree builder would put the partitions on a macro tree that reaches
# their pins at the time of the top's registers, while their own registers
# sit one partition insertion later. They get a trunk of their own after the
# tree is built.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "Clock: [llength $::partition_clock_pins] partition clock pins taken off clk for the tree"
