# Partition abstract and timing view

# Load the placed partition with one corner's libraries
# Each corner is written in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output, which
# would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints without driving cells
# write_timing_model would count the clock port's driver into every arc.
set ::timing_view 1
read_sdc $::env(SMB_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the Liberty view of this corner
write_timing_model -library_name ${design}_$corner $::env(VIEWS)/${design}_$corner.lib
puts "Views: wrote ${design}_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
  puts "Views: wrote $design.lef"
}
