# Stage delays by end register

# Group flop data pins by the register name on their output net
set groups [dict create]
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_property $cell ref_name]
  if {![string match DFF* $library_cell]} {
    continue
  }
  set output_pin [get_pins -of_objects $cell -filter "direction == output"]
  set register [get_full_name [get_nets -of_objects $output_pin]]
  regsub {\[[0-9]+\]$} $register "" register
  regsub {^u_unit\.} $register "" register
  dict lappend groups $register [get_pins -of_objects $cell -filter "direction == input && name == D"]
}

# Report arrival plus setup of the worst path into each register
set worst_stage 0
set worst_register ""
foreach register [lsort [dict keys $groups]] {
  set paths [find_timing_paths -to [dict get $groups $register] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set path [lindex $paths 0]
  set stage [expr {round($period - $uncertainty - [get_property $path slack])}]
  puts "STAGE $stage $register"
  if {$stage > $worst_stage} {
    set worst_stage $stage
    set worst_register $register
  }
}
puts "WORST $worst_stage $worst_register"
report_checks -path_delay max -fields {fanout cap slew net} -digits 1
