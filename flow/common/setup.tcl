# LEVEL AND PATHS
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

source $flow_dir/rules/manufacturability.tcl

# REPAIR SLEW TARGET
# The kit's cells allow 2.5 ns of slew, and the repairs left buf_1 cells
# driving 0.3 pF nets at 1.7 to 2.1 ns, whose delay the routed parasitics
# then raised by up to 0.4 ns. The flow repairs to 0.75 ns instead. The
# SDC, which sign-off reads, keeps the library's limit.
set repair_max_transition 0.75
source $flow_dir/$level/settings.tcl
source $flow_dir/common/checks.tcl

# VIEWS
# A session loads one corner, the slow one unless FLOW_CORNER names another:
# placement is judged there, and a second corner in the session would mix
# into the block's timing model.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set stdcell_lib $platform/lib/sg13g2_stdcell_[dict get {
  slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].lib

# The SRAM views state max_capacitance in farads in a library whose unit is
# the picofarad, and repair_design then stops on a limit of zero. They are
# read from a run-time copy that states the limit in picofarads.
proc corrected_liberty {path} {
  global build
  set copy $build/kit/[file tail $path]
  file mkdir $build/kit
  set input [open $path]
  set text [read $input]
  close $input
  set output [open $copy w]
  foreach line [split $text "\n"] {
    if {[regexp {^(\s*max_capacitance\s*:\s*)"?([0-9.eE+-]+)"?(\s*;.*)$} $line - head value tail]
        && $value < 1e-6} {
      set line "$head[format %g [expr {$value * 1e12}]]$tail"
    }
    puts $output $line
  }
  close $output
  return $copy
}

proc read_libraries {} {
  global stdcell_lib macro_libs corner
  read_liberty $stdcell_lib
  foreach lib [dict get $macro_libs $corner] {
    read_liberty [corrected_liberty $lib]
  }
}

# MACRO ANTENNA MODELS
# OpenROAD takes a macro input's gate area from its LEF but leaves out the
# macro's own metal on the pin (ANTENNAPARTIALMETALAREA), up to 14 um2 on
# the SRAM's address pins. The macros are read from a run-time copy in which
# each gate area is lowered by that metal over the kit's ratio, so that the
# check and the repair flag a route exactly when the route and the macro's
# metal together break the ratio. A pin whose own metal already breaks it
# keeps a small gate area, and any route on it is flagged.
set antenna_gate_floor 0.01

proc antenna_corrected_lef {path} {
  global build antenna_gate_floor
  set ratio 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
      set car [[$layer getDefaultAntennaRule] getCAR]
      if {$car > 0 && ($ratio == 0 || $car < $ratio)} {
        set ratio $car
      }
    }
  }
  if {$ratio == 0} {
    utl::error FLW 131 "no cumulative antenna ratio in the technology LEF"
  }
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input

  # Macro metal per pin
  set metal [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line - name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line - name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)} $line - area]} {
      set sum [expr {[dict exists $metal $pin] ? [dict get $metal $pin] : 0.0}]
      dict set metal $pin [expr {$sum + $area}]
    }
  }

  # Lowered gate areas
  file mkdir $build/kit
  set copy $build/kit/[file tail $path]
  set output [open $copy w]
  set pin ""
  set lowered 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line - name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line - name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [dict exists $metal $pin]
              && [regexp {^(\s*ANTENNAGATEAREA\s+)([0-9.eE+-]+)(\s.*)$} $line - head area tail]} {
      set area [expr {max($area - [dict get $metal $pin] / $ratio, $antenna_gate_floor)}]
      set line "$head[format %.6g $area]$tail"
      incr lowered
    }
    puts $output $line
  }
  close $output
  utl::info FLW 132 "$lowered gate areas in [file tail $path] lowered by the pin's own metal"
  return $copy
}

# The routed database of an earlier build holds the kit's gate areas. Each
# macro pin's antenna model is set again from the lowered copy, which leaves
# a database built from the copy as it was.
proc apply_lowered_antenna_models {} {
  global macro_lefs
  set tech [ord::get_db_tech]
  set pins 0
  foreach lef $macro_lefs {
    set input [open [antenna_corrected_lef $lef]]
    set lines [split [read $input] "\n"]
    close $input
    set macro ""
    set pin ""
    set model NULL
    foreach line $lines {
      if {[regexp {^\s*MACRO\s+(\S+)} $line - macro]} {
        set pin ""
      } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line - pin]} {
        set model NULL
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line - name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAMODEL\s+(\S+)} $line - oxide] && $oxide ne "OXIDE1"} {
        utl::error FLW 136 "[file tail $lef]: $pin has an $oxide antenna model, which is not read"
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATEAREA|MAXAREACAR|MAXSIDEAREACAR|MAXCUTCAR)\s+([0-9.eE+-]+)\s*(?:LAYER\s+(\S+))?} \
          $line - keyword value layer]} {
        if {$model eq "NULL"} {
          set master [[ord::get_db] findMaster $macro]
          if {$master eq "NULL"} {
            utl::error FLW 134 "[file tail $lef]: no master $macro in the database"
          }
          set mterm [$master findMTerm $pin]
          if {$mterm eq "NULL"} {
            utl::error FLW 135 "[file tail $lef]: $macro has no pin $pin in the database"
          }
          set model [$mterm createDefaultAntennaModel]
          incr pins
        }
        set layer [expr {$layer eq "" ? "NULL" : [$tech findLayer $layer]}]
        $model [dict get {GATEAREA addGateAreaEntry MAXAREACAR addMaxAreaCAREntry
          MAXSIDEAREACAR addMaxSideAreaCAREntry MAXCUTCAR addMaxCutCAREntry} $keyword] $value $layer
      }
    }
  }
  utl::info FLW 137 "antenna models of $pins macro pins set from the lowered copies"
}

proc read_technology {} {
  global platform macro_lefs
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $macro_lefs {
    read_lef [antenna_corrected_lef $lef]
  }
}

proc open_stage {odb} {
  global build
  read_libraries
  read_db $build/$odb
  read_constraints $::env(FLOW_SDC)
  apply_wire_rc
}

# WIRE PARASITICS
# Sign-off extracts the slow corner with 1.12 times the nominal resistance
# and capacitance and the fast one with 0.88 times. The kit's estimates are
# scaled alike, so that repairs aim at the parasitics that sign-off reads.
set rc_factors {slow 1.12 typ 1.0 fast 0.88}

proc apply_wire_rc {{corners {}}} {
  global platform rc_factors corner
  set input [open $platform/setRC.tcl]
  set commands [read $input]
  close $input
  foreach line [split $commands "\n"] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    foreach session_corner [expr {$corners eq {} ? [list $corner] : $corners}] {
      set factor [dict get $rc_factors $session_corner]
      set scaled {}
      set words [regexp -all -inline {\S+} $line]
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        lappend scaled $word
        if {$word in {-resistance -capacitance}} {
          incr i
          lappend scaled [expr {[lindex $words $i] * $factor}]
        }
      }
      if {$corners ne {}} {
        lappend scaled -corner $session_corner
      }
      {*}$scaled
    }
  }
}

proc save_stage {odb} {
  global build
  write_db $build/$odb
}

# Padding of the generated rules, given to the placer before every
# global placement, detailed placement and legalisation.
proc apply_rule_padding {} {
  global rules_padded_masters rules_padding_sites
  set_placement_padding -masters $rules_padded_masters \
    -left $rules_padding_sites -right $rules_padding_sites
}

# Instance names as written in the RTL, without the netlist's escapes.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# METAL5 POSITIONS
# The centre line midway between the next two reserved tracks above a
# height, and the lowest Metal5 strap of the core grid.
proc between_reserved {above} {
  global rules_reserved_period rules_reserved_pitch rules_reserved_offset
  set step [expr {$rules_reserved_period * $rules_reserved_pitch}]
  set index [expr {ceil(($above - $rules_reserved_offset) / $step)}]
  return [expr {$rules_reserved_offset + ($index + 0.5) * $step}]
}

proc first_metal5_strap {core_bottom} {
  return [between_reserved [expr {$core_bottom + 7.56}]]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}
