# SPARE CLUSTERS
# Two rows of cells each, ties at both ends of a row so that no padded
# spare meets a design cell, one free site between neighbours. Roles name
# the instances (spare_N_ROLE).
set spare_rows {
  {tie_0 sg13g2_tielo flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 high sg13g2_tiehi
   diode sg13g2_antennanp tie_1 sg13g2_tielo}
  {tie_2 sg13g2_tielo gate sg13g2_slgcp_1 inv_0 sg13g2_inv_2 a21oi sg13g2_a21oi_1
   inv_1 sg13g2_inv_2 o21ai sg13g2_o21ai_1 nand2 sg13g2_nand2_1 mux2 sg13g2_mux2_1
   nor2 sg13g2_nor2_1 xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 tie_3 sg13g2_tielo}
}
set spare_prefix spare_
set spare_tie_fanout 8

# One free site between neighbours, two between padded ones, whose padding
# must not overlap.
proc spare_gap {left right} {
  global rules_padded_masters
  return [expr {$left in $rules_padded_masters && $right in $rules_padded_masters ? 2 : 1}]
}

# The flops' clock pins join a clock tree, and every other input goes to
# the cluster's ties, the gate's clock pin and the diode too. The tie-high
# cell's output stays free for a constant that an ECO needs.
proc spare_input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ni {INPUT INOUT}} {
      continue
    }
    if {[$mterm getName] eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

# LEGAL PLACES
# Boxes in database units that a cluster must not touch: macros grown by
# the halo, hard keep-outs, and the capture rows along each SRAM's pin edge.
proc spare_obstacles {halo capture_depth} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend obstacles [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    if {![info exists ::sram_master] || [$master getName] ne $::sram_master} {
      continue
    }
    # An SRAM's signal pins lie along one edge.
    set pin_y {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pin_y [lindex [[$inst findITerm [$mterm getName]] getAvgXY] 2]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
    if {$mean - $y0 < $y1 - $mean} {
      lappend obstacles [list $x0 [expr {$y0 - $capture_depth}] $x1 $y0]
    } else {
      lappend obstacles [list $x0 $y1 $x1 [expr {$y1 + $capture_depth}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

proc boxes_overlap {a b} {
  lassign $a a0 a1 a2 a3
  lassign $b b0 b1 b2 b3
  return [expr {$a0 < $b2 && $b0 < $a2 && $a1 < $b3 && $b1 < $a3}]
}

# Rows by their lower edge, each a list of x spans.
proc row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $spans
}

proc row_at {spans y x0 x1} {
  if {![dict exists $spans $y]} {
    return ""
  }
  foreach span [dict get $spans $y] {
    lassign $span s0 s1 orient
    if {$s0 <= $x0 && $x1 <= $s1} {
      return $span
    }
  }
  return ""
}

# PLACEMENT
# Each region (name x0 y0 x1 y1, in database units, from the level's
# spare_regions) is cut into the fewest equal cells no larger than the
# pitch (or the region's own in spare_region_pitch), and each cell's centre takes the nearest legal place inside the
# cell, on the site grid of its rows.
# Flops take their clocks from the ports in clock_ports, one a flop, until
# assign_spare_clocks runs on the placed design.
proc place_spare_clusters {pitch halo capture_depth clock_ports report_file} {
  global spare_rows spare_report_lines
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set pitch [um $pitch]

  # Width of each row of a cluster, free sites between cells included.
  set widths {}
  foreach cells $spare_rows {
    set width 0
    set previous ""
    foreach {role master} $cells {
      if {$previous ne ""} {
        incr width [expr {[spare_gap $previous $master] * $site}]
      }
      incr width [[$db findMaster $master] getWidth]
      set previous $master
    }
    lappend widths $width
  }
  set cluster_width [tcl::mathfunc::max {*}$widths]
  set cluster_height [expr {[llength $spare_rows] * $row_height}]

  set obstacles [spare_obstacles [um $halo] [um $capture_depth]]
  set spans [row_spans]
  set report [open $report_file w]
  set spare_report_lines {}
  set placed {}
  set index 0
  foreach {region rx0 ry0 rx1 ry1} [spare_regions] {
    set region_pitch $pitch
    if {[info exists ::spare_region_pitch] && [dict exists $::spare_region_pitch $region]} {
      set region_pitch [um [dict get $::spare_region_pitch $region]]
    }
    set columns [expr {max(1, int(ceil(double($rx1 - $rx0) / $region_pitch)))}]
    set lines [expr {max(1, int(ceil(double($ry1 - $ry0) / $region_pitch)))}]
    set step_x [expr {($rx1 - $rx0) / $columns}]
    set step_y [expr {($ry1 - $ry0) / $lines}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set cx0 [expr {$rx0 + $column * $step_x}]
        set cy0 [expr {$ry0 + $line * $step_y}]
        set grid_x [expr {$cx0 + $step_x / 2}]
        set grid_y [expr {$cy0 + $step_y / 2}]
        set candidates {}
        set y [expr {[$core yMin] + int(ceil(double($cy0 - [$core yMin]) / $row_height)) * $row_height}]
        for {} {$y + $cluster_height <= $cy0 + $step_y} {incr y $row_height} {
          set x [expr {[$core xMin] + int(ceil(double($cx0 - [$core xMin]) / $site)) * $site}]
          for {} {$x + $cluster_width <= $cx0 + $step_x} {incr x $site} {
            lappend candidates [list [expr {abs($x + $cluster_width / 2 - $grid_x) +
              abs($y + $cluster_height / 2 - $grid_y)}] $x $y]
          }
        }
        set best ""
        foreach candidate [lsort -integer -index 0 $candidates] {
          lassign $candidate distance x y
          set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
          set legal 1
          for {set r 0} {$r < [llength $spare_rows]} {incr r} {
            if {[row_at $spans [expr {$y + $r * $row_height}] $x [lindex $box 2]] eq ""} {
              set legal 0
              break
            }
          }
          foreach obstacle [concat $obstacles $placed] {
            if {$legal && [boxes_overlap $box $obstacle]} {
              set legal 0
            }
          }
          if {$legal} {
            set best $box
            set best_distance $distance
            break
          }
        }
        if {$best eq ""} {
          utl::warn FLW 92 [format "no legal place for a spare cluster in %s near (%.1f, %.1f)" $region \
            [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y]]
          continue
        }
        lappend placed $best
        set clock_nets [lmap port $clock_ports {[$block findBTerm $port] getNet}]
        create_spare_cluster $index $best $spans $clock_nets
        set entry [format "spare_%-4d %-14s %9.2f %9.2f  %6.1f um from (%.1f, %.1f)" $index $region \
          [ord::dbu_to_microns [lindex $best 0]] [ord::dbu_to_microns [lindex $best 1]] \
          [ord::dbu_to_microns $best_distance] [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y]]
        puts $report $entry
        lappend spare_report_lines $entry
        incr index
      }
    }
  }
  close $report
  utl::info FLW 90 "$index spare clusters placed"
  return $index
}

proc create_spare_cluster {index box spans clock_nets} {
  global spare_rows spare_prefix spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $box x0 y0
  set ties {}
  set inputs {}
  set flops {}
  set members {}
  set y $y0
  foreach cells $spare_rows {
    set orient [lindex [row_at $spans $y $x0 $x0] 2]
    set x $x0
    set previous ""
    foreach {role master_name} $cells {
      if {$previous ne ""} {
        incr x [expr {[spare_gap $previous $master_name] * $site}]
      }
      set previous $master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $spare_prefix${index}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members $inst
      if {[string match tie_* $role]} {
        lappend ties $inst
      } else {
        lappend inputs {*}[spare_input_pins $inst]
        if {[$master findMTerm SCD] ne "NULL"} {
          lappend flops $inst
        }
      }
      incr x [$master getWidth]
    }
    incr y $row_height
  }

  # TIES AND CLOCK
  if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} {
    utl::error FLW 91 "spare cluster $index has [llength $inputs] inputs for [llength $ties] ties"
  }
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block $spare_prefix${index}_low_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * $spare_tie_fanout}] \
        [expr {($tie_index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  foreach flop $flops clock_net $clock_nets {
    [$flop findITerm CLK] connect $clock_net
  }

  # SUPPLIES AND PROTECTION
  # global_connect passes over dont_touch cells, so the supply pins are
  # joined here. No repair may size or remove a spare. Flops stay free,
  # since the tree builder stops on a dont_touch sink (ODB-0370), and an ECO
  # clears the mark on the cells that it connects.
  set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supplies $type]} {
        $iterm connect [dict get $supplies $type]
      }
    }
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

# CLOCKS
# Follows a clock pin back through single-input cells and clock gates to the
# input port that drives it, or returns an empty string.
proc clock_root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      set mterm [$other getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Centre of each cluster's cells, and its flops by role, from the database.
proc spare_clusters {} {
  global spare_prefix
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_(.+)\$" [$inst getName] - index role]} {
      dict lappend clusters $index [list $role $inst]
    }
  }
  set result [dict create]
  dict for {index members} $clusters {
    set xs {}
    set ys {}
    set flops {}
    foreach member [lsort -index 0 $members] {
      lassign $member role inst
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
      }
    }
    dict set result $index [list \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}] $flops]
  }
  return $result
}

# A cluster within spare_reach (Manhattan, centre to centre) of a register
# on another of the level's clocks, which are the scan chains' clock ports,
# puts its last flop on that clock. The cell set stays as placed.
set spare_reach 250.0

proc assign_spare_clocks {clock_ports} {
  global scan_chains spare_reach spare_prefix
  set block [ord::get_db_block]
  set reach [expr {$spare_reach * [$block getDbUnitsPerMicron]}]
  set others {}
  foreach chain $scan_chains {
    set clock [lindex $chain 0]
    if {$clock ni $clock_ports && $clock ni $others} {
      lappend others $clock
    }
  }

  # REGISTERS BY CLOCK
  set registers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set port [expr {$pin eq "NULL" ? "" : [clock_root_port $pin]}]
    if {$port eq "" || ![$inst isPlaced]} {
      utl::error FLW 93 "register [$inst getName] is unplaced or its clock reaches no port"
    }
    if {$port in $others} {
      set box [$inst getBBox]
      dict lappend registers $port [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }

  # FLOPS BY CLUSTER
  set assigned [dict create]
  dict for {index cluster} [spare_clusters] {
    lassign $cluster cx cy flops
    set ports $clock_ports
    set slot [expr {[llength $flops] - 1}]
    foreach clock $others {
      if {$slot < 1 || ![dict exists $registers $clock]} {
        continue
      }
      foreach centre [dict get $registers $clock] {
        lassign $centre x y
        if {abs($x - $cx) + abs($y - $cy) <= $reach} {
          lset ports $slot $clock
          incr slot -1
          break
        }
      }
    }
    foreach flop $flops port $ports {
      set pin [$flop findITerm CLK]
      set net [[$block findBTerm $port] getNet]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
    }
    dict set assigned $index $ports
  }
  foreach clock $others {
    set count 0
    dict for {index ports} $assigned {
      if {$clock in $ports} {
        incr count
      }
    }
    utl::info FLW 94 "$count spare clusters hold a flop on $clock"
  }
  return $assigned
}

proc write_spare_clusters {assigned report_file} {
  global spare_report_lines
  set report [open $report_file w]
  foreach line $spare_report_lines {
    set index [string range [lindex $line 0] [string length spare_] end]
    puts $report "$line  clocks [join [dict get $assigned $index] { }]"
  }
  close $report
}
