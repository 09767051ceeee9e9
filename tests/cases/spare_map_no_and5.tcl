# Database without AND5 spares at the ECO 1 site

# Remove the AND5 spares of the max-select loop's clusters
# ECO 1 needs one AND5 in LVT there, and the grid clusters hold none, so the
# spare mapping must stop with a miss.
read_db $::env(SPARE_MAP_ODB)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_eco1_* [$inst getName]] && [string match AND5x* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed: $removed AND5 spares"
if {$removed == 0} {
  error "no AND5 spare at the ECO 1 site of $::env(SPARE_MAP_ODB)"
}
write_db $::env(BAD_ODB)
