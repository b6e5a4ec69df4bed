source [file join [file dirname [info script]] setup.tcl]

open_stage 5_place.odb
file mkdir $build/abstract

# LAYOUT ABSTRACT
# Written with the slow view. TopMetal1 holds nothing but the supply pins,
# so its obstruction is left out: the top's own straps then run over the
# pins and join them.
if {$corner eq "slow"} {
  set lef $build/abstract/$level.lef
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
}

# TIMING MODEL
# Written without derates, which the top applies to the model's arcs
# itself, and without the ports' driving cell, which would otherwise be
# counted into every arc.
estimate_parasitics -placement
unset_timing_derate
set_drive 0 [all_inputs]
set model $build/abstract/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model.full

# The placed partition has no clock tree yet, and the model's clock tree
# paths (2 to 5 ns through unbuffered clock nets) would shift every
# register arc at the top. They are dropped, so the top sees the partition's
# registers at an ideal clock, as the partition's own timing does.
set input [open $model.full]
set output [open $model w]
set group {}
set depth 0
while {[gets $input line] >= 0} {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group]]} {
      puts $output [join $group "\n"]
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $model.full
