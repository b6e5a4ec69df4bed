# LEVEL AND INPUTS
set project [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {thp_partition thp_top}} {
  puts "FAIL level: '$level' (target: CHECK_LEVEL set to thp_partition or thp_top)"
  exit 1
}
set build $project/build/$level
if {[info exists ::env(CHECK_BUILD)] && $::env(CHECK_BUILD) ne ""} {
  set build $::env(CHECK_BUILD)
}
set build [file normalize $build]

# An ECO's build folder holds the routed database alone, so CHECK_ROUTED
# names it and the earlier stages come from the base's folder.
set routed $build/6_final.odb
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) ne ""} {
  set routed $::env(CHECK_ROUTED)
}
set routed [file normalize $routed]

# The floorplan database stands for synthesis. It holds the netlist less
# the buffers of ABC, with one tie cell per tied pin, and the scan stage
# after it only swaps flops for scan flops, one for one.
set stages [list \
  synthesised $build/2_floorplan.odb \
  placed      $build/5_place.odb \
  routed      $routed]
set failures 0
set shown 5

proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ROWS OF CELLS THAT THE FLOW ADDS
# Matched ahead of the unit in the name, because clock tree buffers carry
# the name of the net that they drive.
set origin_rules {
  {clock tree}     {^(clkbuf|clkload|delaybuf|clock_|trunk_|partition_clock_|partition_delay_|root_delay_|gated_clock_|register_root|sram_clock_)}
  {hold buffers}   {^hold[0-9]+$}
  {repair buffers} {^((place|fanout|wire|load_slew|max_length|max_cap|rebuffer|split|clone)[0-9]+|sram_output_buffer_.*)$}
  {port buffers}   {^(input|output)[0-9]+$}
  {scan buffers}   {^scan_.*_(input|output)$}
}
set added_rows {{clock tree} {repair buffers} {hold buffers} {port buffers} {scan buffers} {tie cells} {antenna diodes} {spare cells}}
set passing_rows {{repair buffers} {hold buffers} {port buffers} {scan buffers}}

proc origin_row {name master type} {
  if {[regexp {^spare_[0-9]+_} $name]} {
    return {spare cells}
  }
  if {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $master]} {
    return {antenna diodes}
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match sg13g2_tie* $master]} {
    return {tie cells}
  }
  foreach {row pattern} $::origin_rules {
    if {[regexp $pattern $name]} {
      return $row
    }
  }
  return ""
}

# A spare with a pin on a net of the design is in use after an ECO, and
# counts as logic.
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
      return 1
    }
  }
  return 0
}

proc add_area {row master micron} {
  global areas
  if {![dict exists $areas $row]} {
    dict set areas $row 0.0
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict set areas $row [expr {[dict get $areas $row] + $area}]
}

# STAGE
# Units are the first level of the names in the synthesised netlist.
# Synthesis names its logic gates without one (_123_), so each gate takes
# the unit of the nearest register, clock gate or SRAM that it feeds,
# through other gates and the flow's buffers, or else of the nearest cell
# that drives it.
set units [dict create]
set synthesis_names [dict create]
set counts [dict create]
set areas [dict create]
set others [dict create]
set unknown [dict create]
set macros [dict create]
set fills [dict create]
set attribution [dict create]
set used_spares [dict create]

proc count_stage {stage path} {
  global level units synthesis_names passing_rows counts others unknown macros fills attribution used_spares
  if {![file isfile $path]} {
    fail database "$stage stage: missing $path"
    return 0
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail database "$stage stage: cannot read $path, [lindex [split $message \n] 0]"
    odb::dbDatabase_destroy $db
    return 0
  }
  set chip [$db getChip]
  set block [expr {$chip eq "NULL" ? "NULL" : [$chip getBlock]}]
  if {$block eq "NULL" || [$block getName] ne $level} {
    set held [expr {$block eq "NULL" ? "no design" : [$block getName]}]
    fail database "$stage stage: $path holds $held, not $level"
    odb::dbDatabase_destroy $db
    return 0
  }
  set micron [$block getDbUnitsPerMicron]

  # ROWS BY NAME
  set gates {}
  set queue {}
  set macro_units {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set name [plain_name $inst]
    set id [$inst getId]
    if {[$master isBlock]} {
      dict incr macros $stage
      set cell($id) $inst
      set row($id) macro
      if {[regexp {^([^.]+)\.} $name - unit]} {
        lappend macro_units $id $unit
      }
      continue
    }
    if {![string match CORE* $type]} {
      dict lappend unknown $stage "$name ($master_name, class $type)"
      continue
    }
    if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $master_name]
        || [string match sg13g2_decap_* $master_name]} {
      dict incr fills $stage
      continue
    }
    incr cells
    set cell($id) $inst
    set row($id) [origin_row $name $master_name $type]
    if {$row($id) eq {spare cells} && [spare_in_use $inst]} {
      set row($id) {spare cells in use}
      dict lappend used_spares $stage $name
    }
    if {$row($id) ne ""} {
      if {$row($id) in $passing_rows} {
        set carried($id) ""
      }
    } elseif {[regexp {^([^.]+)\.} $name - unit]} {
      if {$stage eq "synthesised"} {
        dict set units $unit 1
      }
      if {[dict exists $units $unit]} {
        set row($id) $unit
        set carried($id) $unit
        lappend queue $id
      } else {
        set row($id) other
        dict lappend unknown $stage "$name (unit $unit)"
      }
    } elseif {$stage eq "synthesised" || [dict exists $synthesis_names $name]} {
      dict set synthesis_names $name 1
      if {[regexp {^_[0-9]+_$} $name]} {
        set row($id) ""
        lappend gates $id
      } else {
        set row($id) $level
        set carried($id) $level
        lappend queue $id
      }
    } else {
      set row($id) other
      dict lappend others $stage $name
    }
    if {$stage eq "routed" && $row($id) ne ""} {
      add_area $row($id) $master $micron
    }
  }
  if {$cells == 0} {
    fail database "$stage stage: $path holds no standard cells"
  }
  foreach {id unit} $macro_units {
    if {[dict exists $units $unit]} {
      set carried($id) $unit
      lappend queue $id
    }
  }

  # CONNECTIONS
  foreach id [array names cell] {
    foreach iterm [$cell($id) getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver([$net getId]) $id
      } elseif {[$iterm isInputSignal]} {
        lappend loads([$net getId]) $id
      }
    }
  }
  foreach net_id [array names loads] {
    if {[info exists driver($net_id)]} {
      foreach id $loads($net_id) {
        lappend inputs($id) $driver($net_id)
        lappend outputs($driver($net_id)) $id
      }
    }
  }

  # UNITS OF THE GATES
  # A buffer passes a unit on but keeps its own row.
  foreach direction {inputs outputs} {
    set reached($direction) 0
    for {set i 0} {$i < [llength $queue]} {incr i} {
      set id [lindex $queue $i]
      if {![info exists ${direction}($id)]} {
        continue
      }
      foreach next [set ${direction}($id)] {
        if {[info exists carried($next)] && $carried($next) ne ""} {
          continue
        }
        if {$row($next) eq ""} {
          incr reached($direction)
        } elseif {![info exists carried($next)]} {
          continue
        }
        set carried($next) $carried($id)
        lappend queue $next
      }
    }
  }
  set unplaced 0
  foreach id $gates {
    set row($id) {synthesis gates, no unit}
    if {[info exists carried($id)] && $carried($id) ne ""} {
      set row($id) $carried($id)
    } else {
      incr unplaced
    }
    if {$stage eq "routed"} {
      add_area $row($id) [$cell($id) getMaster] $micron
    }
  }
  foreach id [array names row] {
    if {$row($id) ne "macro"} {
      dict incr counts [list $stage $row($id)]
    }
  }
  dict set attribution $stage [list [llength $gates] $reached(inputs) $reached(outputs) $unplaced]
  odb::dbDatabase_destroy $db
  return 1
}

proc stage_figure {table stage} {
  return [expr {[dict exists $table $stage] ? [dict get $table $stage] : 0}]
}

if {[catch {

  foreach {stage path} $stages {
    if {![count_stage $stage $path] && $stage eq "synthesised"} {
      puts "cells of $level not counted: the synthesised netlist names the units"
      exit 1
    }
  }

  # TABLE
  set rows [concat [lsort [dict keys $units]] [list $level {synthesis gates, no unit} {spare cells in use}] \
    $added_rows other]
  set line_format "%-50s %11s %8s %8s %11s"
  if {$routed eq "$build/6_final.odb"} {
    puts "cells of $level in $build"
  } else {
    puts "cells of $level in $build, routed in $routed"
  }
  puts [format $line_format row synthesised placed routed routed_um2]
  foreach {stage path} $stages {
    dict set totals $stage 0
    dict set logic_totals $stage 0
  }
  set total_area 0.0
  set logic_area 0.0
  foreach row $rows {
    set values {}
    foreach {stage path} $stages {
      set count [stage_figure $counts [list $stage $row]]
      lappend values $count
      dict incr totals $stage $count
      if {$row ni $added_rows} {
        dict incr logic_totals $stage $count
      }
    }
    set area [stage_figure $areas $row]
    set total_area [expr {$total_area + $area}]
    if {$row ni $added_rows} {
      set logic_area [expr {$logic_area + $area}]
    }
    puts [format $line_format $row {*}$values [format %.0f $area]]
  }
  puts [format $line_format total {*}[dict values $totals] [format %.0f $total_area]]
  puts [format $line_format "total without buffers, ties, clock tree, diodes and free spares" \
    {*}[dict values $logic_totals] [format %.0f $logic_area]]
  set fill_counts {}
  set macro_counts {}
  foreach {stage path} $stages {
    lappend fill_counts [stage_figure $fills $stage]
    lappend macro_counts [stage_figure $macros $stage]
  }
  puts [format $line_format "fill and decap, not counted" {*}$fill_counts ""]
  puts [format $line_format "macros, not counted" {*}$macro_counts ""]

  # SPARE AREA
  # The plan holds the spares to 1% to 3% of the logic cell area.
  set spare_area [stage_figure $areas {spare cells}]
  set spare_share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
  puts [format "spare cells: %d routed, %.0f um2, %.2f%% of the logic cell area" \
    [stage_figure $counts {routed {spare cells}}] $spare_area $spare_share]
  set used [expr {[dict exists $used_spares routed] ? [dict get $used_spares routed] : {}}]
  if {[llength $used] > 0} {
    puts [format "spare cells in use: %d routed, %.0f um2, counted as logic, first %s" [llength $used] \
      [stage_figure $areas {spare cells in use}] [join [lrange [lsort -dictionary $used] 0 $shown-1] {, }]]
  } else {
    puts "spare cells in use: 0 routed"
  }
  if {$spare_share < 1.0 || $spare_share > 3.0} {
    fail spares [format "%.2f%% of the logic cell area, outside 1%% to 3%%" $spare_share]
  }

  # GATES, OTHER AND UNKNOWN CELLS
  dict for {stage figures} $attribution {
    lassign $figures gates fed driven unplaced
    puts "$stage: $gates gates without a unit in their name, $fed by the cells that they feed,\
      $driven by their drivers, $unplaced in no unit"
  }
  dict for {stage names} $others {
    puts "$stage: [llength $names] other cells, first [join [lrange $names 0 $shown-1] {, }]"
  }
  dict for {stage names} $unknown {
    fail "unknown cells" "$stage stage: [llength $names], first [join [lrange $names 0 $shown-1] {, }]"
  }

} message]} {
  fail session "stopped: [lindex [split $message \n] 0]"
}

if {$failures == 0} {
  puts "PASS cell counts: every cell of the three stages is in a row, spares within their share"
}
exit [expr {$failures > 0}]
