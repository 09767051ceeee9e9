# Placement gate for CI

# Load the placed database and the committed constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(SMB_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

# Report unconstrained endpoints
# The make target fails on this report and on any name that matched nothing.
puts "Check: unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints

# Check every macro for a legal place
puts "Check: macro placement"
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "FAIL: $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: $name lies outside the core"
    incr failures
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    puts "FAIL: $name is off the site grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr failures
    }
  }
}
puts "Check: [llength $macros] macros"

# Check that every supply pin is on its net and every grid shape is joined
puts "Check: supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr loose
    }
  }
}
incr failures $loose

# Check the grid shapes only, since cells are not yet on their rows
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || $result != 1} {
    puts "FAIL: the $net grid has unconnected shapes"
    incr failures
  }
}

if {$failures > 0} {
  error "Placement gate: $failures failures"
}
puts "Placement gate: macros legal, supplies connected"
