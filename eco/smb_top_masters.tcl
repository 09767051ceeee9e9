# Top ECO 2: slices on the view with the nonfinite pin

source $::env(FLOW_DIR)/lib/eco_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Give the slices the view with the nonfinite pin
# A master in the database takes no new pin, so the slice view of this
# revision is read as a library of its own and each slice instance is built
# again on it, at its place, with every connection it had.
set slice_lef ""
foreach lef [expr {[info exists ::env(ECO_SLICE_LEF)] ? $::env(ECO_SLICE_LEF) : $::env(ADDITIONAL_LEFS)}] {
  if {[file tail $lef] eq "smb_slice.lef"} {
    set slice_lef $lef
  }
}
if {$slice_lef eq ""} {
  error "ECO: no smb_slice.lef among the views"
}
set slice_library [odb::read_lef $db $slice_lef]
set slice_master [$slice_library findMaster smb_slice]
if {$slice_master eq "NULL" || [$slice_master findMTerm nonfinite] eq "NULL"} {
  error "ECO: $slice_lef has no smb_slice with a nonfinite pin"
}
puts "ECO 2: slice view with nonfinite from $slice_lef"

for {set slice 0} {$slice < 4} {incr slice} {
  set old [eco_inst u_slice$slice]
  if {[[$old getMaster] findMTerm nonfinite] ne "NULL"} {
    error "ECO: u_slice$slice has a nonfinite pin already"
  }
  set old_master [$old getMaster]
  set location [$old getLocation]
  set orient [$old getOrient]
  set status [$old getPlacementStatus]
  set connections {}
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $slice_master u_slice$slice]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  puts "ECO 2: u_slice$slice rebuilt on the new view with [expr {[llength $connections] / 2}] connections"
}

# Drop the slice master of the base
# The router looks masters up by name and took the old one, which has no
# nonfinite pin (DRT-0404).
odb::dbMaster_destroy $old_master
puts "ECO 2: the base's smb_slice master removed"
