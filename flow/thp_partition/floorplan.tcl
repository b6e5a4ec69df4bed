source [file join [file dirname [info script]] .. common setup.tcl]

# NETLIST
read_technology
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design thp_partition
read_constraints $::env(FLOW_SDC)
apply_wire_rc

# OUTLINE
# Sized from the routed standard-cell area of the frozen RTL (381,605 um2,
# the first full pass) for 53% of the rows left open by the SRAMs and their
# halos. The height is 67 steps of 15.12 um (268 rows of 3.78 um); the
# first pass, sized from placement, had 64 steps and routed at 59.6%. The
# width of about 107 steps is cut to 3,370 sites, because the core must hold whole sites
# with the same margin east and west. The core keeps the 10 um margin
# rounded up to whole sites and rows.
set die_width 1617.6
set die_height 1013.04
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

# MACROS
# Two coefficient SRAMs along the north edge with their pins facing south,
# two along the south edge mirrored to face north, and the gain SRAM at the
# west edge in the middle of the band between them, pins facing south. The
# datapath then fills the east half of the band toward the line port.
set block [ord::get_db_block]
set core [$block getCoreArea]
set coefficient_srams {}
set gain_sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {[string match $gain_sram_pattern [plain_name $inst]]} {
    set gain_sram $inst
  } else {
    lappend coefficient_srams $inst
  }
}
set coefficient_srams [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]}}} $coefficient_srams]
if {[llength $coefficient_srams] != 4 || $gain_sram eq ""} {
  utl::error FLW 1 "expected four coefficient SRAMs and one gain SRAM"
}

set sram_width [ord::dbu_to_microns [[$gain_sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$gain_sram getMaster] getHeight]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

# Macro edges lie on row boundaries. The two SRAMs of a row stand at least
# ten sites apart, clear of each other's edge shapes, and the gap holds no
# rows.
set halo 20.0
set macro_gap [expr {10 * $site_width}]
set north_y [expr {$core_bottom + [snap [expr {$core_top - $core_bottom - $sram_height}] $row_height]}]
set south_y $core_bottom
set east_x [expr {$core_left + ceil(($sram_width + $macro_gap) / $site_width) * $site_width}]

set band_bottom [expr {$south_y + $sram_height + $halo}]
set band_top [expr {$north_y - $halo}]
set gain_y [expr {$core_bottom + [snap [expr {($band_bottom + $band_top - $sram_height) / 2 - $core_bottom}] $row_height]}]

set placements [list \
  [lindex $coefficient_srams 0] $core_left $north_y R0 \
  [lindex $coefficient_srams 1] $east_x $north_y R0 \
  [lindex $coefficient_srams 2] $core_left $south_y MX \
  [lindex $coefficient_srams 3] $east_x $south_y MX \
  $gain_sram $core_left $gain_y R0]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros

# HALOS
# Rows are cut 20 um around every SRAM. The sides that face the core edge
# or the neighbouring SRAM hold no rows anyway, so only the sides that
# face logic lose area.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
source $flow_dir/thp_partition/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "die 0 0 %.2f %.2f" $die_width $die_height]
puts $report [format "core %.2f %.2f %.2f %.2f" $core_left $core_bottom $core_right $core_top]
foreach inst [concat $coefficient_srams [list $gain_sram]] {
  set box [$inst getBBox]
  puts $report [format "%-36s %-3s %9.2f %9.2f %9.2f %9.2f" [plain_name $inst] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

save_stage 2_floorplan.odb
