# Database with the loop registers renamed

# Give every loop register a flat name without brackets
# The names are those of a synthesis that flattens generate blocks, so the
# loop report must stop instead of timing the wrong registers.
read_db $::env(LOOP_ODB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match $::env(LOOP_REGISTERS) [string map {\\[ [ \\] ]} $name]]} {
    $inst rename [string map {\\[ _ \\] _ . _ $ _} $name]
    incr renamed
  }
}
puts "Renamed: $renamed registers"
if {$renamed == 0} {
  error "no register of $::env(LOOP_REGISTERS) to rename"
}
write_db $::env(BAD_ODB)
