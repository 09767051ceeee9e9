# Scan chain stitching

# Trace a clock net back through clock gates and buffers to its port
proc scan_clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [scan_clock_port [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [scan_clock_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Give a flop output a net if it has none
proc scan_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set db [ord::get_db]
set band 2.7
set chains_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

# Sort the scan flops into clock domains
# Spare flops have their clock tied and stay off the chains.
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "Scan: no clock port reaches [$inst getName]"
  }
  dict lappend domains $port $inst
}

dict for {clock chain_numbers} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "Scan: no flop is clocked from $clock"
  }
  set flops [dict get $domains $clock]
  set count [llength $chain_numbers]

  # Cut the domain into stripes by x, one chain each
  set by_x {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend by_x [list $x $y $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set number [lindex $chain_numbers $chain]
    set stripe [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

    # Order the stripe as a serpentine over bands of rows
    # The bands run away from the scan_out pin, so that the chain ends in the
    # band nearest to it and runs towards it there.
    set out_box [[$block findBTerm "scan_out\[$number\]"] getBBox]
    set out_x [$out_box xMin]
    set out_y [$out_box yMin]
    set band_dbu [expr {round($band * [$block getDbUnitsPerMicron])}]
    set groups [dict create]
    foreach entry $stripe {
      lassign $entry x y flop
      dict lappend groups [expr {abs($y - $out_y) / $band_dbu}] [list $x $flop]
    }
    set stripe_x [lmap entry $stripe {lindex $entry 0}]
    set centre [expr {([tcl::mathfunc::min {*}$stripe_x] + [tcl::mathfunc::max {*}$stripe_x]) / 2}]
    set last_forward [expr {$out_x >= $centre}]
    set bands [lsort -integer -decreasing [dict keys $groups]]
    set index [llength $bands]
    set ordered {}
    foreach distance $bands {
      incr index -1
      set forward [expr {$index % 2 == 0 ? $last_forward : !$last_forward}]
      set direction [expr {$forward ? "-increasing" : "-decreasing"}]
      foreach entry [lsort -integer -index 0 $direction [dict get $groups $distance]] {
        lappend ordered [lindex $entry 1]
      }
    }

    # Keep synchronizer first stages off the chain end
    set first_stages {}
    set others {}
    foreach flop $ordered {
      if {[string match */stage1* [$flop getName]]} {
        lappend first_stages $flop
      } else {
        lappend others $flop
      }
    }
    set ordered [concat $first_stages $others]

    # Connect the chain from scan_in, through a port buffer, to scan_out
    # The flow buffers its ports before the chains exist, when scan_in
    # drives nothing, so the chain gets its input buffer here.
    set in_bterm [$block findBTerm "scan_in\[$number\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_port_$number"]
      $in_bterm connect $in_net
    }
    set in_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$number"]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$number"]
    [$in_buffer findITerm Y] connect $previous
    set pin [$in_bterm getBBox]
    $in_buffer setLocation [$pin xMin] [$pin yMin]
    $in_buffer setPlacementStatus PLACED
    foreach flop $ordered {
      set iterm [$flop findITerm SI]
      $iterm disconnect
      $iterm connect $previous
      set previous [scan_output_net $flop]
    }

    # Drive scan_out from the last flop through its port buffer
    set port_net [[$block findBTerm "scan_out\[$number\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set old NULL
      if {$driver ne ""} {
        odb::dbInst_destroy $driver
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$number"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      set pin [[$block findBTerm "scan_out\[$number\]"] getBBox]
      $buffer setLocation [$pin xMin] [$pin yMin]
      $buffer setPlacementStatus PLACED
    }

    # Remove a tie cell that drives nothing now
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }

    puts $chains_file "chain $number $clock [llength $ordered]"
    foreach flop $ordered {
      puts $chains_file "  [$flop getName]"
    }
    puts "Scan: chain $number on $clock, [llength $ordered] flops"
  }
}
close $chains_file
