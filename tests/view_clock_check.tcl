# Top view clock insertion against the flat clock check

source [file join [file dirname [info script]] .. flow lib view_liberty.tcl]

set usage "usage: tclsh tests/view_clock_check.tcl --flat DIR --slow VIEW.lib --fast VIEW.lib"
array set options {}
foreach {option value} $argv {
  if {$option ni {--flat --slow --fast} || $value eq ""} {
    puts $usage
    exit 2
  }
  set options($option) $value
}
if {[array size options] != 3} {
  puts $usage
  exit 2
}

# Allow 10 ps between a view and the flat check
# Both sides count from the clock port without its driver, so what is left is
# the flow's own extraction, from which the views are written, against
# sign-off's, which the flat check reads, and the partitions' own views behind
# their pins. 10 ps is a quarter of the 40 ps skew budget between partition
# pins, which the cluster's spine balances against these views.
set tolerance 10.0

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Compare each corner's view with its flat session
puts [format "%-6s %-5s %-4s %9s %9s %9s" corner clock path view flat difference]
foreach corner {SS FF} view [list $options(--slow) $options(--fast)] {
  set log [file join $options(--flat) func_$corner.log]
  if {[catch {
    set handle [open $log]
    set flat [read $handle]
    close $handle
  } message]} {
    fail "cannot read the flat clock session: $message"
    continue
  }
  if {[catch {
    set handle [open $view]
    set paths [liberty_tree_paths [read $handle]]
    close $handle
  } message]} {
    fail "cannot read the clock tree paths of $view: $message"
    continue
  }

  foreach clock {clk hclk} {
    set number {(-?[0-9]+\.[0-9])}
    if {![regexp -line "^VIEW $corner $clock min $number max $number port $number $number\$" $flat -> early late port_early port_late]} {
      fail "no VIEW line for $clock in $log"
      continue
    }
    foreach kind {min max} measured [list [expr {$early - $port_early}] [expr {$late - $port_late}]] {
      set key [list $kind positive_unate rise]
      if {![dict exists $paths $clock $key]} {
        fail "[file tail $view] has no $kind rise clock tree path on $clock"
        continue
      }
      set written [dict get $paths $clock $key]
      set difference [expr {$written - $measured}]
      puts [format "%-6s %-5s %-4s %9.1f %9.1f %+9.1f" $corner $clock $kind $written $measured $difference]
      if {abs($difference) > $tolerance} {
        fail [format "%s %s %s clock tree path %.1f ps in %s is %+.1f ps from the flat check's %.1f ps, over %.0f ps" \
          $corner $clock $kind $written [file tail $view] $difference $measured $tolerance]
      }
    }
  }
}

if {$failures} {
  puts "VIEW CLOCK FAIL: $failures failures"
  exit 1
}
puts "VIEW CLOCK PASS"
