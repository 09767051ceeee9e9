# Cell count and area report

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count standard cells by kind
# Fill and decap cells are counted apart and left out of the total.
foreach kind {cells ties taps fill spares logic} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set name [$master getName]
  if {[string match "TAPCELL*" $name]} {
    set kind taps
  } elseif {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    set kind fill
  } elseif {[string match "spare_*" [$inst getName]]} {
    set kind spares
  } elseif {[string match "TIE*" $name]} {
    set kind ties
  } else {
    set kind logic
  }
  set keys [list $kind]
  if {$kind ne "fill"} {
    lappend keys cells
  }
  foreach key $keys {
    incr count($key)
    set area($key) [expr {$area($key) + $cell_area}]
  }
}

# Print one line per kind
puts [format "cell report: %s" $::env(CHECK_ODB)]
foreach kind {cells logic ties taps spares fill} {
  puts [format "%-8s %8d %10.1f um2" $kind $count($kind) $area($kind)]
}
