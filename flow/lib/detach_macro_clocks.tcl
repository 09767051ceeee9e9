# Macro clock pins before the tree

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, and hold repair would then pad every bank
# input. The pins are hung on the register tree after the tree is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "Clock: [llength $::macro_clock_pins] SRAM clock pins taken off clk for the tree"
