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
set output [file normalize [setting FLAT_OUTPUT $project/build/flat_timing]]
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME ""] platforms ihp-sg13g2]]
set copies {u_partition0 u_partition1 u_partition2 u_partition3}
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

file mkdir $output
set session [expr {$mode in {func shift} && $corner in {slow typ fast} ? "${mode}_$corner" : "session"}]
set results [open $output/$session.txt w]
set failures 0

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

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# A slack that stays at the timer's infinity means that nothing was checked.
proc judge_slack {item seconds} {
  if {$seconds > 1e-3} {
    report FAIL $item "no path checked" ">= 0 ns"
  } else {
    report [expr {$seconds >= 0 ? "PASS" : "FAIL"}] $item "[ns $seconds] ns" ">= 0 ns"
  }
}

# Output of a body as a string. Unlike with_output_to_variable, an error is
# passed on.
proc captured {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$status == 1} {
    error $message
  }
  return $text
}

# The level that a SPEF file names in its header.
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

# Loads on the flat net that a driver pin drives, across the hierarchy.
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

  # The SRAM views state max_capacitance in farads. The session checks no
  # capacitance, so the kit's files are read as they stand.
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

  set top_cells [llength [get_cells *]]
  foreach copy $copies {
    set instance [get_cells -quiet $copy]
    if {$instance eq ""} {
      report FAIL "hierarchy $copy" "no instance" "thp_partition linked from its netlist"
      continue
    }
    set reference [get_property $instance ref_name]
    set inside [llength [get_cells -quiet $copy/*]]
    set linked [expr {$reference eq "thp_partition" && [get_property $instance is_hierarchical] && $inside > 0}]
    report [expr {$linked ? "PASS" : "FAIL"}] "hierarchy $copy" "$reference with $inside instances" \
      "thp_partition linked from its netlist"
  }
  emit "READ design: thp_top with $top_cells instances at its own level"

  # PARASITICS
  read_parasitics

  # CONSTRAINTS
  # The port budgets count from the mean clock arrival, which the SDC asks
  # for once clock_tree_built is set. In the flat design that mean runs over
  # the registers of every level.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  cd $project
  set sdc_messages [captured {read_sdc $sdc}]
  puts $sdc_messages
  set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_messages]
  report [expr {$sdc_warnings == 0 ? "PASS" : "FAIL"}] "constraints" "$sdc_warnings warnings from [file tail $sdc]" "none"

  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  foreach name {clk hclk} {
    if {[get_clocks -quiet $name] eq ""} {
      report FAIL "clock $name" "not defined" "defined by [file tail $sdc]"
    }
  }
  foreach clock [all_clocks] {
    emit "READ clock [get_name $clock]: period [format %.3f [get_property $clock period]] ns, propagated [get_property $clock is_propagated]"
  }

  # Read again because the timer keeps the nets it reduced while the SDC
  # asked for clock arrivals, and a load set after that would not reach them.
  read_parasitics

  # ANNOTATION
  # A driver without a load (unread inputs, spare SRAM outputs, clock tree
  # load cells) has no net to annotate and is not counted.
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set counts [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $annotation]
  if {[llength $counts] != 6} {
    report FAIL "annotation" "unparsed report_parasitic_annotation" "two 'Found' lines"
  } else {
    set unannotated {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [wire_loads $pin] > 0} {
        lappend unannotated $name
      }
    }
    emit "READ annotation: [lindex $counts 1] unannotated and [lindex $counts 4] partially unannotated drivers, [llength $unannotated] with loads"
    foreach level [concat thp_top $copies] {
      set count 0
      foreach name $unannotated {
        set copy [lindex [split $name /] 0]
        if {($level eq "thp_top" && $copy ni $copies) || $copy eq $level} {
          incr count
        }
      }
      report [expr {$count == 0 ? "PASS" : "FAIL"}] "unannotated nets $level" $count 0
    }
    foreach name [lrange $unannotated 0 9] {
      emit "PATH unannotated $name"
    }
  }

  # SLACK
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  emit "FIGURE setup_wns_ns [ns $setup_wns]"
  emit "FIGURE setup_tns_ns [ns $setup_tns]"
  emit "FIGURE hold_wns_ns [ns $hold_wns]"
  emit "FIGURE hold_tns_ns [ns $hold_tns]"
  judge_slack "setup slack" $setup_wns
  judge_slack "hold slack" $hold_wns

  # Paths that cross a partition boundary, in either direction.
  set boundary [get_pins [lmap copy $copies { string cat $copy /* }]]
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      emit "FIGURE boundary_${name}_wns_ns [ns [[lindex $ends 0] slack]]"
    }
  }

  # WORST PATHS
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 2] {
      emit "PATH $name [ns [$end slack]] [$end check_role] [get_full_name [get_property $end startpoint]] -> [get_full_name [$end pin]]"
    }
  }
  set paths [captured {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay max -through $boundary -group_path_count 3 -digits 3
    report_checks -path_delay min -through $boundary -group_path_count 3 -digits 3
  }]
  set path_report [open $output/${session}_paths.rpt w]
  puts $path_report $paths
  close $path_report

} message]} {
  report FAIL session "stopped: [lindex [split $message \n] 0]" "runs to the end"
}
finish
