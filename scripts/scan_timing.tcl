# SESSION
# One level at one corner. SCAN_LEVEL is partition, top or flat, SCAN_CORNER
# slow or fast. BUILD_DIR holds signoff/LEVEL (each level's last sign-off run,
# with layout/final.v and parasitics/CORNER.spef) and the partition's timing
# views in thp_partition/views, unless SCAN_TIMING_PARTITION_RUN,
# SCAN_TIMING_TOP_RUN or SCAN_TIMING_PARTITION_VIEWS name them, as for an
# ECO's runs. SCAN_TIMING_CHECKOUT names the checkout whose constraints are
# read, by default this one.
set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting SCAN_LEVEL ""]
set corner [setting SCAN_CORNER ""]
set build [file normalize [setting BUILD_DIR $project/build]]
set checkout [file normalize [setting SCAN_TIMING_CHECKOUT $project]]
set partition_run [file normalize [setting SCAN_TIMING_PARTITION_RUN $build/signoff/thp_partition]]
set top_run [file normalize [setting SCAN_TIMING_TOP_RUN $build/signoff/thp_top]]
set partition_views [file normalize [setting SCAN_TIMING_PARTITION_VIEWS $build/thp_partition/views]]
set output [file normalize [setting SCAN_TIMING_OUTPUT $project/build/scan_timing]]
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME ""] platforms ihp-sg13g2]]
set copies {u_partition0 u_partition1 u_partition2 u_partition3}
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

file mkdir $output
set session [expr {$level in {partition top flat} && $corner in {slow fast} ? "${level}_$corner" : "session"}]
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
  global level partition_spef top_spef copies
  switch $level {
    partition {
      read_spef $partition_spef
    }
    top {
      read_spef $top_spef
    }
    flat {
      read_spef $top_spef
      foreach copy $copies {
        read_spef -path $copy $partition_spef
      }
    }
  }
}

# Endpoints that a timing check sees with no constraint, by name.
proc unconstrained_endpoints {} {
  set names {}
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $finding 1 end] {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

# Worst path to each endpoint, as {pin {slack role start}}, for the paths
# that the arguments select.
proc worst_by_endpoint {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}

# Slack and reach of every path from scan_enable that the arguments select.
# A pin counts as reached when both a setup and a hold check end on it.
proc trace_enable {name expected args} {
  set late [worst_by_endpoint max -from [get_ports scan_enable] {*}$args]
  set early [worst_by_endpoint min -from [get_ports scan_enable] {*}$args]

  foreach {side found} [list setup $late hold $early] {
    set worst 1e30
    set path ""
    dict for {pin figures} $found {
      lassign $figures slack role start
      if {$slack < $worst} {
        set worst $slack
        set path "$role $start -> $pin"
      }
    }
    if {$path ne ""} {
      emit "FIGURE $name ${side}_ns [ns $worst]"
      emit "PATH $name $side [ns $worst] $path"
    }
    judge_slack "$name $side slack" $worst
  }

  set missed {}
  set wanted {}
  foreach pin $expected {
    dict set wanted $pin 1
    if {![dict exists $late $pin] || ![dict exists $early $pin]} {
      lappend missed $pin
    }
  }
  set other 0
  foreach pin [lsort -unique [concat [dict keys $late] [dict keys $early]]] {
    if {![dict exists $wanted $pin]} {
      incr other
    }
  }
  set reached [expr {[llength $expected] - [llength $missed]}]
  emit "FIGURE $name reached $reached"
  emit "FIGURE $name expected [llength $expected]"
  emit "FIGURE $name other $other"
  report [expr {[llength $missed] == 0 && [llength $expected] > 0 ? "PASS" : "FAIL"}] "$name reached" \
    "$reached of [llength $expected] pins" "every pin, by setup and hold"
  foreach pin [lrange $missed 0 9] {
    emit "MISSED $name $pin"
  }
}

if {[catch {

  # OpenROAD's hierarchical link leaves the nets at the partition ports
  # unannotated, so every level runs in OpenSTA alone, as flat timing does.
  if {[info commands ::ord::get_db] ne ""} {
    report FAIL session "run in openroad" "the sta binary"
    finish
  }

  if {$level ni {partition top flat} || $corner ni {slow fast}} {
    report FAIL session "level '$level', corner '$corner'" "SCAN_LEVEL partition, top or flat, SCAN_CORNER slow or fast"
    finish
  }

  # INPUTS
  # Sign-off's corners: its extraction is named after the standard-cell
  # corner, and the SRAM's only fast view is at -55 C.
  lassign [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  } $corner] stdcell_corner sram_corner
  set partition_netlist $partition_run/layout/final.v
  set partition_spef $partition_run/parasitics/$stdcell_corner.spef
  set top_netlist $top_run/layout/final.v
  set top_spef $top_run/parasitics/$stdcell_corner.spef
  set partition_view $partition_views/thp_partition_$corner.lib

  set inputs [list \
    "library standard cells" $platform/lib/sg13g2_stdcell_$stdcell_corner.lib \
    "library SRAM" $platform/lib/${sram}_$sram_corner.lib]
  switch $level {
    partition {
      lappend inputs "netlist thp_partition" $partition_netlist "parasitics thp_partition" $partition_spef
      set sdc $checkout/constraints/thp_partition.sdc
      set design thp_partition
    }
    top {
      lappend inputs "view thp_partition" $partition_view "netlist thp_top" $top_netlist "parasitics thp_top" $top_spef
      set sdc $checkout/constraints/thp_top.sdc
      set design thp_top
    }
    flat {
      lappend inputs "netlist thp_partition" $partition_netlist "netlist thp_top" $top_netlist \
        "parasitics thp_partition" $partition_spef "parasitics thp_top" $top_spef
      set sdc $checkout/constraints/thp_top.sdc
      set design thp_top
    }
  }
  lappend inputs constraints $sdc

  set missing 0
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

  foreach {role path} $inputs {
    if {[regexp {^parasitics (\S+)$} $role -> expected_design]} {
      set spef_name [spef_design $path]
      report [expr {$spef_name eq $expected_design ? "PASS" : "FAIL"}] "parasitics level $expected_design" \
        "'$spef_name'" "*DESIGN \"$expected_design\""
    }
  }

  # DESIGN
  # The SRAM views state max_capacitance in farads. The session checks no
  # capacitance, so the kit's files are read as they stand.
  foreach {role path} $inputs {
    if {[string match "library *" $role] || $role eq "view thp_partition"} {
      read_liberty $path
    }
  }
  foreach {role path} $inputs {
    if {[string match "netlist *" $role]} {
      read_verilog $path
    }
  }
  link_design -no_black_boxes $design

  if {$level ne "partition"} {
    set expected_reference [expr {$level eq "flat" ? "hierarchical" : "Liberty view"}]
    foreach copy $copies {
      set instance [get_cells -quiet $copy]
      if {$instance eq ""} {
        report FAIL "hierarchy $copy" "no instance" "thp_partition as $expected_reference"
        continue
      }
      set reference [get_property $instance ref_name]
      set hierarchical [get_property $instance is_hierarchical]
      set linked [expr {$reference eq "thp_partition" && $hierarchical == ($level eq "flat")}]
      report [expr {$linked ? "PASS" : "FAIL"}] "hierarchy $copy" \
        "$reference, [expr {$hierarchical ? "hierarchical" : "Liberty view"}]" "thp_partition as $expected_reference"
    }
  }
  emit "READ design: $design, [llength [sta::network_leaf_instances]] leaf instances"

  # PARASITICS
  read_parasitics

  # CONSTRAINTS
  # Every setting starts from the SDC as sign-off reads it in shift mode
  # (both clocks at 40 ns, scan_enable and test_mode 1 by case analysis,
  # every port 25% of the period from the mean clock arrival) and then
  # changes only the case analysis:
  #   enable       scan_enable live, test_mode 1
  #   gate_enable  scan_enable live, test_mode 0
  #   capture      scan_enable 0, test_mode 1
  # With test_mode at 1 the clock gates' test enable (scan_enable or
  # test_mode) is constant, so scan_enable decides it only with test_mode
  # at 0, and gate_enable times it there.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) shift
  cd $checkout
  set sdc_messages [captured {read_sdc $sdc}]
  puts $sdc_messages
  set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_messages]
  report [expr {$sdc_warnings == 0 ? "PASS" : "FAIL"}] "constraints" "$sdc_warnings warnings from [file tail $sdc]" "none"

  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # A shorter period is accepted so that a test can make the paths miss.
  # Redefined clocks keep the SDC's uncertainty and port delays.
  set period [setting SCAN_TIMING_PERIOD_NS ""]
  if {$period ne ""} {
    foreach clock [all_clocks] {
      set sdc_period [get_property $clock period]
      if {![string is double -strict $period] || $period <= 0 || $period > $sdc_period} {
        report FAIL "period" "SCAN_TIMING_PERIOD_NS=$period" "shorter than the SDC's [format %.3f $sdc_period] ns"
        finish
      }
      create_clock -name [get_name $clock] -period $period [get_property $clock sources]
    }
    set_propagated_clock [all_clocks]
  }
  foreach clock [all_clocks] {
    emit "READ clock [get_name $clock]: period [format %.3f [get_property $clock period]] ns, propagated [get_property $clock is_propagated]"
  }
  emit "READ mode: SIGNOFF_MODE=shift, corner $corner"

  # Read again because the timer keeps the nets it reduced while the SDC
  # asked for clock arrivals, and a load set after that would not reach them.
  read_parasitics

  # ANNOTATION
  # A driver without a load has no net to annotate and is not counted.
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set counts [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $annotation]
  if {[llength $counts] != 6} {
    report FAIL "annotation" "unparsed report_parasitic_annotation" "two 'Found' lines"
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
          emit "MISSED annotation $name"
        }
      }
    }
    report [expr {$unannotated == 0 ? "PASS" : "FAIL"}] "unannotated nets" $unannotated 0
  }

  # SCAN ENABLE PINS
  # Every kit scan flop's SCE and every clock gate's test enable, and at the
  # top the partitions' scan_enable, which their views check against clk.
  # Spare cells hold their SCE on a tie cell and stand on no chain, so they
  # are counted apart; the spare-distance check holds their ties.
  set flop_pins {}
  set gate_pins {}
  set view_pins {}
  set spare_pins 0
  set plain_registers 0
  foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    set name [get_full_name $instance]
    if {[regexp {(^|/)spare_[0-9]+_[a-z0-9_]+$} $name] && [string match sg13g2_s* $cell]} {
      incr spare_pins
    } elseif {[string match sg13g2_sdf* $cell]} {
      lappend flop_pins $name/SCE
    } elseif {[string match sg13g2_slgcp_* $cell]} {
      lappend gate_pins $name/SCE
    } elseif {$cell eq "thp_partition"} {
      lappend view_pins $name/scan_enable
    }
  }
  foreach instance [all_registers -cells] {
    set cell [get_property $instance ref_name]
    if {[string match sg13g2_* $cell] && ![string match sg13g2_sdf* $cell]} {
      incr plain_registers
    }
  }
  emit "READ scan pins: [llength $flop_pins] scan flops, [llength $gate_pins] clock gates, [llength $view_pins] partition views, $spare_pins spare flops and gates left out"
  report [expr {$plain_registers == 0 ? "PASS" : "FAIL"}] "registers without scan" $plain_registers 0
  report [expr {[llength $flop_pins] > 0 ? "PASS" : "FAIL"}] "scan flops" [llength $flop_pins] "at least one"

  # Unconstrained endpoints of the shift mode as read, which its sign-off
  # accepts.
  set shift_unconstrained [unconstrained_endpoints]
  emit "FIGURE shift unconstrained [llength $shift_unconstrained]"

  set paths [open $output/${session}_paths.rpt w]

  # ENABLE
  unset_case_analysis [get_ports scan_enable]

  # At the top scan_enable has an input delay against each clock. As in the
  # SDC's flow mode, where the port is timed, the delay against one clock
  # must not time the other clock's registers.
  if {[get_clocks -quiet hclk] ne ""} {
    set_false_path -from [get_clocks clk] -through [get_ports scan_enable] -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through [get_ports scan_enable] -to [get_clocks clk]
  }
  trace_enable enable [concat $flop_pins $view_pins]
  puts $paths [captured {
    report_checks -from [get_ports scan_enable] -path_delay max -format full_clock_expanded -digits 3
    report_checks -from [get_ports scan_enable] -path_delay min -format full_clock_expanded -digits 3
  }]

  # GATE ENABLE
  set_case_analysis 0 [get_ports test_mode]
  if {[llength $gate_pins]} {
    trace_enable gate_enable $gate_pins -to [get_pins $gate_pins]
    puts $paths [captured {
      report_checks -from [get_ports scan_enable] -to [get_pins $gate_pins] -path_delay max -format full_clock_expanded -digits 3
      report_checks -from [get_ports scan_enable] -to [get_pins $gate_pins] -path_delay min -format full_clock_expanded -digits 3
    }]
  } else {
    report FAIL "gate_enable reached" "no clock gates" "every clock gate's test enable"
  }

  # CAPTURE
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_enable]
  foreach {side name} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      emit "FIGURE capture ${name}_ns [ns $slack]"
      emit "PATH capture $name [ns [$end slack]] [$end check_role] [get_full_name [get_property $end startpoint]] -> [get_full_name [$end pin]]"
    }
    judge_slack "capture $name slack" $slack
  }
  set capture_unconstrained [unconstrained_endpoints]
  set added [lmap name $capture_unconstrained { if {$name in $shift_unconstrained} continue; set name }]
  emit "FIGURE capture unconstrained [llength $capture_unconstrained]"
  report [expr {[llength $added] == 0 ? "PASS" : "FAIL"}] "capture unconstrained endpoints" \
    "[llength $added] beyond the [llength $shift_unconstrained] of shift" 0
  foreach name [lrange $added 0 9] {
    emit "MISSED capture $name"
  }
  puts $paths [captured {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
  }]
  close $paths

} message]} {
  report FAIL session "stopped: [lindex [split $message \n] 0]" "runs to the end"
}
finish
