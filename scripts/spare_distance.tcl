# LEVEL AND DATABASE
set project [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {thp_partition thp_top}} {
  puts "FAIL level: '$level' (target: CHECK_LEVEL set to thp_partition or thp_top)"
  exit 1
}
set database $project/build/$level/6_final.odb
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database [file normalize $::env(CHECK_DATABASE)]
}
set reach 250.0
set failures 0
set shown 5

# The cluster's mix and roles, as the flow builds it, and the clock trace.
source $project/flow/common/spares.tcl

proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}

proc value {key text} {
  puts [format "%-30s %s" $key $text]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc first_of {items} {
  return "[llength $items], first [join [lrange $items 0 [expr {$::shown - 1}]] {, }]"
}

if {[catch {

  if {![file isfile $database]} {
    fail database "missing $database"
    exit 1
  }
  read_db $database
  set block [ord::get_db_block]
  value database $database
  if {[$block getName] ne $level} {
    fail database "holds [$block getName], not $level"
    exit 1
  }

  # CLUSTERS
  set expected [dict create]
  foreach cells $spare_rows {
    foreach {role master} $cells {
      dict set expected $role $master
    }
  }
  set clusters [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] - index role]} {
      dict lappend clusters $index [list $role $inst]
    } elseif {![$master isBlock] && [$master isSequential]} {
      lappend registers $inst
    }
  }
  if {[dict size $clusters] == 0} {
    fail clusters "no spare cells in the database"
    exit 1
  }
  if {[llength $registers] == 0} {
    fail registers "no registers in the database"
    exit 1
  }

  set incomplete {}
  set unfixed {}
  set floating {}
  set loaded {}
  set used {}
  set centres {}
  set cluster_clocks [dict create]
  set untraced {}
  set spare_count 0
  dict for {index members} $clusters {
    set roles [dict create]
    set x0 {}
    foreach member $members {
      lassign $member role inst
      incr spare_count
      if {![dict exists $expected $role] || [dict get $expected $role] ne [[$inst getMaster] getName]} {
        lappend incomplete "[$inst getName] ([[$inst getMaster] getName])"
        continue
      }
      dict set roles $role $inst
      if {![$inst isFixed]} {
        lappend unfixed [$inst getName]
      }

      # A spare whose pin is on a net of the design is in use after an ECO,
      # and only its place counts.
      set in_use 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
          set in_use 1
        }
      }
      if {$in_use} {
        lappend used [$inst getName]
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin "[$inst getName]/[$mterm getName]"
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            lappend floating $pin
          } elseif {[$net getSigType] ne "CLOCK"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match spare_*_tie_* [[$driver getInst] getName]]} {
              lappend floating $pin
            }
          }
        } elseif {$net ne "NULL" && ![string match tie_* $role]} {
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              lappend loaded $pin
            }
          }
        }
      }
    }
    if {[dict size $roles] != [dict size $expected]} {
      lappend incomplete "spare_$index has [dict size $roles] of [dict size $expected] cells"
    }
    if {[dict size $roles] > 0} {
      set xs {}
      set ys {}
      dict for {role inst} $roles {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
          set port [clock_root_port [$inst findITerm CLK]]
          if {$port eq ""} {
            lappend untraced [$inst getName]
          } else {
            dict lappend cluster_clocks $index $port
          }
        }
      }
      lappend centres [list $index \
        [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    }
  }
  value clusters [dict size $clusters]
  value "spare cells" $spare_count
  value "spare cells in use" [llength $used]
  foreach {list item text} [list $incomplete mix "cells missing or of another master" \
      $unfixed placement "spares not fixed" $floating ties "spare inputs on no tie" \
      $loaded outputs "spare outputs with a load"] {
    if {[llength $list] > 0} {
      fail $item "$text: [first_of $list]"
    }
  }

  # DISTANCE
  # Manhattan distance from each register's centre to the nearest cluster
  # centre.
  set worst -1
  set far {}
  foreach inst $registers {
    lassign [centre $inst] x y
    set nearest ""
    foreach cluster $centres {
      lassign $cluster index cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $index
      }
    }
    set nearest [expr {$nearest / double([$block getDbUnitsPerMicron])}]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register "[$inst getName] to spare_$nearest_cluster"
    }
    if {$nearest > $reach} {
      lappend far [format "%s %.1f um" [$inst getName] $nearest]
    }
  }
  value registers [llength $registers]
  value "farthest register" [format "%.1f um, %s" $worst $worst_register]
  if {[llength $far] > 0} {
    fail distance "registers beyond $reach um of a cluster: [first_of $far]"
  }

  # DISTANCE BY CLOCK
  # Each register against the clusters with a spare flop on its own clock,
  # both traced through the clock tree to their port.
  set by_clock [dict create]
  foreach inst $registers {
    set pin [$inst findITerm CLK]
    set port [expr {$pin eq "NULL" ? "" : [clock_root_port $pin]}]
    if {$port eq ""} {
      lappend untraced [$inst getName]
    } else {
      dict lappend by_clock $port $inst
    }
  }
  if {[llength $untraced] > 0} {
    fail clock "registers or spare flops whose clock reaches no port: [first_of $untraced]"
  }
  foreach clock [lsort [dict keys $by_clock]] {
    set targets {}
    foreach cluster $centres {
      set index [lindex $cluster 0]
      if {[dict exists $cluster_clocks $index] && $clock in [dict get $cluster_clocks $index]} {
        lappend targets $cluster
      }
    }
    set clock_registers [dict get $by_clock $clock]
    value "registers on $clock" [llength $clock_registers]
    value "clusters with a flop on $clock" [llength $targets]
    if {[llength $targets] == 0} {
      fail "distance on $clock" "no cluster holds a spare flop on $clock"
      continue
    }
    set worst -1
    set far {}
    foreach inst $clock_registers {
      lassign [centre $inst] x y
      set nearest ""
      foreach cluster $targets {
        lassign $cluster index cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set nearest_cluster $index
        }
      }
      set nearest [expr {$nearest / double([$block getDbUnitsPerMicron])}]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_register "[$inst getName] to spare_$nearest_cluster"
      }
      if {$nearest > $reach} {
        lappend far [format "%s %.1f um" [$inst getName] $nearest]
      }
    }
    value "farthest register on $clock" [format "%.1f um, %s" $worst $worst_register]
    if {[llength $far] > 0} {
      fail "distance on $clock" "registers beyond $reach um of a cluster with a flop on $clock: [first_of $far]"
    }
  }

} message]} {
  fail session "stopped: [lindex [split $message \n] 0]"
}

if {$failures == 0} {
  puts [format "PASS spare distance: every register within %.0f um of a cluster with a flop on its clock, every spare tied and unloaded" $reach]
}
exit [expr {$failures > 0}]
