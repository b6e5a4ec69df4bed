set damage $::env(DAMAGE_CASE)
set cell_area $::env(DAMAGE_CELL_AREA)
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

# Each case sets the rows to the area that gives exactly 53% with the good
# database's cell area, moved by a number of outline steps (15.12 um of
# height, four full rows), and prints the start of the line that the check
# must give.
set cases {
  centred           {steps 0     cells 0    expect "PASS utilisation"}
  step_short_within {steps -0.75 cells 0    expect "PASS utilisation"}
  step_long_within  {steps 0.75  cells 0    expect "PASS utilisation"}
  step_short        {steps -1.25 cells 0    expect "FAIL utilisation"}
  step_long         {steps 1.25  cells 0    expect "FAIL utilisation"}
  cells_added       {steps 0     cells 1.25 expect "FAIL utilisation"}
  rows_missing      {steps none  cells 0    expect "FAIL rows"}
}
set case [dict get $cases $damage]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc row_area {row} {
  set site [$row getSite]
  return [expr {[$row getSiteCount] * [microns [$site getWidth]] * [microns [$site getHeight]]}]
}

# FULL ROWS
set full_rows {}
set full_sites 0
foreach row [$block getRows] {
  if {[$row getSiteCount] > $full_sites} {
    set full_sites [$row getSiteCount]
    set full_rows {}
  }
  if {[$row getSiteCount] == $full_sites} {
    lappend full_rows $row
  }
}
set full_rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $full_rows]
set template [lindex $full_rows 0]
set full_area [row_area $template]
set step_area [expr {4 * $full_area}]

# ROWS
# Rows are taken from the north of the full-width ones, or added north of
# the core with the die grown to hold them.
if {[dict get $case steps] eq "none"} {
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
} else {
  set rows_now 0.0
  foreach row [$block getRows] {
    set rows_now [expr {$rows_now + [row_area $row]}]
  }
  set target [expr {$cell_area / 0.53 + [dict get $case steps] * $step_area}]
  set count [expr {round(($target - $rows_now) / $full_area)}]
  if {$count < 0 && -$count > [llength $full_rows]} {
    error "only [llength $full_rows] full rows to take"
  }
  for {set i 0} {$i < -$count} {incr i} {
    odb::dbRow_destroy [lindex $full_rows $i]
  }
  set top 0
  set top_orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $top} {
      set top [[$row getBBox] yMax]
      set top_orient [$row getOrient]
    }
  }
  set site [$template getSite]
  lassign [$template getOrigin] x -
  set orients [expr {$top_orient eq "R0" ? {MX R0} : {R0 MX}}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$top + $i * [$site getHeight]}]
    odb::dbRow_create $block utilisation_damage_row_$i $site $x $y [lindex $orients [expr {$i % 2}]] HORIZONTAL \
      $full_sites [$site getWidth]
  }
  set die [$block getDieArea]
  if {$count > 0} {
    set y_max [expr {$top + $count * [$site getHeight] + ([$die yMax] - $top)}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $y_max]
  }
}

# CELLS
# Unplaced scan flops are enough, because the check counts the area of
# every standard cell.
set extra [expr {[dict get $case cells] * 0.53 * $step_area}]
if {$extra > 0} {
  set master [[ord::get_db] findMaster sg13g2_sdfrbp_2]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  for {set i 0} {$i < ceil($extra / $area)} {incr i} {
    odb::dbInst_create $block $master utilisation_damage_cell_$i
  }
}

write_db $::env(DAMAGE_OUTPUT)
puts "EXPECT [dict get $case expect]"
