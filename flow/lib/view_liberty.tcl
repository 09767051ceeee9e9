# Clock tree paths in Liberty text

# Find the index of the brace that closes the one at open
proc ::liberty_block_end {text open} {
  set depth 0
  set index $open
  while {[regexp -indices -start $index {[{}]} $text brace]} {
    set index [lindex $brace 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
    incr index
  }
  error "unbalanced braces after character $open"
}

# List the pin groups as {name first last}, from the header to the closing brace
proc ::liberty_pins {text} {
  set pins {}
  foreach {header name} [regexp -all -indices -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $text] {
    set first [lindex $header 0]
    set last [liberty_block_end $text [lindex $header 1]]
    lappend pins [string range $text {*}$name] $first $last
  }
  return $pins
}

# List the clock tree arcs of one pin group as {kind sense rise fall first last}
# The values are in the library's time unit, and first and last bound the
# timing group within the text.
proc ::liberty_tree_arcs {text first last} {
  set arcs {}
  set index $first
  while {[regexp -indices -start $index {timing\s*\(\s*\)\s*\{} $text header] && [lindex $header 0] < $last} {
    set open [lindex $header 1]
    set close [liberty_block_end $text $open]
    set index $close
    set group [string range $text $open $close]
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $group -> kind]} {
      continue
    }
    set sense positive_unate
    regexp {timing_sense\s*:\s*"?(\w+)} $group -> sense
    set values {}
    foreach edge {rise fall} {
      set pattern [string map [list EDGE $edge] {cell_EDGE\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"}]
      if {[regexp $pattern $group -> value]} {
        lappend values $value
      } else {
        lappend values ""
      }
    }
    lappend arcs [list $kind $sense {*}$values $open $close]
  }
  return $arcs
}

# Give the clock tree paths of every pin as {pin {kind sense edge} value}
proc ::liberty_tree_paths {text} {
  set paths [dict create]
  foreach {pin first last} [liberty_pins $text] {
    foreach arc [liberty_tree_arcs $text $first $last] {
      lassign $arc kind sense rise fall
      foreach edge {rise fall} value [list $rise $fall] {
        if {$value ne ""} {
          dict set paths $pin [list $kind $sense $edge] $value
        }
      }
    }
  }
  return $paths
}

# Set the positive-unate clock tree paths of one pin
# values is a dict {kind edge} picoseconds, and every arc that it names must
# already be in the text.
proc ::liberty_set_tree_paths {text pin values} {
  foreach {name first last} [liberty_pins $text] {
    if {$name ne $pin} {
      continue
    }

    # Rewrite from the end, so that earlier indices stay valid
    set done {}
    foreach arc [lreverse [liberty_tree_arcs $text $first $last]] {
      lassign $arc kind sense rise fall open close
      if {$sense ne "positive_unate"} {
        continue
      }
      set group [string range $text $open $close]
      foreach edge {rise fall} {
        if {![dict exists $values [list $kind $edge]]} {
          continue
        }
        set value [format %.5f [dict get $values [list $kind $edge]]]
        set pattern [string map [list EDGE $edge] {(cell_EDGE\s*\([^)]*\)\s*\{\s*values\s*\(\s*")[-+0-9.eE]+"}]
        if {![regsub $pattern $group "\\1$value\"" group]} {
          error "no $kind $edge clock tree path on $pin"
        }
        lappend done [list $kind $edge]
      }
      set text [string replace $text $open $close $group]
    }
    foreach key [dict keys $values] {
      if {$key ni $done} {
        error "no positive-unate [join $key " "] clock tree path on $pin"
      }
    }
    return $text
  }
  error "no pin $pin"
}
