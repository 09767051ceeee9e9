# Top clock balance on the extracted routed top
#
# The clock script balances the top's groups, branches and leaves on
# placement estimates, and the extracted top does not follow them evenly: in
# the restitched full run the west staging group (strip_0) came 40 to 50 ps
# before the partitions' mean register arrival at SS, and one far cluster of
# u_issue's slot registers (behind clkbuf_split_5) 48 ps after it, behind
# four leaf delay stages that the estimates had asked for. The flat window
# was 101.5 ps against 100.
#
# This edit runs in the top's closing stage, on sign-off's parasitics. It
# takes the partitions' mean register arrival as the target (each partition's
# clock pin arrival plus the middle of its view's clock tree path, slow
# corner) and works on the subtrees of the top's own clk tree that hold no
# partition pin, in two passes:
#   - from the root down, a subtree whose mean is more than
#     CLOCK_BALANCE_TOLERANCE after the target loses its delay stage (an
#     instance named *_delay_*, which the clock script added), and one more
#     than the tolerance before it gets a delay stage ahead of its root
#     buffer or clock gate, each only where the subtree then stays within
#     the band (target -/+ CLOCK_BALANCE_BAND) and its mean within the
#     tolerance of the target;
#   - from the leaves up, a subtree with a register after the band loses its
#     delay stage, and one with a register before it gets a stage, where none
#     of its registers then leaves the band.
# Arrivals are the slow corner's (the latest of the loaded corners), and the
# effect of each change is predicted from the stage's own delay, so that all
# decisions are taken on one timing of the routed top. Sign-off's flat clock
# check judges the result.

# Variables that the procedures below share are global, since the closing
# stage sources its edits inside a procedure.
global cb_arrival cb_under cb_shift
set block [ord::get_db_block]
set band $::env(CLOCK_BALANCE_BAND)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set dry [expr {[info exists ::env(CLOCK_BALANCE_DRY)] && $::env(CLOCK_BALANCE_DRY)}]
set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

proc ::balance_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Give the clock input of a tree cell: a buffer's A or a clock gate's CLK
proc ::balance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Give the cells from a net's driver up to the clock port, nearest first
proc ::balance_path {net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    set inst [$driver getInst]
    lappend path $inst
    set input [balance_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $path
    }
    set net [$input getNet]
  }
  error "Clock balance: no clock port within 64 cells above [$net getName]"
}

# Read the view's clock tree path of a partition
proc ::balance_view_middle {master} {
  foreach library $::env(SLOW_LIB_FILES) {
    if {[file tail $library] ne "${master}_slow.lib"} {
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> low]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> high]} {
      error "Clock balance: no clock tree path in [file tail $library]"
    }
    return [expr {($low + $high) / 2.0}]
  }
  error "Clock balance: no slow view of $master"
}

# Time the tree without the constraints' derates
# Sign-off's flat clock check measures the tree without them, and the
# partitions' views give their clock tree paths with them: the view's middle
# stands for the partition's mean register arrival to within a few
# picoseconds. The derates are put back from the level's constraints at the
# end.
unset_timing_derate

# Target: the partitions' mean register arrival
set targets {}
set fixed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_arrival [balance_arrival $inst clk]
  lappend targets [expr {$pin_arrival + [balance_view_middle [[$inst getMaster] getName]]}]
  foreach cell [balance_path [[$inst findITerm clk] getNet]] {
    dict set fixed [$cell getName] 1
  }
}
if {![llength $targets]} {
  error "Clock balance: no partition on the top"
}
set target [expr {[tcl::mathop::+ {*}$targets] / double([llength $targets])}]
set low [expr {$target - $band}]
set high [expr {$target + $band}]

# Collect the top's own clk registers and each tree cell's subtree
set cb_arrival {}
set cb_under {}
set depth {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set name [get_full_name $pin]
  dict set cb_arrival $name [get_property $pin arrival_max_rise]
  set path [balance_path [$iterm getNet]]
  set level [llength $path]
  foreach cell $path {
    dict lappend cb_under [$cell getName] $name
    dict set depth [$cell getName] [incr level -1]
  }
}
set times [dict values $cb_arrival]
puts [format "Clock balance: %d registers at %.1f to %.1f ps, target %.1f ps, band %.1f to %.1f ps" \
  [dict size $cb_arrival] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target $low $high]

# Measure the delay of one stage from the stages that the clock script added
set stage_delays {}
dict for {name level} $depth {
  set inst [$block findInst $name]
  if {[string match *_delay_* $name] && [[$inst getMaster] getName] eq [$stage_master getName]} {
    dict set stage_delays $name [expr {[balance_arrival $inst Y] - [balance_arrival $inst A]}]
  }
}
if {![dict size $stage_delays]} {
  error "Clock balance: no delay stage to measure"
}
set added_delay [lindex [lsort -real [dict values $stage_delays]] [expr {[dict size $stage_delays] / 2}]]
puts [format "Clock balance: %d delay stages in the tree, median %.1f ps" [dict size $stage_delays] $added_delay]

# Predict a subtree's arrivals with the changes so far
set cb_shift {}
proc ::predicted {name} {
  set value [dict get $::cb_arrival $name]
  if {[dict exists $::cb_shift $name]} {
    set value [expr {$value + [dict get $::cb_shift $name]}]
  }
  return $value
}
proc ::subtree_range {cell} {
  set values [lmap name [dict get $::cb_under $cell] {predicted $name}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}
proc ::shift_subtree {cell delta} {
  foreach name [dict get $::cb_under $cell] {
    set old [expr {[dict exists $::cb_shift $name] ? [dict get $::cb_shift $name] : 0.0}]
    dict set ::cb_shift $name [expr {$old + $delta}]
  }
}

# Centre each subtree on the target, from the root down
# A stage near the root moves a whole group, so groups are centred first.
set order [lsort -integer -index 1 [lmap {name level} $depth {list $name $level}]]
set removed {}
set inserted {}
foreach entry $order {
  set name [lindex $entry 0]
  if {[dict exists $fixed $name]} {
    continue
  }
  if {[dict exists $stage_delays $name]} {
    lassign [subtree_range $name] first last mean
    set delay [dict get $stage_delays $name]
    if {$mean - $target > $tolerance && $first - $delay >= $low && $mean - $delay >= $target - $tolerance} {
      puts [format "Clock balance: take out %s (%.1f ps), %d registers at %.1f to %.1f ps, mean %.1f ps" \
        $name $delay [llength [dict get $cb_under $name]] $first $last $mean]
      lappend removed $name
      shift_subtree $name [expr {-$delay}]
      continue
    }
  }
  for {set count 0} {$count < 4} {incr count} {
    lassign [subtree_range $name] first last mean
    if {!($target - $mean > $tolerance && $last + $added_delay <= $high && $mean + $added_delay <= $target + $tolerance)} {
      break
    }
    puts [format "Clock balance: a stage ahead of %s, %d registers at %.1f to %.1f ps, mean %.1f ps" \
      $name [llength [dict get $cb_under $name]] $first $last $mean]
    lappend inserted $name
    shift_subtree $name $added_delay
  }
}

# Bring the registers outside the band into it, from the leaves up
# An outlying leaf is mended nearest to it, so that its group stays put.
foreach entry [lreverse $order] {
  set name [lindex $entry 0]
  if {[dict exists $fixed $name] || [lsearch -exact $removed $name] >= 0} {
    continue
  }
  lassign [subtree_range $name] first last mean
  if {$last > $high && [dict exists $stage_delays $name]} {
    set delay [dict get $stage_delays $name]
    if {$first - $delay >= $low} {
      puts [format "Clock balance: take out %s (%.1f ps), %d registers at %.1f to %.1f ps, after the band" \
        $name $delay [llength [dict get $cb_under $name]] $first $last]
      lappend removed $name
      shift_subtree $name [expr {-$delay}]
    }
  }
  for {set count 0} {$count < 4} {incr count} {
    lassign [subtree_range $name] first last mean
    if {!($first < $low && $last + $added_delay <= $high)} {
      break
    }
    puts [format "Clock balance: a stage ahead of %s, %d registers at %.1f to %.1f ps, before the band" \
      $name [llength [dict get $cb_under $name]] $first $last]
    lappend inserted $name
    shift_subtree $name $added_delay
  }
}

# Make the changes
proc ::balance_remove {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set feed [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
proc ::balance_insert {name index} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set iterm [balance_input $inst]
  set feed [$iterm getNet]
  set stage_name clkbuf_balance_delay_$index
  set net [odb::dbNet_create $block ${stage_name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $stage_name]
  $stage setSourceType TIMING
  $stage setLocation {*}[$inst getLocation]
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
}
if {$dry} {
  puts "Clock balance: dry run, [llength $removed] stages to take out, [llength $inserted] to put in"
} else {
  foreach name $removed {
    balance_remove $name
  }
  set index 0
  foreach name $inserted {
    balance_insert $name [incr index]
  }
  puts "Clock balance: [llength $removed] stages taken out, [llength $inserted] put in"
}
set derates 0
set handle [open $::env(SMB_ROOT)/constraints/smb_top_func.sdc]
foreach line [split [read $handle] \n] {
  if {[string match "set_timing_derate *" [string trim $line]]} {
    eval [string trim $line]
    incr derates
  }
}
close $handle
if {!$derates} {
  error "Clock balance: no derates to put back from the top's constraints"
}
puts "Clock balance: $derates derates put back"
set times [lmap name [dict keys $cb_arrival] {predicted $name}]
puts [format "Clock balance: predicted registers at %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
