# Partition black boxes

# Strip the parameters that the RTL front end leaves on black-box cells
# They do not change a hardened partition, and the timer's netlist reader
# cannot parse a parameter list on a cell that it knows from Liberty only.
foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  set names [lsort -unique [regexp -all -inline -line {^\s*parameter \\\S+} $text]]
  foreach name $names {
    regsub {^\s*parameter \\} $name "" name
    setparam -unset $name t:$module
  }
  puts "Black boxes: [llength $names] parameters removed from $module cells"
}
