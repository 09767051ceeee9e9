# Scan chain report of an edited database

# Read the edited database and the chain report of its start
# An ECO links new flops into existing chains, so the report that stitching
# wrote for the base no longer gives their lengths. Each chain keeps its clock.
read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]
set clocks [dict create]
set file [open $::env(CHAINS_START)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number clock count]} {
    dict set clocks $number $clock
  }
}
close $file

# Collect the sinks of a net and of the buffers that repair put on it
proc sinks_through_buffers {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# Trace each chain from its scan input to its scan output
set report {}
dict for {number clock} $clocks {
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set flops {}
  set reached 0
  while {[llength $flops] <= 5000} {
    set next ""
    foreach sink [sinks_through_buffers $net] {
      if {$sink eq $out_port} {
        set reached 1
      } elseif {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
        set next [$sink getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} {
    error "Chains: chain $number does not reach scan_out\[$number\] after [llength $flops] flops"
  }
  lappend report "chain $number $clock [llength $flops]"
  foreach name $flops {
    lappend report "  $name"
  }
  puts "Chains: chain $number on $clock, [llength $flops] flops"
}

# Write the report beside the database
set file [open $::env(CHAINS_OUT) w]
puts $file [join $report "\n"]
close $file
puts "Chains: wrote $::env(CHAINS_OUT)"
