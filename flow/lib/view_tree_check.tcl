# Clock tree path order of written views

source [file join [file dirname [info script]] view_liberty.tcl]

if {![llength $argv]} {
  puts "usage: tclsh flow/lib/view_tree_check.tcl VIEW.lib ..."
  exit 2
}

# Hold every clock pin's minimum to its maximum, per sense and edge
set failures 0
foreach view $argv {
  if {[catch {
    set stream [open $view]
    set text [read $stream]
    close $stream
    set paths [liberty_tree_paths $text]
  } message]} {
    puts "FAIL: cannot read the clock tree paths of $view: $message"
    incr failures
    continue
  }
  if {![dict size $paths]} {
    puts "FAIL: $view has no clock tree path"
    incr failures
    continue
  }
  dict for {pin arcs} $paths {
    foreach sense {positive_unate negative_unate} {
      foreach edge {rise fall} {
        set low [list min $sense $edge]
        set high [list max $sense $edge]
        set found [expr {[dict exists $arcs $low] + [dict exists $arcs $high]}]
        if {$found == 0} {
          continue
        }
        if {$found == 1} {
          puts "FAIL: [file tail $view] $pin $sense $edge has only one of the minimum and maximum clock tree paths"
          incr failures
          continue
        }
        set minimum [dict get $arcs $low]
        set maximum [dict get $arcs $high]
        puts [format "Views: %s %s %s %s clock tree path %.1f to %.1f ps" [file tail $view] $pin $sense $edge $minimum $maximum]
        if {$minimum > $maximum} {
          puts [format "FAIL: %s %s %s %s minimum clock tree path %.1f ps is above the maximum %.1f ps" \
            [file tail $view] $pin $sense $edge $minimum $maximum]
          incr failures
        }
      }
    }
  }
}
if {$failures} {
  puts "Views: $failures clock tree path failures"
  exit 1
}
puts "Views: every clock tree path minimum is at most its maximum"
