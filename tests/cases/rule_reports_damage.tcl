set damage $::env(DAMAGE_CASE)
set rules_file [file normalize [file join [file dirname [info script]] .. .. flow rules manufacturability.tcl]]
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Each case prints the start of the failure line that the rule reports must
# give for the damaged copy, and a pattern (grep -E) for the offender line
# that must be new in its report.
proc expect {line pattern} {
  puts "EXPECT $line"
  puts "OFFENDER $pattern"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pattern_text {text} {
  return [regsub -all {[][\\.*+?(){}|^$]} $text {\\&}]
}

proc sorted_by_name {objects} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

proc first_sram {} {
  foreach inst [sorted_by_name [$::block getInsts]] {
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "no SRAM"
}

# A point in the middle of the first SRAM, on the Metal2 grid and on a
# reserved Metal5 track. Nothing of the block's own is routed there below
# Metal5.
proc sram_middle {} {
  set box [[first_sram] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / 480 * 480}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / 1680 * 1680}]
  return [list $x $y]
}

# Layers of a net's wire segments that have a length.
proc wire_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$code == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend layers $layer
      }
      set last $point
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
    }
  }
  return [lsort -unique $layers]
}

# Clock nets whose loads are all buffers: trunk nets by any reading.
proc buffer_trunks {} {
  set trunks {}
  foreach net [sorted_by_name [$::block getNets]] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          incr buffers
        }
      }
    }
    if {$loads > 0 && $loads == $buffers} {
      lappend trunks $net
    }
  }
  if {[llength $trunks] == 0} {
    error "no trunk net"
  }
  return $trunks
}

proc add_path {net layer points} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$::tech findLayer $layer] ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
}

# DAMAGE
switch $damage {
  trunk_loose_wire {
    set net [lindex [buffer_trunks] 0]
    lassign [sram_middle] x y
    add_path $net Metal3 [list [list $x $y] [list [expr {$x + 20160}] $y]]
    expect "FAIL trunk below Metal4" "^  [pattern_text [plain [$net getName]]]: touches no pin, Metal3 20\\.16 um"
  }
  trunk_pin_run {
    # A via stack on a buffer input of a trunk net that has no wire below
    # Metal4, with 20 um of Metal3 before it climbs.
    set net ""
    foreach candidate [buffer_trunks] {
      set layers [wire_layers $candidate]
      if {"Metal2" ni $layers && "Metal3" ni $layers} {
        set net $candidate
        break
      }
    }
    if {$net eq ""} {
      error "no trunk net without wire below Metal4"
    }
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
        break
      }
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / 480 * 480}]
    if {$x < [$box xMin]} {
      incr x 480
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set track [expr {($y / 420 - 1) * 420}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia Via1_XY]
    $encoder addPoint $x $track
    $encoder addTechVia [$tech findVia Via2_XY]
    $encoder addPoint [expr {$x + 20160}] $track
    $encoder addTechVia [$tech findVia Via3_XY]
    $encoder end
    expect "FAIL trunk below Metal4" \
      "^  [pattern_text [plain [$net getName]]]: \[0-9.\]+ um beyond the pin window, .*Metal3 20\\.16 um.*pins [pattern_text [plain [[$pin getInst] getName]]]/A$"
  }
  reserved_signal_wire {
    set net ""
    foreach candidate [sorted_by_name [$block getNets]] {
      if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL"} {
        set net $candidate
        break
      }
    }
    lassign [sram_middle] x y
    add_path $net Metal5 [list [list $x $y] [list [expr {$x + 20160}] $y]]
    expect "FAIL reserved tracks" \
      "^  signal wire of [pattern_text [plain [$net getName]]]: .*track at [pattern_text [format %.2f [expr {$y / 1000.0}]]] um$"
  }
  reserved_strap {
    # A 1 um supply strap centred on a reserved track instead of between two.
    set net [$block findNet VDD]
    set swire [lindex [$net getSWires] 0]
    lassign [sram_middle] x y
    odb::dbSBox_create $swire [$tech findLayer Metal5] $x [expr {$y - 500}] [expr {$x + 30240}] [expr {$y + 500}] STRIPE
    expect "FAIL reserved tracks" "^  supply stripe of VDD: .*track at [pattern_text [format %.2f [expr {$y / 1000.0}]]] um$"
  }
  padding_abut {
    # The first padded cell with room on both sides moves right against
    # its neighbour, over the fill between them.
    source $rules_file
    set spans [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]] || [string match sg13g2_fill_* [$master getName]]} {
        continue
      }
      set box [$inst getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set gap [expr {$rules_padding_sites * 480}]
    set moved ""
    foreach y [lsort -integer [dict keys $spans]] {
      set row [lsort -integer -index 0 [dict get $spans $y]]
      for {set i 1} {$i < [llength $row] - 1} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] - left_end left
        lassign [lindex $row $i] start end inst
        lassign [lindex $row [expr {$i + 1}]] right_start - right
        if {[[$inst getMaster] getName] in $rules_padded_masters && [$inst getPlacementStatus] ne "FIRM"
            && $start - $left_end >= $gap && $right_start - $end >= $gap
            && [[$left getMaster] getName] ni $rules_padded_masters
            && [[$right getMaster] getName] ni $rules_padded_masters} {
          set moved $inst
          break
        }
      }
      if {$moved ne ""} {
        break
      }
    }
    if {$moved eq ""} {
      error "no padded cell with room on both sides"
    }
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + $right_start - $end}] $y
    expect "FAIL padding" \
      "^  [pattern_text "[plain [$moved getName]] ([[$moved getMaster] getName]) and [plain [$right getName]] ([[$right getMaster] getName])"] in the row at y \[0-9.\]+ um: 0\\.00 um apart$"
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(DAMAGE_OUTPUT)
