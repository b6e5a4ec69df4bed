# RULE CHECKS ON THE WIRES
# Every wire and via shape of a signal or clock net, as layer and box in
# database units, read from its routing. A via counts on its upper layer,
# by its whole outline.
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

# Reserved Metal5 tracks: no shape may reach a reserved track's wire, the
# track's centre line with half the minimum width on either side.
set reserved_offset [um $rules_reserved_offset]
set reserved_period [um [expr {$rules_reserved_period * $rules_reserved_pitch}]]
set half_width [expr {[[[ord::get_db_tech] findLayer $rules_reserved_layer] getWidth] / 2}]
set reserved_hits {}

# Trunk nets: wire length on each layer. Vias and the short pieces that
# reach a buffer's Metal1 pin are the only shapes below the trunk layers.
set trunk_length [dict create]
set wire_length [dict create]
set trunks [trunk_nets]
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set is_trunk [dict exists $trunk_names [$net getName]]
  foreach shape [wire_shapes $net] {
    lassign $shape layer kind x0 y0 x1 y1
    if {$layer eq $rules_reserved_layer} {
      set low [expr {$y0 - $half_width - $reserved_offset}]
      set high [expr {$y1 + $half_width - $reserved_offset}]
      set track [expr {int(ceil(double($low) / $reserved_period))}]
      if {$track * $reserved_period < $high} {
        lappend reserved_hits [format "%s %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer $kind \
          [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      }
    }
    if {$kind eq "wire"} {
      dict incr wire_length $layer [expr {max($x1 - $x0, $y1 - $y0)}]
      if {$is_trunk} {
        dict incr trunk_length $layer [expr {max($x1 - $x0, $y1 - $y0)}]
      }
    }
  }
}

# REPORTS
set drc_count 0
if {[file exists $build/reports/${routed_name}_drc.rpt]} {
  set input [open $build/reports/${routed_name}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
}
set antenna_count [check_antennas]
lassign [standard_cell_area] cell_area cells buffers
set report [open $build/reports/${routed_name}_summary.txt w]
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "placement_legal $placement_legal"
puts $report [format "cells %d" $cells]
puts $report [format "standard_cell_area_um2 %.0f" $cell_area]
puts $report "reserved_track_shapes [llength $reserved_hits]"
foreach hit [lrange $reserved_hits 0 49] {
  puts $report "  $hit"
}
puts $report "trunk_nets [llength $trunks]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set length [expr {[dict exists $trunk_length $layer] ? [dict get $trunk_length $layer] : 0}]
  puts $report [format "trunk_wire_%s_um %.1f" $layer [ord::dbu_to_microns $length]]
}
close $report
set report [open $build/reports/${routed_name}_wires.txt w]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set length [expr {[dict exists $wire_length $layer] ? [dict get $wire_length $layer] : 0}]
  puts $report [format "wire_length_%s_um %.0f" $layer [ord::dbu_to_microns $length]]
}
close $report

if {$drc_count > 0 || [llength $reserved_hits] > 0} {
  write_db $build/$routed_stage.failed.odb
  utl::error FLW 31 "$drc_count routing violations and [llength $reserved_hits] shapes on reserved tracks"
}

# A net left over the antenna rule after the stage's repair rounds would
# pass sign-off, whose deck counts the driver at every layer.
if {$antenna_count > 0} {
  write_db $build/$routed_stage.failed.odb
  utl::error FLW 133 "$antenna_count nets break the antenna rule after the repair rounds, in ${routed_name}_antennas.txt"
}

save_stage $routed_stage.odb
file delete $build/$routed_stage.unchecked.odb
