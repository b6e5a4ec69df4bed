# LONG TREE BRANCHES: THE DRIVER'S COPY
# A copy takes every input of its original on the same net, so that the copy
# of a clock gate gates with the original's enables. It is fed from the
# driver's clock input: the only input of a buffer, or the input on a clock
# net. A driver with no such input or with more than one output is not
# copied, and its branch takes a series buffer.
proc branch_driver_clock_input {driver} {
  set inputs {}
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$outputs != 1} {
    return NULL
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc connect_copy_inputs {driver copy} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# LONG TREE BRANCHES: PATHS ROUND THE MACROS
# Distances on a grid over the core, stepping round the macros and hard
# placement blockages, from one point to every open cell. The tree builder
# clusters sinks across an SRAM, so the straight distance between a branch's
# driver and its loads can be a third of the wire that the router lays.
proc branch_grid {step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns [expr {[$core dx] / $step}]
  set rows [expr {[$core dy] / $step}]
  set open [lrepeat [expr {$columns * $rows}] 1]
  set margin [ord::microns_to_dbu 5]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box left bottom right top
    set x_first [expr {max(0, ($left - $margin - [$core xMin]) / $step)}]
    set x_last [expr {min($columns - 1, ($right + $margin - [$core xMin]) / $step)}]
    set y_first [expr {max(0, ($bottom - $margin - [$core yMin]) / $step)}]
    set y_last [expr {min($rows - 1, ($top + $margin - [$core yMin]) / $step)}]
    for {set y $y_first} {$y <= $y_last} {incr y} {
      for {set x $x_first} {$x <= $x_last} {incr x} {
        lset open [expr {$y * $columns + $x}] 0
      }
    }
  }
  return [dict create step $step columns $columns rows $rows \
    x0 [$core xMin] y0 [$core yMin] open $open]
}

proc branch_grid_cell {grid x y} {
  dict with grid {
    set column [expr {min($columns - 1, max(0, ($x - $x0) / $step))}]
    set row [expr {min($rows - 1, max(0, ($y - $y0) / $step))}]
    set best -1
    set best_distance 0
    for {set radius 0} {$radius < 50 && $best < 0} {incr radius} {
      for {set dy -$radius} {$dy <= $radius} {incr dy} {
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
          set c [expr {$column + $dx}]
          set r [expr {$row + $dy}]
          if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows} {
            continue
          }
          set cell [expr {$r * $columns + $c}]
          if {[lindex $open $cell] && ($best < 0 || abs($dx) + abs($dy) < $best_distance)} {
            set best $cell
            set best_distance [expr {abs($dx) + abs($dy)}]
          }
        }
      }
    }
  }
  return $best
}

# Steps from every open cell to the target cell, or -1 where none leads.
proc branch_grid_distances {grid target} {
  dict with grid {
    set distance [lrepeat [expr {$columns * $rows}] -1]
    lset distance $target 0
    set queue [list $target]
    for {set head 0} {$head < [llength $queue]} {incr head} {
      set cell [lindex $queue $head]
      set column [expr {$cell % $columns}]
      set next [expr {[lindex $distance $cell] + 1}]
      foreach neighbour [list [expr {$cell - $columns}] [expr {$cell + $columns}] \
          [expr {$column > 0 ? $cell - 1 : -1}] [expr {$column < $columns - 1 ? $cell + 1 : -1}]] {
        if {$neighbour < 0 || $neighbour >= $columns * $rows} {
          continue
        }
        if {[lindex $open $neighbour] && [lindex $distance $neighbour] < 0} {
          lset distance $neighbour $next
          lappend queue $neighbour
        }
      }
    }
  }
  return $distance
}

# Cell centres from a start cell down the distances to the target.
proc branch_grid_path {grid distance start} {
  dict with grid {
    set path {}
    set cell $start
    while {[lindex $distance $cell] > 0} {
      lappend path [list [expr {$x0 + ($cell % $columns) * $step + $step / 2}] \
        [expr {$y0 + ($cell / $columns) * $step + $step / 2}]]
      set column [expr {$cell % $columns}]
      foreach neighbour [list [expr {$cell - $columns}] [expr {$cell + $columns}] \
          [expr {$column > 0 ? $cell - 1 : -1}] [expr {$column < $columns - 1 ? $cell + 1 : -1}]] {
        if {$neighbour >= 0 && $neighbour < $columns * $rows &&
            [lindex $distance $neighbour] == [lindex $distance $cell] - 1} {
          set cell $neighbour
          break
        }
      }
    }
    lappend path [list [expr {$x0 + ($cell % $columns) * $step + $step / 2}] \
      [expr {$y0 + ($cell / $columns) * $step + $step / 2}]]
  }
  return $path
}
