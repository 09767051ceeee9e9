# SLVT-heavy copy of a database

# Swap every other logic cell to its SLVT twin
# The floorplan check must reject the copy, since half the cells exceed the 25% share.
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr count
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$count % 2 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Swapped $swapped of $count logic cells to SLVT"
write_db $::env(BAD_ODB)
