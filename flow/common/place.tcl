source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/tie_cells.tcl
source $flow_dir/common/spares.tcl

# Placement is judged in the functional mode of the SDC, where scan_enable
# and test_mode are held low. Its flow mode times those static controls at
# the functional period, and at the top the repair then strung buffers along
# them to every partition. Shift runs at 40 ns.
set ::env(SIGNOFF_MODE) func
read_libraries
read_db $build/4_pdn.odb
check_macros

set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
apply_rule_padding
if {[file exists $flow_dir/$level/guides.tcl]} {
  source $flow_dir/$level/guides.tcl
}

# SPARE CELLS
# Placed and fixed ahead of the design's cells, so that placement,
# legalisation and the repairs work round them. They go in before the
# constraints are read, so that the timer sees them from the start.
place_spare_clusters $spare_pitch $spare_halo $spare_capture_depth {clk clk} \
  $build/reports/spare_clusters.txt
read_constraints $::env(FLOW_SDC)
apply_wire_rc

# GLOBAL PLACEMENT
# Ports are buffered first, then placed by interface once the cells have
# found their side, and the cells are placed again against the pins. The
# last placement is timing driven: without it the AHB read multiplexer at
# the top spread over 800 um and missed its output budget by 0.7 ns.
buffer_ports
global_placement -skip_io -density $place_density
source $flow_dir/$level/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density $place_density

# TIE CELLS
# Shared on the placement against the pins and ahead of the timing-driven
# placement, because the repair inside it caches drivers that do not follow
# deleted instances. Shared on the placement without pins, they left the
# top's global route with overflow in 13,118 places rather than 1. Eight
# pins is the library's default fanout limit, and 20 um keeps a tie net far
# below its capacitance limit.
share_tie_cells {sg13g2_tiehi sg13g2_tielo} 8 20.0 $build/reports/tie_cells.txt

global_placement -routability_driven -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chains scan_enable $scan_strips 60.0 $build/reports/scan_chains.txt

# REPAIR
# The test controls are released for the electrical repair, which skips
# nets held by case analysis and would leave the scan enable unbuffered.
# Reading the SDC again restores the functional mode. A 10% slew margin
# covers the longer wires after legalisation.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_enable test_mode}]
  repair_design -slew_margin 10
  read_constraints $::env(FLOW_SDC)
}

# repair_design meets the fanout limit of 8 with chains of the weakest
# buffer, so setup repair follows before the cells are legalised.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -verbose

# DETAILED PLACEMENT
# Buffers that repair put over a partition or an SRAM land at the nearest
# row, so the electrical repair runs once more on the legal placement, and
# setup repair after it wins back what legalisation cost. Its 50 ps margin
# covers the last legalisation.
apply_rule_padding
detailed_placement
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 0.05 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARE FLOP CLOCKS
# Chosen once the registers have their places: a cluster near a register of
# another clock gives its last flop to that clock.
write_spare_clusters [assign_spare_clocks {clk clk}] $build/reports/spare_clusters.txt

# SUPPLY PINS
# Port, repair and scan buffers came after the grid.
global_connect

# CHECKS
check_supplies {VDD VSS}
check_constraints

# REPORTS
source $flow_dir/common/reports.tcl
report_placed_design $build/reports/place

save_stage 5_place.odb
