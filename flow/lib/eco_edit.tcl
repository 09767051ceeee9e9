# ECO netlist edit

# Apply a level's ECO scripts to a routed database, without placement or routing
# The closing ECO stage sources the same scripts and then legalizes and routes.
# This run writes the edited database and its netlist, so that each edit can
# be proved against the changed RTL before any routing.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]

# Edit
foreach script $::env(ECO_TCL) {
  puts "ECO edit: $script on $::env(ECO_ODB)"
  if {[catch {source $script} message]} {
    puts $::errorInfo
    error "ECO edit: $script failed: $message"
  }
}

# Write the database and the netlist
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/eco_edit.odb
write_verilog $::env(ECO_OUT)/eco_edit.v
puts "ECO edit: [expr {[llength [$block getInsts]] - $instances_before}] instances added, written to $::env(ECO_OUT)"
