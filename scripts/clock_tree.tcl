# SESSION
# One mode at one corner. FLAT_MODE is func or shift, FLAT_CORNER slow, typ
# or fast. FLAT_TOP_RUN and FLAT_PARTITION_RUN name each level's sign-off run
# folder, which holds layout/final.v and parasitics/CORNER.spef.
set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
set top_run [file normalize [setting FLAT_TOP_RUN $project/build/signoff/thp_top]]
set partition_run [file normalize [setting FLAT_PARTITION_RUN $project/build/signoff/thp_partition]]
set output [file normalize [setting CLOCK_TREE_OUTPUT $project/build/clock_tree]]
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME ""] platforms ihp-sg13g2]]
set copies {u_partition0 u_partition1 u_partition2 u_partition3}
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

file mkdir $output
set session [expr {$mode in {func shift} && $corner in {slow typ fast} ? "${mode}_$corner" : "session"}]
set results [open $output/$session.txt w]
set failures 0

# LIMITS
# The specification's limits for the main clock, judged in func, and
# sign-off's bar for clock slew, judged at the typical corner in both modes.
# CLOCK_TREE_MAX_INSERTION_NS and CLOCK_TREE_MAX_SKEW_NS can tighten the
# main clock's limits, never loosen them.
set limits [dict create insertion 5.1 skew 0.6]
set limit_overrides [dict create insertion CLOCK_TREE_MAX_INSERTION_NS skew CLOCK_TREE_MAX_SKEW_NS]
set slew_limit_ps 150
set slew_corner typ

# RESULTS
proc emit {line} {
  puts $line
  puts $::results $line
  flush $::results
}

proc report {status item measured target} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  emit "$status $item: $measured (target: $target)"
}

proc finish {} {
  emit DONE
  close $::results
  exit [expr {$::failures > 0}]
}

proc captured {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$status == 1} {
    error $message
  }
  return $text
}

proc spef_design {path} {
  set channel [open $path]
  set design ""
  for {set line_number 0} {$line_number < 40 && [gets $channel line] >= 0} {incr line_number} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  close $channel
  return $design
}

proc wire_loads {pin} {
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

proc read_parasitics {} {
  global top_spef partition_spef copies
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::copies ? $head : "thp_top"}]
}

proc ps {nanoseconds} {
  return [format %.0f [expr {1000.0 * $nanoseconds}]]
}

# The worst slew over some pins and its pin, then each pin over the limit
# with its slew.
proc worst_slew {pins {limit_ps ""}} {
  set worst -1.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit_ps ne "" && 1000.0 * $slew > $limit_ps} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  return [list $worst $worst_pin $over]
}

# Leaf pins of a clock's tree, from its source port through buffers,
# inverters, gates and muxes up to the clock pins that end it. An arc is
# followed only where the clock arrives at its far end, so the constants of
# the mode cut the tree as they cut its timing. Antenna diodes on the tree's
# nets have no arcs and are left out.
proc tree_pins {clock} {
  set name [get_name $clock]
  set pins [get_property $clock sources]
  set visited [dict create]
  set found {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set arcs 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        incr arcs
        if {[$edge role] ni {wire combinational}} {
          continue
        }
        set next [$edge to_pin]
        if {[dict exists $visited $next]} {
          continue
        }
        dict set visited $next 1
        if {$name in [lmap arriving [get_property $next clocks] { get_name $arriving }]} {
          lappend pins $next
        }
      }
      $edges finish
    }
    if {($arcs > 0 || [$pin is_driver]) && ![$pin is_top_level_port]} {
      lappend found $pin
    }
  }
  return $found
}

if {[catch {

  # OpenROAD's hierarchical link gives each copy a module of its own and
  # leaves the nets at the partition ports unannotated, so the session runs
  # in OpenSTA alone.
  if {[info commands ::ord::get_db] ne ""} {
    report FAIL session "run in openroad" "the sta binary"
    finish
  }

  if {$mode ni {func shift} || $corner ni {slow typ fast}} {
    report FAIL session "mode '$mode', corner '$corner'" "FLAT_MODE func or shift, FLAT_CORNER slow, typ or fast"
    finish
  }

  dict for {name variable} $limit_overrides {
    set value [setting $variable ""]
    if {$value eq ""} {
      continue
    }
    if {![string is double -strict $value] || $value <= 0 || $value > [dict get $limits $name]} {
      report FAIL "limit $name" "$variable=$value" "a number above 0 and at most [dict get $limits $name] ns"
    } else {
      dict set limits $name $value
    }
  }
  emit "READ limits: clk insertion at most [dict get $limits insertion] ns, skew at most [dict get $limits skew] ns in func,\
 clock slew at most $slew_limit_ps ps at the $slew_corner corner"

  # INPUTS
  # Sign-off names each extraction after the standard-cell corner.
  lassign [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  } $corner] stdcell_corner sram_corner
  set stdcell_lib $platform/lib/sg13g2_stdcell_$stdcell_corner.lib
  set sram_lib $platform/lib/${sram}_$sram_corner.lib
  set top_netlist $top_run/layout/final.v
  set partition_netlist $partition_run/layout/final.v
  set top_spef $top_run/parasitics/$stdcell_corner.spef
  set partition_spef $partition_run/parasitics/$stdcell_corner.spef
  set sdc $project/constraints/thp_top.sdc

  set missing 0
  foreach {level path} [list thp_top $top_run thp_partition $partition_run] {
    if {![file isdirectory $path]} {
      report FAIL "run $level" "no folder $path" "sign-off run folder"
      incr missing
    }
  }
  set inputs [list \
    "library standard cells" $stdcell_lib \
    "library SRAM" $sram_lib \
    "netlist thp_top" $top_netlist \
    "netlist thp_partition" $partition_netlist \
    "parasitics thp_top" $top_spef \
    "parasitics thp_partition" $partition_spef \
    "constraints" $sdc]
  foreach {role path} $inputs {
    if {[file isfile $path] && [file readable $path] && [file size $path] > 0} {
      emit "READ $role: $path ([file size $path] bytes, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
    } else {
      report FAIL "input $role" "missing $path" "readable file"
      incr missing
    }
  }
  if {$missing} {
    finish
  }
  foreach {level path} [list thp_top $top_spef thp_partition $partition_spef] {
    set design [spef_design $path]
    report [expr {$design eq $level ? "PASS" : "FAIL"}] "parasitics level $level" "'$design'" "*DESIGN \"$level\""
  }
  emit "READ mode: SIGNOFF_MODE=$mode, corner $corner"

  # DESIGN
  read_liberty $stdcell_lib
  read_liberty $sram_lib
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes thp_top
  foreach copy $copies {
    set instance [get_cells -quiet $copy]
    set linked [expr {$instance ne "" && [get_property $instance ref_name] eq "thp_partition"
      && [get_property $instance is_hierarchical]}]
    report [expr {$linked ? "PASS" : "FAIL"}] "hierarchy $copy" [expr {$linked ? "linked" : "not linked"}] \
      "thp_partition linked from its netlist"
  }

  # PARASITICS AND CONSTRAINTS
  read_parasitics
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  cd $project
  puts [captured {read_sdc $sdc}]
  set_propagated_clock [all_clocks]
  read_parasitics

  # Insertion delay and skew belong to the tree, so they are measured
  # without the 5% OCV derates that the SDC sets for timing.
  unset_timing_derate

  # ANNOTATION
  # Drivers without a load are not counted.
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set counts [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $annotation]
  if {[llength $counts] != 6} {
    report FAIL annotation "unparsed report_parasitic_annotation" "two 'Found' lines"
  } else {
    set unannotated 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [wire_loads $pin] > 0} {
        incr unannotated
        if {$unannotated <= 10} {
          puts "PATH unannotated $name"
        }
      }
    }
    report [expr {$unannotated == 0 ? "PASS" : "FAIL"}] "unannotated nets" $unannotated 0
  }

  # SINKS
  # Every register and SRAM clock pin. Clock gates are nodes of the tree,
  # and all_registers leaves them out.
  set sinks [dict create]
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
  }
  report [expr {[llength $unclocked] == 0 ? "PASS" : "FAIL"}] "sinks without one clock" [llength $unclocked] 0
  foreach name [lrange $unclocked 0 9] {
    emit "PATH unclocked $name"
  }

  # INSERTION DELAY AND SKEW
  # Latency is the arrival of the rising clock edge at each sink, counted
  # from the clock port. Skew is the spread over every sink of the clock,
  # which bounds the skew between any two related registers.
  foreach name {clk hclk} {
    if {![dict exists $sinks $name]} {
      report FAIL "clock $name" "no sinks" "sinks reached"
      continue
    }
    set latest -1e30
    set earliest 1e30
    set total 0.0
    set per_level [dict create]
    foreach pin [dict get $sinks $name] {
      set latency [get_property $pin arrival_max_rise]
      set pin_name [get_full_name $pin]
      if {$latency > $latest} {
        set latest $latency
        set latest_pin $pin_name
      }
      if {$latency < $earliest} {
        set earliest $latency
        set earliest_pin $pin_name
      }
      set total [expr {$total + $latency}]
      set level [level_of $pin_name]
      dict lappend per_level $level $latency
    }
    set count [llength [dict get $sinks $name]]
    set skew [expr {$latest - $earliest}]
    emit "FIGURE ${name}_sinks $count"
    emit "FIGURE ${name}_insertion_ns [format %.3f $latest]"
    emit "FIGURE ${name}_earliest_ns [format %.3f $earliest]"
    emit "FIGURE ${name}_mean_ns [format %.3f [expr {$total / $count}]]"
    emit "FIGURE ${name}_skew_ns [format %.3f $skew]"
    emit "PATH ${name} latest [format %.3f $latest] $latest_pin"
    emit "PATH ${name} earliest [format %.3f $earliest] $earliest_pin"
    foreach level [concat thp_top $copies] {
      if {[dict exists $per_level $level]} {
        set values [dict get $per_level $level]
        emit [format "FIGURE %s_%s %d sinks, %.3f to %.3f ns" $name $level [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      }
    }
    if {$name eq "clk"} {
      # A hierarchical pin has no arrival of its own, so the trunk's latency
      # to each copy is read at the first cell that the copy's clk net feeds.
      foreach copy $copies {
        if {![dict exists $per_level $copy]} {
          report FAIL "clk sinks in $copy" 0 "reached"
        }
        set inside [get_pins -quiet -of_objects [get_nets -quiet $copy/clk]]
        set arrivals [lmap pin $inside {
          if {[get_property $pin direction] ne "input"} continue
          get_property $pin arrival_max_rise
        }]
        if {[llength $arrivals]} {
          emit [format "FIGURE clk_%s_port_ns %.3f" $copy [tcl::mathfunc::min {*}$arrivals]]
        }
      }
    }
    if {$name eq "clk" && $mode eq "func"} {
      set insertion_limit [dict get $limits insertion]
      set skew_limit [dict get $limits skew]
      report [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}] "clk insertion delay" \
        "[format %.3f $latest] ns" "<= $insertion_limit ns"
      report [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "clk skew" \
        "[format %.3f $skew] ns" "<= $skew_limit ns"
    }
  }

  # CLOCK SLEW
  # Worst slew at the clock pins of registers, SRAMs and partitions, and at
  # every other pin of the tree. A copy's clk pin is hierarchical, so its
  # slew is read at the cells that the copy's clk net feeds.
  foreach name {clk hclk} {
    if {![dict exists $sinks $name]} {
      continue
    }
    set groups [dict create register {} sram {} partition {} tree {}]
    set is_sink [dict create]
    foreach pin [dict get $sinks $name] {
      dict set is_sink $pin 1
      dict lappend groups [expr {[get_property [$pin instance] ref_name] eq $sram ? "sram" : "register"}] $pin
    }
    set reached 0
    foreach pin [tree_pins [get_clocks $name]] {
      if {[dict exists $is_sink $pin]} {
        incr reached
      } else {
        dict lappend groups tree $pin
      }
    }
    report [expr {$reached == [dict size $is_sink] ? "PASS" : "FAIL"}] "$name tree walk" \
      "$reached of [dict size $is_sink] sinks reached" "every sink"
    if {$name eq "clk"} {
      foreach copy $copies {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/clk]] {
          if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
            dict lappend groups partition $pin
          }
        }
      }
    }

    set clock_pins {}
    dict for {group pins} $groups {
      emit "FIGURE ${name}_${group}_pins [llength $pins]"
      if {$group ne "tree"} {
        lappend clock_pins {*}$pins
      }
      if {[llength $pins]} {
        lassign [worst_slew $pins] worst worst_pin
        emit "FIGURE ${name}_${group}_slew_ps [ps $worst]"
        emit "PATH $name $group slew [ps $worst] ps $worst_pin"
      }
    }
    if {[llength [dict get $groups tree]] == 0} {
      report FAIL "$name tree pins" 0 "buffers or gates between the port and the sinks"
    }
    lassign [worst_slew $clock_pins] worst
    emit "FIGURE ${name}_pin_slew_ps [ps $worst]"

    if {$corner ne $slew_corner} {
      continue
    }
    foreach {kind pins} [list clock-pin $clock_pins tree-pin [dict get $groups tree]] {
      if {[llength $pins] == 0} {
        continue
      }
      lassign [worst_slew $pins $slew_limit_ps] worst worst_pin over
      report [expr {[llength $over] == 0 ? "PASS" : "FAIL"}] "$name $kind slew" \
        "[ps $worst] ps at $worst_pin, [llength $over] of [llength $pins] pins over" "<= $slew_limit_ps ps"
      foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        emit "PATH $name $kind over [ps [lindex $item 0]] ps [lindex $item 1]"
      }
    }
  }

  set clock_report [captured {
    report_clock_latency -digits 3
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3
  }]
  set channel [open $output/${session}_clock.rpt w]
  puts $channel $clock_report
  close $channel

} message]} {
  report FAIL session "stopped: [lindex [split $message \n] 0]" "runs to the end"
}
finish
