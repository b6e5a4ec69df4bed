source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

open_routed_stage 6_4_eco.odb
set block [ord::get_db_block]

# NAMES
# Instances and nets share one name space in a Verilog module and in the
# parasitics, so the stages name every net apart from every instance where
# they make it. A clash left here stops the stage.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  utl::error FLW 70 "[llength $clashes] nets share an instance's name, first [lindex $clashes 0]"
}

# FINAL DATABASE
global_connect
check_placement -verbose
check_supplies {VDD VSS}
save_stage 6_final.odb
write_def $build/6_final.def
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells $build/6_final.v

# PARASITICS
extract_corner_parasitics $build/6_final.odb $build/6_final

# REPORTS
report_clock_tree $build/reports/final_clock.txt
report_corner_slacks $build/reports/final_slack.txt
sta::redirect_file_begin $build/reports/final_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

lassign [standard_cell_area] cell_area cells buffers
set report [open $build/reports/final_summary.txt w]
puts $report [format "cells %d" $cells]
puts $report [format "buffers %d" $buffers]
puts $report [format "standard_cell_area_um2 %.0f" $cell_area]
puts $report [format "utilisation_pct %.1f" [expr {100.0 * $cell_area / [open_row_area]}]]
close $report

# PICTURE
if {[info exists ::env(QT_QPA_PLATFORM)]} {
  save_image -width 800 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/reports/final.png
}
