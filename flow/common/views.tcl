source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, every timing view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
read_libraries
read_db $build/6_final.odb
set ::clock_tree_built 1

# The ports' driving cell would be counted into every arc of the model: on
# the partition's clock port it added 0.29 ns to the clock-tree arcs, and the
# top balanced its registers against that. The model's constraints are the
# SDC without it, and the top's own SDC drives the pins.
set views $build/views
file mkdir $views
set input [open $::env(FLOW_SDC)]
set output [open $views/model_constraints.sdc w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $input
close $output
read_constraints $views/model_constraints.sdc
apply_wire_rc
read_spef $build/6_final_$corner.spef

# LAYOUT ABSTRACT, NETLIST AND PARASITICS
# TopMetal1 holds nothing but the supply pins, so its obstruction is left
# out: the top's own straps then run over the pins and join them.
if {$corner eq "slow"} {
  set lef $views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef.full
  set input [open $lef.full]
  set output [open $lef w]
  set in_obstruction 0
  set skip 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skip 0
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line - layer]} {
      set skip [expr {$in_obstruction && $layer eq "TopMetal1"}]
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $lef.full
  file copy -force $build/6_final.v $views/$level.v
}

# TIMING MODEL
# The routed tree stays in the model, so the top balances its own tree
# against the partition's real latency. Derates are the top's to apply.
unset_timing_derate
file copy -force $build/6_final_$corner.spef $views/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
