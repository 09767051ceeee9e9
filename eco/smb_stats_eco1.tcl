# Statistics unit ECO 1: masked row

# The register u_scale/operand_smaller[31] takes smaller[31] && !masked, where
# masked means that both maxima are -inf. Both maxima reach the operand
# registers as larger and smaller, and the pair is always the incoming and
# the running maximum in some order. So masked is taken from larger and
# smaller, and the running maximum, which has no net of its own after
# synthesis, is never tapped.

source $::env(FLOW_DIR)/lib/eco_procs.tcl
set block [ord::get_db_block]
set ::eco_added {}

# Check the start point
set register [eco_inst {u_scale/operand_smaller[31]$_DFF_P_}]
set sign [eco_net {u_scale/smaller[31]}]
set data_pin [$register findITerm D]
if {[$data_pin getNet] ne $sign} {
  error "ECO: [$register getName]/D is not on [$sign getName]; the edit is applied already or the netlist differs"
}
puts "ECO 1: [$register getName] at [$register getLocation], D on [$sign getName]"

# Compare a bus with a constant, as AND groups of its one bits and OR groups of its zero bits
# Returns {ones nonzero} lists of group outputs.
proc eco_bus_groups {prefix bus ones zeros} {
  set one_gates {}
  set zero_gates {}
  set index 0
  foreach group $ones {
    set master [expr {[llength $group] == 5 ? "AND5x1_ASAP7_75t_L" : "AND[llength $group]x1_ASAP7_75t_L"}]
    set pins {}
    foreach bit $group letter {A B C D E} {
      if {$bit ne ""} {
        lappend pins $letter [eco_net "$bus\[$bit\]"]
      }
    }
    lappend one_gates [eco_gate $master "${prefix}_ones_$index" $pins]
    incr index
  }
  set index 0
  foreach group $zeros {
    set master "OR[llength $group]x1_ASAP7_75t_L"
    set pins {}
    foreach bit $group letter {A B C D E} {
      if {$bit ne ""} {
        lappend pins $letter [eco_net "$bus\[$bit\]"]
      }
    }
    lappend zero_gates [eco_gate $master "${prefix}_nonzero_$index" $pins]
    incr index
  }
  return [list $one_gates $zero_gates]
}

# Match larger to -inf (ff800000)
# The gates are LVT. The new branch starts on the max-select loop and ends at
# the operand register five gates later, which left 67 ps of setup slack at SS
# in RVT and 135 ps in LVT on placement estimates.
set fraction_groups {{22 21 20 19 18} {17 16 15 14 13} {12 11 10 9 8} {7 6 5 4 3} {2 1 0}}
lassign [eco_bus_groups masked_row_larger select_max {{31 30 29 28 27} {26 25 24 23}} $fraction_groups] \
  larger_ones larger_nonzero

# Match smaller[30:0] to the magnitude of -inf; its sign is ANDed at the end
lassign [eco_bus_groups masked_row_smaller u_scale/smaller {{30 29 28 27} {26 25 24 23}} $fraction_groups] \
  smaller_ones smaller_nonzero

# Place the first rank beside the buses that it reads
foreach gate [concat $larger_ones $larger_nonzero $smaller_ones $smaller_nonzero] {
  eco_place $gate
}

# Reduce the groups
set pins {}
foreach gate $larger_nonzero letter {A B C D E} {
  lappend pins $letter [eco_out $gate]
}
set larger_fraction [eco_gate OR5x1_ASAP7_75t_L masked_row_larger_fraction $pins]

set pins {}
foreach gate $smaller_nonzero letter {A B C D E} {
  lappend pins $letter [eco_out $gate]
}
set smaller_fraction [eco_gate OR5x1_ASAP7_75t_L masked_row_smaller_fraction $pins]

set pins {}
foreach gate [concat $larger_ones $smaller_ones] letter {A B C D} {
  lappend pins $letter [eco_out $gate]
}
set exponents [eco_gate AND4x1_ASAP7_75t_L masked_row_exponents $pins]

foreach gate [list $larger_fraction $smaller_fraction $exponents] {
  eco_place $gate
}

# Form masked, inverted
set fractions_zero [eco_gate NOR2x1_ASAP7_75t_L masked_row_fractions_zero \
  [list A [eco_out $larger_fraction] B [eco_out $smaller_fraction]]]
eco_place $fractions_zero

set not_masked [eco_gate NAND2x1_ASAP7_75t_L masked_row_not_masked \
  [list A [eco_out $exponents] B [eco_out $fractions_zero]]]

# Clear the operand's sign on a masked row, beside its register
$data_pin disconnect
set sign_gate [eco_gate AND2x2_ASAP7_75t_L masked_row_operand_sign \
  [list A $sign B [eco_out $not_masked]]]
$data_pin connect [eco_out $sign_gate]
eco_place $sign_gate
eco_place $not_masked

# Report the added cells and where they went
eco_report "ECO 1"
