set project [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_build [file normalize [setting HANDOFF_TOP $project/build/thp_top]]
set handoff [file normalize [setting HANDOFF_DIR $project/build/handoff]]
set output $handoff/pins/thp_top_pin_order.csv

read_db $top_build/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne "thp_top"} {
  utl::error FLW 80 "$top_build/6_final.odb holds [$block getName], not thp_top"
}
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# EDGE AND OFFSET OF EVERY SIGNAL PIN
# Offsets run from the block's origin to the pin's centre: along y on the
# west and east edges, along x on the north and south edges.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    utl::error FLW 81 "$name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    utl::error FLW 82 "$name touches no edge of the die"
  }
  if {$edge in {west east}} {
    set offset [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  } else {
    set offset [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  }
  lappend rows [list $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $offset]
}

# ORDER ALONG EACH EDGE
# South to north on the west and east edges, west to east on the others.
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "pin,direction,edge,layer,offset_um,order"
foreach edge {west east north south} {
  set order 0
  foreach row [lsort -integer -index 4 [lsort -dictionary -index 0 $rows]] {
    lassign $row name direction row_edge layer offset
    if {$row_edge ne $edge} {
      continue
    }
    incr order
    puts $channel "$name,$direction,$edge,$layer,[um $offset],$order"
  }
  puts "$edge: $order pins"
}
close $channel
puts "pin order written to $output"
