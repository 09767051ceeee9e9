# Scan flop replacement

# Replace every plain flop by its scan twin
# Synthesis maps only to DFFHQN flops (DFFHQx4 is kept out), and each has an
# SDFH twin with the same drive and the same inverting output. The scan input
# is tied to the flop's own output net until the chains are stitched after
# global placement, which keeps the data path unchanged in function mode.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "Scan: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    continue
  }

  # Recreate the flop under its own name, since odb swaps only equal pin sets
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $inst_name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "Scan: [$inst getName] is a [$master getName], which has no scan twin"
  }
}
puts "Scan: $swapped flops replaced by SDFH scan flops"

# Hand the committed constraints to the later stages
# Recreating a flop drops it from every exception that names it, and
# write_sdc then writes those exceptions with empty object lists, which the
# next stage cannot read. The later stages read the committed constraints
# again instead, and they find the new flops by the same queries.
proc ::orfs_write_sdc {output_file} {
  file copy -force $::env(FLOW_DIR)/lib/flow.sdc $output_file
  puts "Scan: wrote [file tail $output_file] from the committed constraints"
}
