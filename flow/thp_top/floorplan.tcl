source [file join [file dirname [info script]] .. common setup.tcl]

# NETLIST
read_technology
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design thp_top
read_constraints $::env(FLOW_SDC)
apply_wire_rc

# OUTLINE
# Heights and partition origins stand on the 15.12 um grid (four rows and
# four Metal5 tracks), so the partitions' reserved tracks continue the
# top's. Across: a west column of ten steps for the distributor and the
# buses, the partition, and an east column of twelve steps for the merge and
# the power monitor. Along: a south channel of two steps for the scan wires,
# four partitions with channels of two steps between them, and a north strip
# of ten steps for the AHB slave. With the partition of 1,617.6 x 1,013.04 um
# this gives 1,950.24 x 4,324.32 um (286 steps in height).
#
# The east column is two steps wider than the west one because the line
# buses of all four partitions meet at the merge. With ten steps the global
# route overflowed there in 548 places, with eleven in 51, and with twelve in
# none.
set grid_step 15.12
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
if {abs(fmod($partition_height / $grid_step + 0.5, 1.0) - 0.5) > 1e-6} {
  utl::error FLW 5 "partition height $partition_height is not a multiple of $grid_step um"
}
set west_column [expr {10 * $grid_step}]
set east_column [expr {12 * $grid_step}]
set south_margin [expr {2 * $grid_step}]
set channel [expr {2 * $grid_step}]
set north_strip [expr {10 * $grid_step}]
set partition_pitch [expr {$partition_height + $channel}]
set die_width [expr {$west_column + $partition_width + $east_column}]
set die_height [expr {$south_margin + 3 * $partition_pitch + $partition_height + $north_strip}]

set site_width 0.48
set row_height 3.78
set core_margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set core_margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

source $flow_dir/common/tracks.tcl

# SYNTHESIS BUFFERS
# Cells are counted as synthesis left them, then the buffers of ABC go.
source $flow_dir/common/reports.tcl
lassign [standard_cell_area] synth_area synth_cells synth_buffers
set report [open $build/reports/synth_cells.txt w]
puts $report "cells $synth_cells"
puts $report "buffers $synth_buffers"
puts $report "cells_without_buffers [expr {$synth_cells - $synth_buffers}]"
puts $report [format "standard_cell_area_um2 %.0f" $synth_area]
close $report

repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# PARTITIONS
# u_partition0 to u_partition3 from north to south, all in R0, so the
# tone and coefficient pins face the west column and the line pins the
# east column.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 3 "expected four partitions, found [llength $partitions]"
}

set index 0
foreach inst $partitions {
  set y [expr {$south_margin + (3 - $index) * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $west_column $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
check_macros

# ROWS
# Rows stop ten sites short of a partition's west and east edges, where
# its pins are reached on Metal3. The channels between partitions are kept
# for wires: with rows in them the placer spread the merge and the power
# monitor along them, away from the columns.
cut_rows -halo_width_x [expr {10 * $site_width}] -halo_width_y $grid_step

# PINS
source $flow_dir/thp_top/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "die 0 0 %.2f %.2f" $die_width $die_height]
set core [$block getCoreArea]
puts $report [format "core %.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$core xMin]] \
  [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
foreach inst $partitions {
  set box [$inst getBBox]
  puts $report [format "%-14s %-3s %9.2f %9.2f %9.2f %9.2f" [plain_name $inst] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

save_stage 2_floorplan.odb
