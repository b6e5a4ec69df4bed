# PARTITION CLOCK PINS
# The tree builder balances the partitions' clock pins against the top's
# registers with delay chains near the root, and in a trial those chains
# made the registers beside the root 1.4 ns later than the rest (skew
# 1.6 ns among the top's registers, insertion delay 5.9 ns). The partitions'
# clock pins are therefore held off the tree while the registers' tree is
# built, and joined afterwards in two steps:
# - each partition gets a path of its own from the clock port, a buffer near
#   the port and one beside its pin, padded to the latest of the four;
# - delay cells at the root of the registers' tree, or on the partitions'
#   paths, bring the middle of the partitions' own trees (from their timing
#   view) to the middle of the top's registers.
set clock_step_master sg13g2_buf_2
set clock_step 0.12

proc hold_block_clock_pins {} {
  global partition_master
  set ::block_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set iterm [$inst findITerm clk]
      $iterm disconnect
      lappend ::block_clock_pins $iterm
    }
  }
}

# Middle and spread of the partition's own tree at the slow corner, from the
# clock_tree_path arcs of its slow timing view.
proc partition_tree_delays {} {
  global macro_libs
  set input [open [dict get $macro_libs slow]]
  set text [read $input]
  close $input
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [string map [list TYPE $type] $pattern] $text - delay]} {
      utl::error FLW 60 "no $type arc in the partition's slow view"
    }
    lappend delays $delay
  }
  return $delays
}

# Clock buffers, delay cells and partitions have plain names, so a pin is
# found by name.
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Register clock pins of the main clock by their leaf net, with the slow
# corner's arrival of each.
proc leaf_arrivals {} {
  estimate_parasitics -placement
  set leaves [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend leaves [[$iterm getNet] getName] [expr {1e9 * [dict get $corners slow]}]
  }
  return $leaves
}

# Delay cells ahead of a cell's clock input: the input is moved to the end
# of a new chain that starts on its old net.
proc insert_clock_delay {inst pin_name cells prefix} {
  global clock_step_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_step_master]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for {set cell 0} {$cell < $cells} {incr cell} {
    set delay [odb::dbInst_create $block $master ${prefix}_$cell]
    set output [odb::dbNet_create $block ${prefix}_$cell]
    $output setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

proc clock_input {inst} {
  foreach name {A CLK} {
    if {[$inst findITerm $name] ne "NULL"} {
      return $name
    }
  }
  utl::error FLW 63 "no clock input on [$inst getName]"
}

proc join_block_clock_pins {} {
  global build clock_window clock_step
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set report [open $build/reports/partition_clocks.txt w]

  set leaves [leaf_arrivals]
  set all [concat {*}[dict values $leaves]]
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  puts $report [format "top registers %.3f to %.3f ns" $earliest $latest]

  # PARTITION PATHS
  set port_net [[lindex [$block getBTerms] 0] getNet]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk"} {
      set port_net [$bterm getNet]
    }
  }
  set root_loads [$port_net getITerms]
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set index 0
  set pin_buffers {}
  foreach iterm $::block_clock_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set near [odb::dbInst_create $block $buffer_master partition_clock_root_$index]
    set trunk [odb::dbNet_create $block partition_clock_trunk_$index]
    $trunk setSigType CLOCK
    [$near findITerm A] connect $port_net
    [$near findITerm X] connect $trunk
    $near setLocation [expr {[$port_box xMax] + [um 20]}] [$port_box yMin]
    $near setPlacementStatus PLACED
    set beside [odb::dbInst_create $block $buffer_master partition_clock_pin_$index]
    set leaf [odb::dbNet_create $block partition_clock_$index]
    $leaf setSigType CLOCK
    [$beside findITerm A] connect $trunk
    [$beside findITerm X] connect $leaf
    $iterm connect $leaf
    $beside setLocation [expr {$pin_x - [um 20]}] $pin_y
    $beside setPlacementStatus PLACED
    lappend pin_buffers $beside
    incr index
  }
  estimate_parasitics -placement
  set pin_latest 0.0
  foreach iterm $::block_clock_pins {
    set pin_latest [expr {max($pin_latest, [pin_arrival $iterm])}]
  }

  # ALIGNMENT
  # The registers' tree or all partition paths are delayed so that the
  # middles meet, then each partition path is padded to the latest pin.
  lassign [partition_tree_delays] tree_min tree_max
  set register_middle [expr {($earliest + $latest) / 2.0}]
  set partition_middle [expr {$pin_latest + ($tree_min + $tree_max) / 2.0}]
  set offset [expr {$partition_middle - $register_middle}]
  set cells [expr {int(floor(abs($offset) / $clock_step))}]
  set pin_target $pin_latest
  if {$offset > 0 && $cells > 0} {
    foreach iterm $root_loads {
      set inst [$iterm getInst]
      insert_clock_delay $inst [[$iterm getMTerm] getName] $cells root_delay_[$inst getName]
    }
    puts $report [format "registers' tree delayed by %d cells for %.3f ns" $cells $offset]
  } elseif {$cells > 0} {
    set pin_target [expr {$pin_latest - $offset}]
    puts $report [format "partition paths delayed by %.3f ns" [expr {-$offset}]]
  }
  if {$offset > 0 && $cells > 0} {
    set all [concat {*}[dict values [leaf_arrivals]]]
    set register_middle [expr {([tcl::mathfunc::min {*}$all] + [tcl::mathfunc::max {*}$all]) / 2.0}]
    set pin_target [expr {$register_middle - ($tree_min + $tree_max) / 2.0}]
  }
  set index 0
  foreach iterm $::block_clock_pins buffer $pin_buffers {
    for {set pass 1} {$pass <= 3} {incr pass} {
      estimate_parasitics -placement
      set cells [expr {int(round(($pin_target - [pin_arrival $iterm]) / $clock_step))}]
      if {$cells < 1} {
        break
      }
      insert_clock_delay $buffer A $cells partition_delay_${index}_$pass
    }
    incr index
  }

  estimate_parasitics -placement
  foreach iterm $::block_clock_pins {
    set arrival [pin_arrival $iterm]
    puts $report [format "%-14s pin %.3f ns, registers %.3f to %.3f ns" [[$iterm getInst] getName] \
      $arrival [expr {$arrival + $tree_min}] [expr {$arrival + $tree_max}]]
  }
  set all [concat {*}[dict values [leaf_arrivals]]]
  puts $report [format "top registers %.3f to %.3f ns" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  close $report
  global_connect
}
