# After detailed placement

# Fix the legalized spares
# Later legalization and repair then leave them where the flow put them.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "Spares: $spares cells fixed"

source $::env(FLOW_DIR)/lib/connect_supplies.tcl
