source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/wires.tcl
source $flow_dir/common/wire_shapes.tcl

# TRUNK ANTENNAS ON THE ROUTED DATABASE
# The global-route stage repairs antennas on the global routes, before the
# trunk nets are routed in detail on Metal4 and Metal5, and the route and ECO
# stages hold the trunk nets special while they repair antennas, so that
# the repair does not take their wires. Nothing therefore repaired a trunk
# wire that reaches a gate on Metal4 alone: in the second release 1.1
# build the top's gated_clock_1_net brought 293 times the input gate area
# of a delay buffer in Metal4 to it, where the rule allows 200, and the
# sign-off command's antenna check failed the top. This stage takes the ECO
# stage's database, gives each trunk input over the rule a diode beside it,
# and routes that net again, alone, on the trunk layers, with a via stack
# to each pin, as the global-route stage routed it. No other cell moves and
# no other wire changes. With no trunk input over the rule the database
# passes through as it is, byte for byte.

# Trunk inputs over the antenna rule, as a dict of pin (INSTANCE/PIN) to
# net name, read from check_antennas' report, which goes to REPORT.
proc trunk_antenna_pins {trunks report} {
  set names [dict create]
  foreach net $trunks {
    dict set names [$net getName] 1
  }
  set pins [dict create]
  file delete $report
  if {[check_antennas -report_file $report] == 0} {
    return $pins
  }
  if {![file exists $report]} {
    utl::error FLW 95 "check_antennas found violations but wrote no report $report"
  }
  set net ""
  set pin ""
  set input [open $report]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match {*(VIOLATED)*} $line]} {
      if {$pin eq ""} {
        close $input
        utl::error FLW 96 "antenna report $report: a violation outside a pin block"
      }
      if {[dict exists $names $net]} {
        dict set pins $pin $net
      }
    }
  }
  close $input
  return $pins
}

open_routed_stage 6_4_eco.odb
set block [ord::get_db_block]
set trunks [trunk_nets]
set antenna_pins [trunk_antenna_pins $trunks $build/reports/antenna_trunks.txt]
if {[dict size $antenna_pins] == 0} {
  utl::info FLW 77 "no trunk input over the antenna rule; the ECO database passes through"
  set report [open $build/reports/antenna_summary.txt w]
  puts $report "trunk_antenna_pins 0"
  close $report
  file copy -force $build/6_4_eco.odb $build/6_4_antenna.odb
  exit
}

# DIODES
# A diode legalised at its gate's pin landed 13 um away among the delay
# chain's own via stacks, and the router left 19 violations there. Each
# diode therefore goes into the nearest free gap under the net's own
# global-route guide on the trunk's lower layer that holds the gate's pin:
# the wire that breaks the rule runs there, and the diode's via stack meets
# it from below. With no such guide or gap the diode goes to the pin and is
# legalised. Fill gives way for the diodes, which alone are legalised.
proc diode_site {net iterm master} {
  global rules_trunk_layers
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set region ""
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] eq [lindex $rules_trunk_layers 0] &&
        $pin_x >= [$box xMin] && $pin_x <= [$box xMax] && $pin_y >= [$box yMin] && $pin_y <= [$box yMax]} {
      set region $box
      break
    }
  }
  if {$region eq ""} {
    return [list $pin_x $pin_y]
  }
  set near {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$region xMin] && [$box xMin] < [$region xMax] && [$box yMax] > [$region yMin] &&
        [$box yMin] < [$region yMax]} {
      lappend near $box
    }
  }
  # Shapes of other nets' wires on the layers that the diode's via stack
  # crosses, over the guide: a gap free of cells but under a signal wire
  # on Metal3 left the router 5 violations there.
  set stack_layers [list Metal2 Metal3 [lindex $rules_trunk_layers 0]]
  set region_guides {}
  set wires {}
  foreach other [$block getNets] {
    if {$other eq $net || [$other getWire] eq "NULL" || [$other isSpecial]} {
      continue
    }
    set crosses 0
    foreach guide [$other getGuides] {
      set box [$guide getBox]
      if {[$box xMax] >= [$region xMin] && [$box xMin] <= [$region xMax] && [$box yMax] >= [$region yMin] &&
          [$box yMin] <= [$region yMax]} {
        set crosses 1
        break
      }
    }
    if {!$crosses} {
      continue
    }
    foreach shape [wire_shapes $other] {
      lassign $shape layer kind x0 y0 x1 y1
      if {$layer in $stack_layers && $x1 >= [$region xMin] && $x0 <= [$region xMax] &&
          $y1 >= [$region yMin] && $y0 <= [$region yMax]} {
        lappend wires [list $x0 $y0 $x1 $y1]
      }
    }
  }
  # The window over the diode's pin, inside its rails, that the stack needs.
  set inset_x [expr {[$master getWidth] / 8}]
  set inset_y [expr {[$master getHeight] / 8}]
  set width [$master getWidth]
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$region yMin] || [$row_box yMax] > [$region yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set low [expr {max([$region xMin], [$row_box xMin])}]
    set high [expr {min([$region xMax], [$row_box xMax])}]
    set taken {}
    foreach box $near {
      if {[$box xMax] <= $low || [$box xMin] >= $high || [$box yMax] <= [$row_box yMin] ||
          [$box yMin] >= [$row_box yMax]} {
        continue
      }
      lappend taken [list [$box xMin] [$box xMax]]
    }
    set taken [lsort -integer -index 0 $taken]
    # Gaps, on the row's site grid, one site clear of each neighbour.
    set start $low
    foreach span [concat $taken [list [list $high $high]]] {
      lassign $span from to
      set x [expr {[$row_box xMin] + (($start - [$row_box xMin] + 2 * $site - 1) / $site) * $site}]
      set free [expr {$x + $width + $site <= $from}]
      foreach wire $wires {
        lassign $wire x0 y0 x1 y1
        if {$free && $x1 > $x + $inset_x && $x0 < $x + $width - $inset_x &&
            $y1 > [$row_box yMin] + $inset_y && $y0 < [$row_box yMax] - $inset_y} {
          set free 0
        }
      }
      if {$x + $width + $site <= $from} {
        # A gap under no other wire is taken first; failing that, the
        # nearest gap free of cells.
        set distance [expr {abs($x - $pin_x) + abs([$row_box yMin] - $pin_y) + ($free ? 0 : [$region dy])}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $x [$row_box yMin]]
          set best_distance $distance
        }
      }
      set start [expr {max($start, $to)}]
    }
  }
  if {$best eq ""} {
    return [list $pin_x $pin_y]
  }
  return $best
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
}
set repaired {}
set diode_pins [dict create]
set index 0
dict for {pin name} $antenna_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 97 "pin $pin of the antenna report is not in the database"
  }
  set net [$iterm getNet]
  lassign [diode_site $net $iterm $diode_master] x y
  set diode [odb::dbInst_create $block $diode_master trunk_diode_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set diode_pins trunk_diode_$index $pin
  utl::info FLW 98 [format "diode trunk_diode_%d at (%.2f, %.2f) for %s on %s" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin [$net getName]]
  incr index
  if {$net ni $repaired} {
    lappend repaired $net
  }
}
dict for {inst status} $statuses {
  $inst setPlacementStatus LOCKED
}
global_connect
apply_rule_padding
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}

# ROUTE OF THE REPAIRED NETS
# A repaired net is routed again inside its own global-route guides, where
# its old wire ran, with one more guide on each layer over the gcells of
# each diode and its gate, and with the trunk layers alone, as the
# global-route stage routed it, while every other net's wire stays. A
# trunk net that the router reports against it is routed again with it.
# Nets of other kinds in the way (signals, or leaf clock nets) then lose
# their wires and are routed again as in the ECO stage, on their own
# layers, with every other net's guides back and the repaired trunk nets
# without guides, which the router then keeps as they are. Scratch runs on the top's net:
# with an incremental global route the net took a new way through the
# west column and 17 violations stayed; with the ECO stage's router setting
# for all nets the trunk net itself took 117 um of Metal2 and Metal3,
# which the trunk rule forbids; with the other nets held fixed in a second
# pass, 60 violations stayed.
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}
proc create_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer box congested term jumper
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsConnectedToTerm $term
    $copy setIsJumper $jumper
  }
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_floor {grid value} {
  set low [lindex $grid 0]
  foreach line $grid {
    if {$line <= $value} {
      set low $line
    }
  }
  return $low
}
proc gcell_ceiling {grid value} {
  foreach line $grid {
    if {$line >= $value} {
      return $line
    }
  }
  return [lindex $grid end]
}
set tech [ord::get_db_tech]
set patch_layers {}
foreach name {Metal1 Metal2 Metal3} {
  lappend patch_layers [$tech findLayer $name]
}
foreach name $rules_trunk_layers {
  lappend patch_layers [$tech findLayer $name]
}
foreach net $repaired {
  set guides [guide_list $net]
  if {[llength $guides] == 0} {
    utl::error FLW 89 "repaired trunk net [$net getName] has no global-route guides"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne [$diode_master getName]} {
      continue
    }
    # The diode and the gate that it guards.
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set gate [$block findITerm [dict get $diode_pins [$inst getName]]]
    set gate_box [[$gate getInst] getBBox]
    set x0 [expr {min($x0, [$gate_box xMin])}]
    set y0 [expr {min($y0, [$gate_box yMin])}]
    set x1 [expr {max($x1, [$gate_box xMax])}]
    set y1 [expr {max($y1, [$gate_box yMax])}]
    set patch [odb::new_Rect [gcell_floor $grid_x $x0] [gcell_floor $grid_y $y0] \
      [gcell_ceiling $grid_x $x1] [gcell_ceiling $grid_y $y1]]
    # Each patch guide names the layer above as its via layer, as the
    # global router's own guides do, and the last names itself.
    foreach layer $patch_layers above [lrange $patch_layers 1 end] {
      if {$above eq ""} {
        set above $layer
      }
      lappend guides [list $layer $above $patch 0 [expr {[$layer getName] eq "Metal1"}] 0]
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  create_guides $net $guides
}
set held {}
foreach net [$block getNets] {
  if {$net in $repaired} {
    continue
  }
  set guides [guide_list $net]
  if {[llength $guides] > 0} {
    lappend held $net $guides
    $net clearGuides
  }
}
set held_guides [dict create]
foreach {net guides} $held {
  dict set held_guides [$net getName] $guides
}
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
filler_placement $fill_cells
global_connect
set trunk_range [lindex $rules_trunk_layers 0]-[lindex $rules_trunk_layers end]
set_routing_layers -signal $trunk_range -clock $trunk_range
set routing [lmap net $repaired {$net getName}]
set others {}
for {set pass 1} {$pass <= 3} {incr pass} {
  cover_reserved_tracks
  detailed_route -output_drc $build/reports/antenna_drc.rpt -verbose 1 -droute_end_iter 10
  uncover_reserved_tracks
  set violations [detailed_route_num_drvs]
  if {$violations == 0} {
    break
  }
  set input [open $build/reports/antenna_drc.rpt]
  set added {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $input]] {
    if {$name in $routing || $name in $added || $name in $others} {
      continue
    }
    if {[dict exists $trunk_names $name] && [dict exists $held_guides $name]} {
      lappend added $name
    } else {
      lappend others $name
    }
  }
  close $input
  if {[llength $added] == 0} {
    break
  }
  utl::info FLW 99 "pass $pass left $violations violations; trunk nets routed again with the repaired nets: [join $added {, }]"
  foreach name $added {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    create_guides $net [dict get $held_guides $name]
    dict unset held_guides $name
    lappend routing $name
  }
}
apply_clock_layers
dict for {name guides} $held_guides {
  create_guides [$block findNet $name] $guides
}
if {$violations > 0} {
  # The repaired trunk nets keep their wires and lose their guides, so
  # that the router keeps them as they are. Held special instead, with
  # every other net's guides back, they gave the router 209 violations and
  # 74 after four iterations.
  set routed_trunks [lmap name $routing {$block findNet $name}]
  set routed_guides [dict create]
  foreach net $routed_trunks {
    dict set routed_guides [$net getName] [guide_list $net]
    $net clearGuides
  }
  foreach name $others {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $trunk_names $name]} {
      utl::error FLW 35 "$violations routing violations on the repaired trunk nets, against $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 99 "$violations violations left against [join $others {, }]; those nets are routed again on their own layers"
  cover_reserved_tracks
  detailed_route -output_drc $build/reports/antenna_drc.rpt -verbose 1
  uncover_reserved_tracks
  set violations [detailed_route_num_drvs]
  dict for {name guides} $routed_guides {
    create_guides [$block findNet $name] $guides
  }
}
if {$violations > 0} {
  utl::error FLW 35 "$violations routing violations after the antenna repair, in antenna_drc.rpt"
}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 36 "trunk net [$net getName] has no wire after its detailed route"
  }
}
set remaining [trunk_antenna_pins $trunks $build/reports/antenna_trunks_after.txt]
if {[dict size $remaining] > 0} {
  utl::error FLW 78 "[dict size $remaining] trunk inputs still over the antenna rule, first [lindex [dict keys $remaining] 0]"
}
utl::info FLW 77 "[dict size $antenna_pins] trunk inputs over the antenna rule got a diode, [llength $repaired] nets routed again"

set placement_legal [expr {![catch {check_placement -verbose} placement_message]}]
if {!$placement_legal} {
  utl::warn FLW 51 "placement after the antenna repair: $placement_message"
}
check_supplies {VDD VSS}
set report [open $build/reports/antenna_summary.txt w]
puts $report "trunk_antenna_pins [dict size $antenna_pins]"
puts $report "trunk_nets_routed [llength $repaired]"
close $report

set routed_stage 6_4_antenna
set routed_name antenna
write_db $build/$routed_stage.unchecked.odb
source $flow_dir/common/route_checks.tcl
