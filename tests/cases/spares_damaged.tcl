# Damaged copy of a spared database

# Remove one spare of the first ECO site, and give a grid flop dont_touch
# The spare table must reject the copy on both counts.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set removed ""
set touched ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$removed eq "" && [regexp {^spare_eco\w*_0_0$} $name]} {
    set removed $name
    odb::dbInst_destroy $inst
  } elseif {$touched eq "" && [string match spare_grid_* $name] && [[$inst getMaster] isSequential]} {
    set touched $name
    $inst setDoNotTouch 1
  }
}
if {$removed eq "" || $touched eq ""} {
  error "Spares: no ECO site spare or grid flop to damage"
}
puts "Removed $removed, set dont_touch on $touched"
write_db $::env(BAD_ODB)
