# Layout views of a placed database

set out $::env(LAYOUT_OUT)
file mkdir $out/layout

# Load the database with the slow libraries
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Write the netlist
write_verilog $out/layout/final.v
puts "Placed views: wrote $out/layout/final.v"

# Write estimated parasitics under both corner names
# ASAP7 has one set of layer RC values, so the two files are the same.
if {$::env(LAYOUT_PARASITICS) ne "none"} {
  file mkdir $out/parasitics
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -$::env(LAYOUT_PARASITICS) -spef_file $out/parasitics/SS.spef
  file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
  puts "Placed views: wrote $out/parasitics from the $::env(LAYOUT_PARASITICS) estimate"
}
