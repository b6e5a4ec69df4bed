# INPUTS
# CHECK_GATES lists the marked gates with their net's metal near the
# instance that holds each, CHECK_DATABASE is the level's final database and
# CHECK_BLOCK_DATABASE the partition's, for gates inside a partition.
set gates_path $::env(CHECK_GATES)
set database $::env(CHECK_DATABASE)
set block_database [expr {[info exists ::env(CHECK_BLOCK_DATABASE)] ? $::env(CHECK_BLOCK_DATABASE) : ""}]
set unnamed 0
set nearest 0

proc plain {name} {
  return [string map {\\ {}} $name]
}

# A point of a master's frame in the frame of its instance.
proc placed {inst x y} {
  lassign [[$inst getTransform] getOffset] dx dy
  switch -- [$inst getOrient] {
    R0 { return [list [expr {$dx + $x}] [expr {$dy + $y}]] }
    R90 { return [list [expr {$dx - $y}] [expr {$dy + $x}]] }
    R180 { return [list [expr {$dx - $x}] [expr {$dy - $y}]] }
    R270 { return [list [expr {$dx + $y}] [expr {$dy - $x}]] }
    MY { return [list [expr {$dx - $x}] [expr {$dy + $y}]] }
    MX { return [list [expr {$dx + $x}] [expr {$dy - $y}]] }
    MXR90 { return [list [expr {$dx + $y}] [expr {$dy + $x}]] }
    MYR90 { return [list [expr {$dx - $y}] [expr {$dy - $x}]] }
  }
  error "orientation [$inst getOrient] of [plain [$inst getName]]"
}

proc placed_box {inst box} {
  lassign [placed $inst [$box xMin] [$box yMin]] x1 y1
  lassign [placed $inst [$box xMax] [$box yMax]] x2 y2
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc distance {box x y} {
  lassign $box x1 y1 x2 y2
  set dx [expr {max($x1 - $x, 0, $x - $x2)}]
  set dy [expr {max($y1 - $y, 0, $y - $y2)}]
  return [expr {hypot($dx, $dy)}]
}

# Instances by master, for the lookup by point.
proc index_block {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict lappend masters [[$inst getMaster] getName] $inst
  }
  return $masters
}

proc find_inst {masters master x y} {
  if {![dict exists $masters $master]} {
    return ""
  }
  foreach inst [dict get $masters $master] {
    set box [$inst getBBox]
    if {[inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x $y]} {
      return $inst
    }
  }
  return ""
}

# The input pin whose shapes touch the gate's net on the pin's layer, or
# else the input pin nearest the gate.
proc find_pin {inst shapes x y} {
  set best ""
  set best_distance 1e30
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set pin_box [placed_box $inst $box]
        lassign $pin_box x1 y1 x2 y2
        foreach shape $shapes {
          lassign $shape shape_layer sx1 sy1 sx2 sy2
          if {$shape_layer eq $layer && $sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
            return [list [$mterm getName] traced 0]
          }
        }
        set gap [distance $pin_box $x $y]
        if {$gap < $best_distance} {
          set best [$mterm getName]
          set best_distance $gap
        }
      }
    }
  }
  return [list $best nearest $best_distance]
}

if {[catch {

  # DATABASES
  if {![file isfile $gates_path]} {
    error "no gate list $gates_path"
  }
  if {![file isfile $database]} {
    error "no database $database"
  }
  read_db $database
  set level_block [ord::get_db_block]
  set units [$level_block getDbUnitsPerMicron]
  set level_masters [index_block $level_block]
  set partition_masters {}
  set partition_block ""
  if {$block_database ne ""} {
    if {![file isfile $block_database]} {
      error "no partition database $block_database"
    }
    set partition_database [odb::dbDatabase_create]
    odb::read_db $partition_database $block_database
    set partition_block [[$partition_database getChip] getBlock]
    set partition_masters [index_block $partition_block]
  }

  # GATES
  set input [open $gates_path]
  set rows [split [string trim [read $input]] "\n"]
  close $input
  foreach row $rows {
    lassign [split $row "\t"] number kind x y block_point master ratio first_layer shape_text
    set where [format "(%.2f, %.2f)" $x $y]
    set heading "  gate $number at $where, ratio $ratio from $first_layer up:"
    if {$kind eq "cell" || $master eq "-"} {
      puts "$heading [expr {$kind eq "cell" ? "inside each $master, not named" : "not traced, not named"}]"
      incr unnamed
      continue
    }

    # the database that holds the gate's instance
    set prefix ""
    set masters $level_masters
    set scale $units
    if {$kind eq "block" || $block_point ne "-"} {
      if {$partition_block eq ""} {
        puts "$heading inside the partition, no partition database"
        incr unnamed
        continue
      }
      set masters $partition_masters
      set scale [$partition_block getDbUnitsPerMicron]
      if {$kind eq "block"} {
        set prefix "[$partition_block getName] (each placement)/"
      } else {
        set top_x [expr {round($x * $units)}]
        set top_y [expr {round($y * $units)}]
        set partition [lindex [lmap inst [$level_block getInsts] {
          if {![[$inst getMaster] isBlock]} continue
          set box [$inst getBBox]
          if {![inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $top_x $top_y]} continue
          set inst
        }] 0]
        set prefix [expr {$partition eq "" ? "(partition not found)/" : "[plain [$partition getName]]/"}]
        lassign [split $block_point ,] x y
      }
    }
    set point_x [expr {round($x * $scale)}]
    set point_y [expr {round($y * $scale)}]
    set shapes {}
    foreach shape [split $shape_text ";"] {
      if {$shape ne ""} {
        lassign $shape layer x1 y1 x2 y2
        lappend shapes [list $layer [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
          [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]]
      }
    }

    # instance and pin
    set inst [find_inst $masters $master $point_x $point_y]
    if {$inst eq ""} {
      puts "$heading no $master instance there"
      incr unnamed
      continue
    }
    lassign [find_pin $inst $shapes $point_x $point_y] pin method gap
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "no net" : "net [plain [[$iterm getNet] getName]]"}]
    if {$method eq "traced"} {
      set how "traced to the pin"
    } else {
      set how [format "nearest input pin, %.2f um away, not traced" [expr {$gap / double($scale)}]]
      incr nearest
    }
    puts "$heading $prefix[plain [$inst getName]]/$pin ($master, $net), $how"
  }
  puts "INFO gate names: [llength $rows] gates, [expr {[llength $rows] - $unnamed - $nearest}] traced to their\
    pin, $nearest by the nearest pin, $unnamed not named"

} message]} {
  puts "INFO gate names: none given, [lindex [split $message "\n"] 0]"
  exit 1
}
exit [expr {$unnamed > 0 ? 1 : 0}]
