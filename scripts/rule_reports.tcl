# LEVEL AND INPUTS
# CHECK_LEVEL names the level. CHECK_DATABASE, CHECK_FLOW_DIR and
# CHECK_REPORT default to the level's final database, the flow folder of
# this checkout and the level's reports folder.
set project [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {thp_partition thp_top}} {
  puts "FAIL level: '$level' (target: CHECK_LEVEL set to thp_partition or thp_top)"
  exit 1
}
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE)
  : "$project/build/$level/6_final.odb"}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW_DIR)] ? $::env(CHECK_FLOW_DIR) : "$project/flow"}]
set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT)
  : "$project/build/$level/reports/rules.txt"}]
set database [file normalize $database]
set flow_dir [file normalize $flow_dir]
set report_path [file normalize $report_path]

# RESULTS
# Every line goes to the report file. Offender lines after the first
# $shown of a rule go to the file alone.
set failures 0
set lines {}
set shown 10

proc say {line {quiet 0}} {
  lappend ::lines $line
  if {!$quiet} {
    puts $line
  }
}

proc report {status item measured target} {
  global failures
  if {$status eq "FAIL"} {
    incr failures
  }
  say "$status $item: $measured (target: $target)"
}

proc check {item body} {
  if {[catch {uplevel 1 $body} message] == 1} {
    report FAIL $item "check could not run, $message" "check runs"
  }
}

proc pass_or_fail {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc list_offenders {offenders} {
  set count 0
  foreach line $offenders {
    say "  $line" [expr {$count >= $::shown}]
    incr count
  }
  if {$count > $::shown} {
    say "  ... [expr {$count - $::shown}] more in $::report_path"
  }
}

# RULE SET
set rules_file $flow_dir/rules/manufacturability.tcl
set rules_read 0
check "rule set" {
  if {![file readable $rules_file]} {
    error "cannot read $rules_file"
  }
  source $rules_file
  foreach name {rules_padding_sites rules_padded_masters rules_reserved_layer rules_reserved_axis
      rules_reserved_pitch rules_reserved_offset rules_reserved_period rules_trunk_layers} {
    if {![info exists $name]} {
      error "$name is not set in $rules_file"
    }
  }
  set rules_read 1
  report PASS "rule set" "read [file tail $rules_file]" "readable"
}

# DATABASE
set block ""
check database {
  if {![file readable $database]} {
    error "cannot read $database"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    set block ""
    error "$database holds no block"
  }
  if {[$block getName] ne $level} {
    set name [$block getName]
    set block ""
    error "$database holds $name"
  }
  report PASS database $database "routed database of $level"
}

proc require_inputs {} {
  if {!$::rules_read} {
    error "no rule set"
  }
  if {$::block eq ""} {
    error "no database"
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / [$::block getDbUnitsPerMicron]}]]
}

proc dbu {microns} {
  return [expr {round($microns * [$::block getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc point_text {x y} {
  return "([um $x], [um $y])"
}

# WIRE SHAPES
# Shapes of a net's routing as {via layer x0 y0 x1 y1 length top line}: a
# wire segment (via -1) with its centre-line length and centre line, a
# router patch (via -2), or one metal pad of via number via, with the via's
# upper layer as top and its centre point as line. Only shapes on the given
# layers are read.
proc wire_shapes {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set last {}
  set vias 0
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$code == $::odb::dbWireDecoder_POINT} {
          set point [lrange [$decoder getPoint] 0 1]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {$last ne "" && $layer in $layers} {
          set shape [$wire getShape [$decoder getJunctionId]]
          lassign $last x0 y0
          lassign $point x1 y1
          lappend shapes [list -1 $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            [expr {abs($x1 - $x0) + abs($y1 - $y0)}] "" [list $x0 $y0 $x1 $y1]]
        }
        set last $point
      } \
      $::odb::dbWireDecoder_RECT {
        # The decoder hands a patch's offsets back by reference, which Tcl
        # cannot take, so they are read from the wire's own data.
        if {$layer in $layers} {
          set index [$decoder getJunctionId]
          lassign $last x y
          set offsets {}
          for {set i 0} {$i < 4} {incr i} {
            lappend offsets [$wire getData [expr {$index + $i}]]
          }
          lassign $offsets dx0 dy0 dx1 dy1
          lappend shapes [list -2 $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
            [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] 0 "" {}]
        }
      } \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_VIA {
        if {$code == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom in $layers || $top in $layers} {
          lassign $last x y
          foreach box [$via getBoxes] {
            set box_layer [[$box getTechLayer] getName]
            if {$box_layer in [list $bottom $top] && $box_layer in $layers} {
              lappend shapes [list $vias $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0 $top [list $x $y]]
            }
          }
        }
        incr vias
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
  }
  return $shapes
}

proc touching {a b} {
  lassign $a - layer_a ax0 ay0 ax1 ay1
  lassign $b - layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc root {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

# Connected groups of shapes: shapes that touch on one layer, and the pads
# of one via.
proc connected_groups {shapes} {
  set count [llength $shapes]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $shapes $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $shapes $j]
      if {([lindex $a 0] >= 0 && [lindex $a 0] == [lindex $b 0]) || [touching $a $b]} {
        set root_a [root $parents $i]
        set root_b [root $parents $j]
        if {$root_a != $root_b} {
          lset parents $root_a $root_b
        }
      }
    }
  }
  set groups [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [root $parents $i] [lindex $shapes $i]
  }
  return [dict values $groups]
}

# Pin shapes of a net as {name layer x0 y0 x1 y1}.
proc pin_shapes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [plain [$bterm getName]] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pins
}

# CLOCK TRUNKS
# Trunk nets are traced from the main clock port through every cell that
# is not a register: a net is part of the trunk when none of its loads is
# a register (flop or latch) or an SRAM, so the net from the last buffer to
# the flops is not. Clock gates pass the clock on, as buffers do. At the
# top the tree goes on inside each partition, so a partition's clock pin
# is not a register pin, and its own report covers the rest.
set clock_port clk
set partition_master thp_partition
set trunks {}
check "trunk nets" {
  require_inputs
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $clock_port"
  }
  set pending [list [$bterm getNet]]
  set seen [dict create]
  set leaves 0
  set register_pins 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $partition_master} {
        continue
      }
      if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
        set leaf 1
        incr register_pins
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$leaf} {
      incr leaves
    } else {
      lappend trunks $net
    }
  }
  # A database without register flags would make every clock net a trunk.
  report [pass_or_fail [expr {$register_pins > 0 && [llength $trunks] > 0}]] "trunk nets" \
    "[llength $trunks] trunk nets and $leaves nets to $register_pins register and SRAM pins from $clock_port" \
    "a traced tree with trunk and leaf nets"
}

# Below the trunk layers only pin access is allowed. A piece is a connected
# group of a trunk net's shapes below the first trunk layer. It is pin
# access when it touches exactly one pin of the net, climbs to a trunk
# layer, and keeps every wire centre line and via within one track pitch of
# that pin's shapes, across and along the rows. Cell pins sit on Metal1 off
# the routing grid, and the nearest Metal3 or Metal4 track can be taken by a
# neighbour's access, so the stack may step to the next track on either
# side of the pin. Router patches count with their piece but not against it.
check "trunk layers" {
  require_inputs
  set tech [ord::get_db_tech]
  set trunk_level [[$tech findLayer [lindex $rules_trunk_layers 0]] getRoutingLevel]
  set routing_layers {}
  set low_layers {}
  set reach_x 0
  set reach_y 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend routing_layers [$layer getName]
    if {[$layer getRoutingLevel] < $trunk_level} {
      lappend low_layers [$layer getName]
    }
    if {[$layer getRoutingLevel] <= $trunk_level} {
      if {[$layer getDirection] eq "VERTICAL"} {
        set reach_x [expr {max($reach_x, [$layer getPitch])}]
      } else {
        set reach_y [expr {max($reach_y, [$layer getPitch])}]
      }
    }
  }

  set lengths [dict create]
  set pieces 0
  set access 0
  set access_length 0
  set offenders {}
  set offender_length 0
  set unrouted {}
  foreach net $trunks {
    set name [plain [$net getName]]
    set shapes [wire_shapes $net $routing_layers]
    if {[llength $shapes] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    set low {}
    foreach shape $shapes {
      lassign $shape via layer - - - - length
      dict incr lengths $layer $length
      if {$layer in $low_layers} {
        lappend low $shape
      }
    }
    if {[llength $low] == 0} {
      continue
    }
    set pins [pin_shapes $net]
    foreach piece [connected_groups $low] {
      incr pieces
      set piece_lengths [dict create]
      set climbs {}
      set touched {}
      set points {}
      set box {}
      foreach shape $piece {
        lassign $shape via layer x0 y0 x1 y1 length top line
        dict incr piece_lengths $layer $length
        if {$via >= 0 && $top ni $low_layers} {
          lappend climbs $via
        }
        foreach pin $pins {
          if {[touching [list - {*}[lrange $pin 1 end]] $shape]} {
            lappend touched [lindex $pin 0]
          }
        }
        lappend points {*}$line
        if {$box eq ""} {
          set box [list $x0 $y0 $x1 $y1]
        }
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
      }
      set touched [lsort -unique $touched]
      set climbs [lsort -unique $climbs]
      set total [tcl::mathop::+ 0 {*}[dict values $piece_lengths]]

      # Window of the one pin touched, grown by a track pitch.
      set beyond 0
      if {[llength $touched] == 1} {
        set window {}
        foreach pin $pins {
          lassign $pin pin_name - px0 py0 px1 py1
          if {$pin_name ne [lindex $touched 0]} {
            continue
          }
          if {$window eq ""} {
            set window [list $px0 $py0 $px1 $py1]
          }
          lassign $window wx0 wy0 wx1 wy1
          set window [list [expr {min($wx0, $px0)}] [expr {min($wy0, $py0)}] [expr {max($wx1, $px1)}] [expr {max($wy1, $py1)}]]
        }
        lassign $window wx0 wy0 wx1 wy1
        foreach {x y} $points {
          set beyond [expr {max($beyond, $wx0 - $reach_x - $x, $x - $wx1 - $reach_x, $wy0 - $reach_y - $y, $y - $wy1 - $reach_y)}]
        }
      }

      if {[llength $touched] == 1 && [llength $climbs] > 0 && $beyond <= 0} {
        incr access
        incr access_length $total
        continue
      }
      if {[llength $touched] > 1} {
        set reason "joins [llength $touched] pins"
      } elseif {[llength $touched] == 0} {
        set reason "touches no pin"
      } elseif {[llength $climbs] == 0} {
        set reason "does not climb"
      } else {
        set reason "[um $beyond] um beyond the pin window"
      }
      set text {}
      dict for {layer length} $piece_lengths {
        if {$length > 0} {
          lappend text "$layer [um $length] um"
        }
      }
      if {[llength $text] == 0} {
        lappend text "vias only"
      }
      incr offender_length $total
      lassign $box x0 y0 x1 y1
      lappend offenders [list $total [format "%s: %s, %s, %s to %s, pins %s" $name $reason [join $text {, }] \
        [point_text $x0 $y0] [point_text $x1 $y1] [expr {[llength $touched] > 0 ? [join $touched { }] : "none"}]]]
    }
  }

  say "INFO trunk wire length by layer:"
  foreach layer $routing_layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    say [format "  %-10s %10.1f um" $layer [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  }
  say "INFO pieces below [lindex $rules_trunk_layers 0]: $pieces, $access of them pin access with [um $access_length] um of wire"
  report [pass_or_fail [expr {[llength $unrouted] == 0}]] "trunk routing" \
    "[llength $unrouted] trunk nets without wires[expr {[llength $unrouted] > 0 ? ", first [lindex $unrouted 0]" : ""}]" \
    "every trunk net routed"
  report [pass_or_fail [expr {[llength $offenders] == 0}]] "trunk below [lindex $rules_trunk_layers 0]" \
    "[llength $offenders] pieces beyond pin access, [um $offender_length] um of wire" \
    "0, pin access alone: one pin, climbing to [lindex $rules_trunk_layers 0], within [um $reach_x] um across and [um $reach_y] um along the rows of the pin"
  set sorted {}
  foreach offender [lsort -integer -decreasing -index 0 $offenders] {
    lappend sorted [lindex $offender 1]
  }
  list_offenders $sorted
}

# RESERVED TRACKS
# A shape is on a reserved track when it overlaps the track's centre line
# widened by half the layer's minimum width on each side. Signal and clock
# wires, their vias and patches, the supply straps and their vias, and the
# block's pins are all held to the rule: the grid's straps lie between
# reserved tracks by design.

# The centre line of the reserved track that a box reaches, if any.
proc on_reserved {box} {
  global reserved_period reserved_origin reserved_half_width reserved_axis
  set low [lindex $box $reserved_axis]
  set high [lindex $box [expr {$reserved_axis + 2}]]
  set track [expr {int(floor(double($low - $reserved_half_width - $reserved_origin) / $reserved_period)) + 1}]
  set centre [expr {$reserved_origin + $track * $reserved_period}]
  if {$centre - $reserved_half_width < $high} {
    return $centre
  }
  return ""
}

proc judge_shape {kind owner box} {
  global reserved_counts reserved_hits reserved_offenders
  dict incr reserved_counts $kind
  set centre [on_reserved $box]
  if {$centre ne ""} {
    dict incr reserved_hits $kind
    lassign $box x0 y0 x1 y1
    lappend reserved_offenders "$kind of $owner: [point_text $x0 $y0] to [point_text $x1 $y1], track at [um $centre] um"
  }
}

check "reserved tracks" {
  require_inputs
  set layer [[ord::get_db_tech] findLayer $rules_reserved_layer]
  if {$layer eq "NULL"} {
    error "no layer $rules_reserved_layer"
  }
  set reserved_period [dbu [expr {$rules_reserved_pitch * $rules_reserved_period}]]
  set reserved_origin [dbu $rules_reserved_offset]
  set reserved_half_width [expr {[$layer getWidth] / 2}]
  set reserved_axis [expr {$rules_reserved_axis eq "y" ? 1 : 0}]
  set reserved_counts [dict create]
  set reserved_hits [dict create]
  set reserved_offenders {}

  foreach net [$block getNets] {
    set owner [plain [$net getName]]
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    foreach shape [wire_shapes $net [list $rules_reserved_layer]] {
      lassign $shape via - x0 y0 x1 y1
      set shape_kind [expr {$via == -1 ? "wire" : ($via == -2 ? "patch" : "via")}]
      judge_shape "$kind $shape_kind" $owner [list $x0 $y0 $x1 $y1]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq $rules_reserved_layer} {
            judge_shape "supply [string tolower [$box getWireShapeType]]" $owner \
              [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach pad [$via getBoxes] {
          if {[[$pad getTechLayer] getName] eq $rules_reserved_layer} {
            judge_shape "supply via" $owner [list [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
              [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $rules_reserved_layer} {
          judge_shape pin [plain [$bterm getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set die [$block getDieArea]
  set span [expr {$reserved_axis ? [$die yMax] : [$die xMax]}]
  set tracks [expr {($span - $reserved_origin) / $reserved_period + 1}]
  say "INFO $rules_reserved_layer shapes against $tracks reserved tracks, every [um $reserved_period] um from [um $reserved_origin] um in $rules_reserved_axis:"
  foreach kind [lsort [dict keys $reserved_counts]] {
    say [format "  %-22s %8d shapes %6d on reserved tracks" $kind [dict get $reserved_counts $kind] \
      [expr {[dict exists $reserved_hits $kind] ? [dict get $reserved_hits $kind] : 0}]]
  }
  set checked [tcl::mathop::+ 0 {*}[dict values $reserved_counts]]
  report [pass_or_fail [expr {[llength $reserved_offenders] == 0 && $checked > 0}]] "reserved tracks" \
    "[llength $reserved_offenders] of $checked $rules_reserved_layer shapes on reserved tracks" \
    "0 within [um $reserved_half_width] um of a reserved centre line"
  list_offenders $reserved_offenders
}

# PADDING
# Fill cells hold only the supply rails, so their sites count as free: the
# padding keeps the neighbours' devices and pins away, and the fill put in
# before routing would otherwise close every gap. Every other cell counts,
# antenna diodes and decap cells included. A row end counts as free too.
set free_masters {sg13g2_fill_*}
check padding {
  require_inputs
  set padded [dict create]
  set known 0
  foreach name $rules_padded_masters {
    dict set padded $name 1
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      incr known
    }
  }
  set site_width ""
  set segments [dict create]
  foreach row [$block getRows] {
    set width [[$row getSite] getWidth]
    if {$site_width ne "" && $width != $site_width} {
      error "rows of more than one site width"
    }
    set site_width $width
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  if {$site_width eq ""} {
    error "no rows"
  }
  set gap [expr {$rules_padding_sites * $site_width}]

  # Occupied spans of each row, keyed by the bottom edge.
  set rows [dict create]
  set unplaced {}
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set is_padded [dict exists $padded [$master getName]]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      if {$is_padded} {
        lappend unplaced [plain [$inst getName]]
      }
      continue
    }
    set is_free 0
    foreach pattern $free_masters {
      if {[string match $pattern [$master getName]]} {
        set is_free 1
      }
    }
    if {$is_free} {
      continue
    }
    incr instances $is_padded
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst $is_padded]
  }

  set offenders {}
  set kinds [dict create]
  set row_ends 0
  foreach y [lsort -integer [dict keys $rows]] {
    set spans [lsort -integer -index 0 [dict get $rows $y]]
    foreach span $spans {
      lassign $span x0 x1 - is_padded
      if {!$is_padded || ![dict exists $segments $y]} {
        continue
      }
      foreach segment [dict get $segments $y] {
        lassign $segment row_x0 row_x1
        if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $gap < $row_x0 || $x1 + $gap > $row_x1)} {
          incr row_ends
        }
      }
    }
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans [expr {$i - 1}]] - left_end left left_padded
      lassign [lindex $spans $i] right_start - right right_padded
      set space [expr {$right_start - $left_end}]
      if {!($left_padded || $right_padded) || $space >= $gap} {
        continue
      }
      set left_master [[$left getMaster] getName]
      set right_master [[$right getMaster] getName]
      dict incr kinds [expr {$left_padded && $right_padded ? "two padded cells"
        : "padded cell and [expr {$left_padded ? $right_master : $left_master}]"}]
      lappend offenders [format "%s (%s) and %s (%s) in the row at y %s um: %s um apart" \
        [plain [$left getName]] $left_master [plain [$right getName]] $right_master [um $y] [um $space]]
    }
  }

  report [pass_or_fail [expr {[llength $unplaced] == 0}]] "padding placement" \
    "[llength $unplaced] padded instances unplaced[expr {[llength $unplaced] > 0 ? ", first [lindex $unplaced 0]" : ""}]" \
    "every padded instance placed"
  say "INFO padded instances: $instances of [dict size $padded] listed masters, $known of them in the libraries, $row_ends at a row end"
  dict for {kind count} $kinds {
    say [format "INFO padding short between %s: %d" $kind $count]
  }
  report [pass_or_fail [expr {[llength $offenders] == 0 && $instances > 0}]] padding \
    "[llength $offenders] pairs of neighbours closer than $rules_padding_sites site" \
    "0, every padded instance $rules_padding_sites site ([um $gap] um) clear of other cells on each side in its row"
  list_offenders $offenders
}

# RESULT
if {$failures > 0} {
  say "rule reports of $level: $failures failures"
} else {
  say "rule reports of $level: pass"
}
if {[catch {
  file mkdir [file dirname $report_path]
  set output [open $report_path w]
  puts $output [join $lines "\n"]
  close $output
} message]} {
  puts "FAIL report file: cannot write $report_path, $message (target: written)"
  exit 1
}
exit [expr {$failures > 0 ? 1 : 0}]
