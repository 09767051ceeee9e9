# Abstract and timing views

# Load the level with one corner's libraries
# Each corner is written in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output, which
# would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set stage $::env(VIEW_STAGE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Read every escaped name in its plain form
# Under a kept module the tree builder escapes the slashes in its names,
# while the top's copied clock gates hold plain slashes. Only plain names
# and sign-off's divider give every net its parasitics when read back.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Read the constraints without driving cells
# write_timing_model would count the clock port's driver into every arc.
# After the tree the port budgets count from its mean arrival.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(SMB_FUNC_SDC)

# Extract the routed wires, or estimate them on a placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Time the wires as read back from SPEF
  # Delays on the extraction held in the session came out far shorter than on
  # the same parasitics read from a file, as sign-off reads them: 127 ps
  # against about 165 ps of the slice's clock insertion at the slow corner.
  set spef $::env(VIEWS)/${design}_$corner.spef
  write_spef $spef

  # Read it back with sign-off's divider
  set handle [open $spef]
  set text [read $handle]
  close $handle
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}
puts "Views: $stage of $design at the $corner corner"

# Write the Liberty view of this corner
write_timing_model -library_name ${design}_$corner $::env(VIEWS)/${design}_$corner.lib
puts "Views: wrote ${design}_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
  puts "Views: wrote $design.lef"
}
