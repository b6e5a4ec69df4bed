# DATABASE
set project [file normalize [file join [file dirname [info script]] ..]]
set database $project/build/thp_partition/6_final.odb
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database [file normalize $::env(CHECK_DATABASE)]
}
set target_pct 53.0
set grid_step 15.12
set failures 0

proc value {key text} {
  puts [format "%-34s %s" $key $text]
}

proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}

proc area {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

if {[catch {

  if {![file isfile $database]} {
    fail database "missing $database"
    exit 1
  }
  read_db $database
  set block [ord::get_db_block]
  value database $database
  if {[$block getName] ne "thp_partition"} {
    fail database "holds [$block getName], not thp_partition"
  }

  # OUTLINE AND ROWS
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set core_width [ord::dbu_to_microns [$core dx]]
  set row_area 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set row_height [ord::dbu_to_microns [$site getHeight]]
    set row_area [expr {$row_area + [$row getSiteCount] * $site_width * $row_height}]
  }
  if {$row_area <= 0} {
    fail rows "none in the database"
    exit 1
  }

  # CELLS
  # Fill and decap cells (class CORE SPACER) are not counted, antenna diodes
  # are. The kit has no tap cells.
  set cell_area 0.0
  set cells 0
  set antenna_area 0.0
  set antennas 0
  set spacers 0
  set sram_area 0.0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $inst_area}]
      incr srams
    } elseif {$type eq "CORE_SPACER"} {
      incr spacers
    } elseif {[string match CORE* $type]} {
      set cell_area [expr {$cell_area + $inst_area}]
      incr cells
      if {$type eq "CORE_ANTENNACELL"} {
        set antenna_area [expr {$antenna_area + $inst_area}]
        incr antennas
      }
    }
  }
  if {$srams != 5} {
    fail srams "$srams macros, the partition holds 5 SRAMs"
  }

  set core_area [area $core]
  set utilisation [expr {100.0 * $cell_area / $row_area}]
  value die_um [format "%.2f x %.2f" $die_width $die_height]
  value core_area_um2 [format %.0f $core_area]
  value sram_count $srams
  value sram_area_um2 [format %.0f $sram_area]
  value keepout_area_um2 [format %.0f [expr {$core_area - $sram_area - $row_area}]]
  value open_row_area_um2 [format %.0f $row_area]
  value standard_cells $cells
  value standard_cell_area_um2 [format %.0f $cell_area]
  value antenna_cells_counted $antennas
  value antenna_area_um2 [format %.0f $antenna_area]
  value spacer_cells_not_counted $spacers
  value utilisation_pct [format %.1f $utilisation]

  # OUTLINE AT 53%
  # The width is held, because two SRAMs side by side set it. A step of
  # 15.12 um in height adds four full rows across the core to the central
  # band and leaves the SRAMs and their keep-outs as they are.
  set step_area [expr {$core_width * $grid_step}]
  set steps [expr {round(($cell_area / ($target_pct / 100.0) - $row_area) / $step_area)}]
  set new_height [expr {$die_height + $steps * $grid_step}]
  set new_row_area [expr {$row_area + $steps * $step_area}]
  value outline_step_area_um2 [format %.0f $step_area]
  value outline_height_steps [format "%+d" $steps]
  value outline_at_53pct_um [format "%.2f x %.2f" $die_width $new_height]
  value outline_at_53pct_aspect [format %.2f [expr {$die_width / $new_height}]]
  value utilisation_at_outline_pct [format %.1f [expr {100.0 * $cell_area / $new_row_area}]]

  # BAND
  # The outline can only be set to within one step of height, so the rows
  # may lie up to one step from the area that gives exactly 53%. Beyond that,
  # one step more or less would not cross 53%. The band is that step's
  # change in utilisation at 53%, with the same cell area.
  set exact_row_area [expr {$cell_area / ($target_pct / 100.0)}]
  set band_low [expr {100.0 * $cell_area / ($exact_row_area + $step_area)}]
  set band_high [expr {100.0 * $cell_area / ($exact_row_area - $step_area)}]
  value utilisation_step_more_pct [format %.1f [expr {100.0 * $cell_area / ($row_area + $step_area)}]]
  value utilisation_step_less_pct [format %.1f [expr {100.0 * $cell_area / ($row_area - $step_area)}]]
  value band_pct [format "%.2f to %.2f" $band_low $band_high]
  set status [expr {$utilisation >= $band_low && $utilisation <= $band_high ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%s utilisation: %.2f%% (target: %.1f%% within one %.2f um step of height, %.2f%% to %.2f%%)" \
    $status $utilisation $target_pct $grid_step $band_low $band_high]

} message]} {
  fail session "stopped: [lindex [split $message \n] 0]"
}
exit [expr {$failures > 0}]
