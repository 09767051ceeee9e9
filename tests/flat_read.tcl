# Flat netlist and parasitics of every level

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$status} {
    puts -nonewline $text
    error $result
  }
  return $text
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Read the corner's libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty [need_file $lib]
}

# Read every level's netlist and link the top
set folders [dict create smb_top $::env(FLAT_TOP) smb_slice $::env(FLAT_SLICE) smb_stats $::env(FLAT_STATS)]
foreach level {smb_slice smb_stats smb_top} {
  set netlist [need_file [dict get $folders $level]/layout/final.v]
  puts "Flat: reading $netlist"
  read_verilog $netlist
}
set link_log [capture link_design smb_top]
puts -nonewline $link_log

# Check that only cells without pins are black boxes
# Tap and other physical cells have no Liberty view and no pins, so they
# link as empty black boxes. Anything with pins would drop out of timing.
set black_boxes {}
foreach {line name} [regexp -all -inline {module (\S+) not found} $link_log] {
  lappend black_boxes $name
}
foreach module [lsort -unique $black_boxes] {
  set cells [get_cells -hierarchical -quiet -filter "ref_name == $module"]
  set pins [get_pins -quiet -of_objects $cells]
  if {[llength $pins]} {
    fail "$module has no Liberty or netlist, and [llength $cells] instances of it have [llength $pins] pins"
  }
}

# Find the partition instances
set partitions {}
foreach level {smb_slice smb_stats} count {4 1} {
  set instances [get_cells -quiet -filter "ref_name == $level"]
  if {[llength $instances] != $count} {
    error "found [llength $instances] instances of $level in smb_top, expected $count"
  }
  foreach instance $instances {
    if {![get_property $instance is_hierarchical]} {
      error "[get_full_name $instance] did not link to the $level netlist"
    }
    lappend partitions [get_full_name $instance] $level
  }
}

# Count the SRAMs, which are timed by their Liberty
set srams {}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set srams [concat $srams [get_cells -hierarchical -quiet -filter "ref_name == $macro"]]
}
puts "Flat: [llength $srams] SRAM instances"
if {[llength $srams] != 18} {
  fail "found [llength $srams] SRAM instances, expected 18"
}

# Read the parasitics of every level
# A name that the netlist lacks is only a warning in read_spef, but it
# means that the SPEF belongs to another netlist.
set spef [need_file [dict get $folders smb_top]/parasitics/$corner.spef]
puts "Flat: reading $spef"
set spef_log [capture read_spef $spef]
foreach {instance level} $partitions {
  set spef [need_file [dict get $folders $level]/parasitics/$corner.spef]
  puts "Flat: reading $spef into $instance"
  append spef_log [capture read_spef -path $instance $spef]
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
if {$spef_warnings} {
  puts [join [lrange [split $spef_log "\n"] 0 19] "\n"]
  fail "$spef_warnings warnings while reading the parasitics"
}

# Check the annotation of every loaded net
# Dummy clock loads and unused input ports drive no load, so their missing
# parasitics change nothing. They are counted apart, and a driver that
# cannot be found again counts as loaded.
set annotation [capture report_parasitic_annotation -report_unannotated]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded {}
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (unannotated|partially)} $name -> section] || $name eq "" || $section ne "unannotated"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "Flat: $unannotated unannotated drivers, $unloaded of them without load, $partial partially annotated"
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers have no parasitics, first [lrange $loaded 0 4]"
}
if {$partial} {
  fail "$partial drivers are partially annotated"
}
