source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/wires.tcl

open_routed_stage 6_1_cts.odb
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
apply_rule_padding

# LAYER ADJUSTMENTS
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# BLOCK EDGE DIODES
# The partition's abstract has no antenna values, so a net that crosses its
# edge can break the antenna rule in the GDS while check_antennas passes.
# Each partition input, and each gate input that a partition output drives,
# gets a diode beside it before routing.
if {[info exists partition_master]} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
      }
    }
  }
  global_connect
  apply_rule_padding
  detailed_placement
  check_placement -verbose
  utl::info FLW 45 "$diodes diodes at the partitions' edges"
}

# TRUNK CELLS
# The trunk nets are detailed-routed at the end of this stage on the trunk
# layers alone, with a via stack at each pin, so every trunk pin needs a
# track of the lower trunk layer above it that the supply straps leave free
# at the trunk rule's spacing. In the first routed pass 117 trunk cells had
# a pin without one. Such a cell steps along its row to the nearest sites,
# two sites clear of other unmovable cells, where every trunk pin of it has a
# free track.
proc trunk_pin_free {iterm dx access} {
  dict with access {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getRoutingLevel] >= $level} {
        return 1
      }
      set x0 [expr {[$rect xMin] + $dx}]
      set first [expr {$offset + int(ceil(double($x0 - $offset) / $pitch)) * $pitch}]
      for {set x $first} {$x <= [$rect xMax] + $dx} {incr x $pitch} {
        set free 1
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sy0 <= [$rect yMax] && [$rect yMin] <= $sy1 && $x > $sx0 - $clearance && $x < $sx1 + $clearance} {
            set free 0
            break
          }
        }
        if {$free} {
          return 1
        }
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set trunk_layer [[ord::get_db_tech] findLayer [lindex $rules_trunk_layers 0]]
set spacing [$trunk_layer getSpacing]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL" && [$trunk_rule getLayerRule $trunk_layer] ne "NULL"} {
  set spacing [expr {max($spacing, [[$trunk_rule getLayerRule $trunk_layer] getSpacing])}]
}
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $trunk_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set access [dict create level [$trunk_layer getRoutingLevel] pitch [$trunk_layer getPitch] offset 0 \
  clearance [expr {$spacing + [$trunk_layer getWidth] / 2}] straps $straps]
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $trunk_layer} {
    dict set access offset [lindex [$grid getGridX] 0]
  }
}

set trunks [trunk_nets]
set trunk_pins [dict create]
foreach net $trunks {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend trunk_pins [$iterm getInst] $iterm
    }
  }
}
# Cells that legalisation will not move: the tree cells, which are held
# FIRM below, and fixed cells such as the taps. A moved cell keeps two sites
# from each, since a padded clock gate needs one site of its own padding
# beside a padded neighbour's (DPL-0011 on the top's first run with this
# stage, at one site).
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $trunk_pins $inst] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
}
set clearance_sites 2
set rows [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict lappend rows [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row getOrient]]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Candidate steps, nearest first: up to 40 sites along the row, and the
# same in the three rows above and below. In the partition's first run with
# this stage a root delay buffer sat between two tree buffers that left it
# no site in its own row.
set steps {}
for {set row_step -3} {$row_step <= 3} {incr row_step} {
  for {set site_step -40} {$site_step <= 40} {incr site_step} {
    if {$row_step == 0 && $site_step == 0} {
      continue
    }
    set dx [expr {$site_step * $site}]
    set dy [expr {$row_step * $row_height}]
    lappend steps [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set steps [lsort -integer -index 0 $steps]

set moved 0
dict for {inst iterms} $trunk_pins {
  set blocked 0
  foreach iterm $iterms {
    if {![trunk_pin_free $iterm 0 $access]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    continue
  }
  # The box follows the cell, so its corners are read before any move.
  set box [$inst getBBox]
  set box_x0 [$box xMin]
  set box_x1 [$box xMax]
  set row_y [$box yMin]
  set found ""
  foreach step $steps {
    lassign $step - dx dy
    set x0 [expr {$box_x0 + $dx}]
    set x1 [expr {$box_x1 + $dx}]
    set y [expr {$row_y + $dy}]
    if {![dict exists $rows $y]} {
      continue
    }
    set orient ""
    foreach row [dict get $rows $y] {
      lassign $row row_x0 row_x1 row_orient
      if {$row_x0 <= $x0 && $x1 <= $row_x1} {
        set orient $row_orient
        break
      }
    }
    if {$orient eq ""} {
      continue
    }
    set clear 1
    if {[dict exists $taken $y]} {
      foreach other [dict get $taken $y] {
        lassign $other other_inst other_x0 other_x1
        if {$other_inst ne $inst && $x0 < $other_x1 + $clearance_sites * $site &&
            $other_x0 - $clearance_sites * $site < $x1} {
          set clear 0
          break
        }
      }
    }
    foreach iterm $iterms {
      if {$clear && ![trunk_pin_free $iterm $dx $access]} {
        set clear 0
      }
    }
    if {$clear} {
      set found [list $dx $dy $orient]
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 46 "[plain_name $inst] has a trunk pin under a [$trunk_layer getName] strap and no free sites within 40 sites and 3 rows"
  }
  lassign $found dx dy orient
  $inst setPlacementStatus PLACED
  # The location is the origin of the cell, which a flip moves away from
  # the corner of its box, so the box is put in place by its corner.
  set target_x [expr {$box_x0 + $dx}]
  set target_y [expr {$row_y + $dy}]
  $inst setOrient $orient
  $inst setLocation $target_x $target_y
  set placed [$inst getBBox]
  $inst setLocation [expr {2 * $target_x - [$placed xMin]}] [expr {2 * $target_y - [$placed yMin]}]
  dict set taken $row_y [lmap other [dict get $taken $row_y] {
    expr {[lindex $other 0] eq $inst ? [list "" 0 0] : $other}
  }]
  dict lappend taken [expr {$row_y + $dy}] [list $inst [expr {$box_x0 + $dx}] [expr {$box_x1 + $dx}]]
  incr moved
}
utl::info FLW 47 "$moved trunk cells moved clear of [$trunk_layer getName] straps"

# The incremental router ignores the clock layer range, so a trunk net that
# a repair round reroutes can drop to Metal2 and Metal3. The tree's buffers
# and gates are held in place, and no repair touches their nets. Their
# neighbours give way to the moved ones.
foreach net $trunks {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/congestion.rpt

# REPAIR ON ROUTED PARASITICS
# Each repair is legalised and its changed nets routed again, so the stage
# ends on a complete global route.
proc reroute_repairs {} {
  apply_rule_padding
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

read_parasitics global_routing
repair_design -slew_margin 10
reroute_repairs

# A repair times the nets that it creates on straight-line estimates, which
# miss the detour around the gain SRAM, so later rounds work on them once
# they are routed. Hold comes last, with setup protected.
foreach round {1 2 3} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -verbose
  reroute_repairs
}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -verbose
reroute_repairs

# ANTENNAS
# The diodes go in before detailed routing, where they still find room.
# The repair holds each gate that it protects in place while it legalises
# the diodes and then leaves that gate PLACED whatever it was before: in
# the second release 1.1 build a FIRM spare flop whose clock pin got a
# diode came out PLACED, and the spare check failed on it. Every cell
# takes back the status it had before the repair.
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
set restored 0
foreach inst [$block getInsts] {
  if {[dict exists $statuses $inst] && [$inst getPlacementStatus] ne [dict get $statuses $inst]} {
    $inst setPlacementStatus [dict get $statuses $inst]
    incr restored
  }
}
utl::info FLW 48 "$restored cells given back their placement status after the antenna repair"
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

# TRUNK ROUTING
# Trunk nets are detailed-routed here, alone, with the generated rule's
# layers as the whole range, so that each pin is reached by a via stack and
# nothing else, and their wires are fixed for the route stage. Routed with
# the signals, the trunks kept 3.0 mm of wire below Metal4 in the first
# routed pass (495 pieces). The global router gives every pin a one-gcell
# guide on Metal1 to Metal3 even with the clock layer range set, and the
# detailed router, which prefers no layer, joined neighbouring tree buffers
# along Metal2 and Metal3 and ran to the gcell edge before it climbed,
# inside those guides. The signals are routed in the route stage's own
# session: in the session of the trunk route the router slowed down about
# a hundredfold on them.

# The router works only on nets with guides, so the other nets' guides are
# taken off for the trunk route and put back after it.
set trunks [trunk_nets]
set trunk_ids [dict create]
foreach net $trunks {
  dict set trunk_ids [$net getId] 1
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $trunk_ids [$net getId]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $guides] > 0} {
    lappend held $net $guides
    $net clearGuides
  }
}

set trunk_range [lindex $rules_trunk_layers 0]-[lindex $rules_trunk_layers end]
set_routing_layers -signal $trunk_range -clock $trunk_range
cover_reserved_tracks
detailed_route -output_drc $build/reports/grt_trunk_drc.rpt -verbose 1
uncover_reserved_tracks
apply_clock_layers
foreach {net guides} $held {
  foreach guide $guides {
    lassign $guide layer via_layer box congested term jumper
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsConnectedToTerm $term
    $copy setIsJumper $jumper
  }
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 35 "$violations routing violations on the trunk nets, in grt_trunk_drc.rpt"
}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 36 "trunk net [$net getName] has no wire after its detailed route"
  }
  write_wire_steps $net [wire_steps $net]
}

# SUPPLY PINS
global_connect
check_supplies {VDD VSS}

# REPORTS
# The port budgets follow the tree, so the constraints are read again with
# the parasitics, as the route stage's entry check reads them. Without that
# the second release 1.1 build's report read -0.126 ns of setup at the top
# where the entry check read +0.043 ns.
read_parasitics global_routing
report_clock_tree $build/reports/grt_clock.txt
report_corner_slacks $build/reports/grt_slack.txt
# Trunk guides below the trunk layers, beyond the gcell of a pin.
set trunk_guide [dict create]
set low_guides 0
set grid_x [[[ord::get_db_block] getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
foreach net $trunks {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    dict incr trunk_guide $layer $length
    if {$layer ni $rules_trunk_layers && $length > $gcell} {
      incr low_guides
    }
  }
}

lassign [standard_cell_area] cell_area cells buffers
set report [open $build/reports/grt_summary.txt w]
puts $report [format "cells %d" $cells]
puts $report [format "standard_cell_area_um2 %.0f" $cell_area]
puts $report [format "utilisation_pct %.1f" [expr {100.0 * $cell_area / [open_row_area]}]]
dict for {layer length} $trunk_guide {
  puts $report [format "trunk_guide_%s_um %.0f" $layer [ord::dbu_to_microns $length]]
}
puts $report "trunk_guides_off_layers $low_guides"
close $report
sta::redirect_file_begin $build/reports/grt_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# PICTURES
# The congestion map is built from this session's global route.
if {[info exists ::env(QT_QPA_PLATFORM)]} {
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 800 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/reports/grt.png
  save_image -width 800 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/reports/grt_congestion.png
}

save_stage 6_2_grt.odb
