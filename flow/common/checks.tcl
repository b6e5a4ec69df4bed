# CONSTRAINTS
# Every warning of read_sdc stops the stage. Most of them are a get_ports,
# get_pins or get_cells that matches nothing, and the constraint would
# otherwise be dropped without a trace.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 20 "[file tail $sdc] could not be read: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings] > 0} {
    utl::error FLW 21 "[file tail $sdc] gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  set_max_transition $::repair_max_transition [current_design]
}

# Objects that one category of check_setup lists.
proc setup_check_items {category} {
  utl::redirectStringBegin
  check_setup -verbose $category
  set log [utl::redirectStringEnd]
  set items {}
  foreach line [split $log "\n"] {
    if {[regexp {^  (\S+)$} $line - name]} {
      lappend items $name
    }
  }
  return $items
}

# An input without an input delay passes only when a set_max_delay bounds
# every path from it, as for the raw resets at the top. An endpoint that
# check_setup calls unconstrained passes only when such a bound gives it a
# finite slack.
proc unbounded_port {name} {
  set paths [find_timing_paths -from [get_ports $name] -unconstrained -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $paths {
    if {[$path_end is_unconstrained]} {
      return 1
    }
  }
  return 0
}

proc unbounded_endpoint {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    return 1
  }
  return [expr {[get_property $pins slack_max] eq "INF"}]
}

proc check_constraints {} {
  set problems {}
  foreach name [setup_check_items -no_input_delay] {
    if {[unbounded_port $name]} {
      lappend problems "input $name has no input delay"
    }
  }
  foreach name [setup_check_items -unconstrained_endpoints] {
    if {[unbounded_endpoint $name]} {
      lappend problems "endpoint $name is unconstrained"
    }
  }
  foreach {category text} {
    -no_output_delay "output without output delay"
    -no_clock "register without clock"
    -multiple_clock "register with several clocks"
    -loops "combinational loop through"
    -generated_clocks "generated clock without a path from its master"
  } {
    foreach name [setup_check_items $category] {
      lappend problems "$text $name"
    }
  }
  foreach problem [lrange $problems 0 19] {
    utl::warn FLW 22 $problem
  }
  if {[llength $problems] > 0} {
    utl::error FLW 23 "[llength $problems] constraint problems, first: [lindex $problems 0]"
  }
}

# MACROS
# Every macro is placed and fixed, inside the core, with its corner on the
# manufacturing grid and on the site and row grid of the core, and apart
# from every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set problems {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {![$inst isPlaced] || ![$inst isFixed]} {
      lappend problems "$name is [$inst getPlacementStatus], not placed and fixed"
      continue
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) reaches outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend problems "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the manufacturing grid"
    } elseif {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
      lappend problems "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the site and row grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {$x < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          $y < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [plain_name $other]"
      }
    }
    lappend placed $inst
  }
  foreach problem $problems {
    utl::warn FLW 24 $problem
  }
  if {[llength $problems] > 0} {
    utl::error FLW 25 "[llength $problems] illegal macro placements, first: [lindex $problems 0]"
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its own kind, and
# the grid of each net reaches all of them (check_power_grid stops the stage
# on an unconnected shape or instance).
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[plain_name $inst]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend problems "[plain_name $inst]/[[$iterm getMTerm] getName] is on [$net getName], not a [string tolower $type] net"
      }
    }
  }
  foreach problem [lrange $problems 0 19] {
    utl::warn FLW 26 $problem
  }
  if {[llength $problems] > 0} {
    utl::error FLW 27 "[llength $problems] supply pins not connected, first: [lindex $problems 0]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}
