# Closed database with one unlisted net taken apart

# Read the closed database and its list of routed nets
read_db $::env(CLOSE_OUTPUT)
set named {}
set list_file [open $::env(CLOSE_LIST)]
foreach line [split [read $list_file] \n] {
  if {[lindex $line 0] eq "net"} {
    dict set named [lindex $line 1] 1
  }
}
close $list_file

# Remove the wire of the first routed signal net that the list leaves out
# Its route then differs from the input's, as if the router had taken it up.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && ![dict exists $named [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    puts "Extra: removed the wire of [$net getName]"
    break
  }
}
write_db $::env(BAD_ODB)
