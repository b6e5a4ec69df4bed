# WIRE SHAPES
# Every wire and via shape of a net, as layer, kind and box in database
# units, read from its routing. A via counts on its upper layer, by its
# whole outline. The route and ECO stages' checks (route_checks.tcl) hold
# the same reader; they take this file at the next change of those stages,
# since any edit of route_checks.tcl runs both stages again.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set last {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$code == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        lassign $last x0 y0
        lassign $point x1 y1
        set half [expr {[$layer getWidth] / 2}]
        lappend shapes [list [$layer getName] wire [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set last $point
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA && $last ne ""} {
      set via [$decoder getTechVia]
      set box [$via getBBox]
      lassign $last x y
      lappend shapes [list [[$via getTopLayer] getName] via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$code == $::odb::dbWireDecoder_VIA && $last ne ""} {
      set via [$decoder getVia]
      set box [$via getBBox]
      lassign $last x y
      lappend shapes [list [[$via getTopLayer] getName] via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  return $shapes
}
