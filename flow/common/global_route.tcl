source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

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

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/congestion.rpt

# TRUNK CELLS
# The incremental router ignores the clock layer range, so a trunk net that
# a repair round reroutes can drop to Metal2 and Metal3. The tree's buffers
# and gates are held in place, and no repair touches their nets.
set trunks [trunk_nets]
foreach net $trunks {
  foreach iterm [$net getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
  }
}

# REPAIR ON ROUTED PARASITICS
# Each repair is legalised and its changed nets routed again, so the stage
# ends on a complete global route.
proc reroute_repairs {} {
  apply_rule_padding
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

estimate_parasitics -global_routing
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
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

# SUPPLY PINS
global_connect
check_supplies {VDD VSS}

# REPORTS
estimate_parasitics -global_routing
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
