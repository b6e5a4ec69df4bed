# MAIN CLOCK STRUCTURE
# The top's registers lie in the west and east columns and the north strip,
# with the four partitions between them. The stock tree split that area in
# halves, put its branch buffers over the partitions, and legalising moved
# them to the columns, so the tree crossed the die up to five times (flat
# skew 1.99 ns at the slow corner). The main clock is built here instead:
# - a root buffer at the clock port and a trunk of buffers along the middle
#   of the west column, one branch along the north strip, and one crossing
#   to a trunk along the east column through the channel nearest the port;
# - a tap buffer for each group of registers along a column or the strip,
#   and one for each clock gate, fed from the nearest trunk buffer;
# - a path of its own to each partition's clk pin from the nearest trunk
#   buffer, ending in a buffer beside the pin;
# - leaf trees below the taps and gates from the tree builder, with the
#   gated nets listed, since the builder only builds the nets it is given;
# - delay cells ahead of the taps and pin buffers, so that every group of
#   registers and every partition's registers (from its timing view) share
#   one middle latency at the slow corner.
set trunk_master sg13g2_buf_16
set trunk_step 400.0
set tap_span 320.0
set tap_sinks 160
set clock_step_master sg13g2_buf_2
# The first cell of a delay chain is the input that the trunk wire reaches.
# In the second release 1.1 build 310 um of Metal4 on gated_clock_1_net hung
# on a chain's first sg13g2_buf_2 (gate area 0.213 um2, antenna ratio 294
# against the rule's 200), and three other chain inputs read 316 to 550
# where a driver on the same wire let them pass. An sg13g2_buf_8 has 3.4
# times the gate area.
set clock_head_master sg13g2_buf_8
# A clock net with a load further than this from its driver, round the
# partitions, is cut by a repeater halfway (see far_load_repeater).
set clock_reach 800.0

# DESIGN OBJECTS
proc clock_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 61 "no clock port $name"
  }
  return [$bterm getNet]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

# A net takes its driver's name with the suffix _net: a net and an
# instance of one name make the parasitics reader take the net's nodes
# for the instance's pins (STA-1652).
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc new_clock_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Register clock pins behind a gate, with their locations, found on its
# output net before the leaf trees are built.
proc gated_registers {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [location $iterm] x y
      lappend registers [list $iterm $x $y]
    }
  }
  return $registers
}

# Groups of register pins by column or strip, then along it.
proc region_groups {registers prefix kind} {
  set sinks [dict create west {} east {} north {}]
  foreach sink $registers {
    set region [region [lindex $sink 1] [lindex $sink 2]]
    if {$region eq "inside"} {
      utl::error FLW 66 "register [[[lindex $sink 0] getInst] getName] over a partition"
    }
    dict lappend sinks $region $sink
  }
  set groups {}
  foreach {region axis} {west y east y north x} {
    set index 0
    foreach members [group_along [dict get $sinks $region] $axis] {
      lassign [centre $members] x y
      lappend groups [dict create name ${prefix}${region}_$index kind $kind region $region x $x y $y \
        pins [lmap sink $members {lindex $sink 0}] \
        registers [lmap sink $members {[[lindex $sink 0] getInst] getName}]]
      incr index
    }
  }
  return $groups
}

# Groups of registers along one column or the strip: sorted along it and
# cut where a group would span more than tap_span or hold more than
# tap_sinks pins.
proc group_along {sinks axis} {
  global tap_span tap_sinks
  set index [expr {$axis eq "y" ? 2 : 1}]
  set groups {}
  set group {}
  set start 0
  foreach sink [lsort -integer -index $index $sinks] {
    set position [lindex $sink $index]
    if {[llength $group] > 0 && ($position - $start > [um $tap_span] || [llength $group] >= $tap_sinks)} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set start $position
    }
    lappend group $sink
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Trunk buffers from a start point along one axis in steps, far enough to
# reach every position given. Each buffer drives the next one out.
proc trunk_line {name input x y axis positions} {
  global trunk_master trunk_step
  set nodes {}
  set origin [expr {$axis eq "y" ? $y : $x}]
  set low [tcl::mathfunc::min $origin {*}$positions]
  set high [tcl::mathfunc::max $origin {*}$positions]
  foreach direction {1 -1} {
    set net $input
    set step 1
    while {1} {
      set offset [expr {$direction * $step * [um $trunk_step]}]
      set position [expr {$origin + $offset}]
      set reach [expr {$direction > 0 ? $high - ($position - [um $trunk_step] / 2) :
        ($position + [um $trunk_step] / 2) - $low}]
      if {$reach <= 0} {
        break
      }
      set node_name ${name}_[expr {$direction > 0 ? "plus" : "minus"}]_$step
      set output [new_clock_net $node_name]
      if {$axis eq "y"} {
        set inst [new_clock_buffer $::trunk_master $node_name $net $output $x $position]
      } else {
        set inst [new_clock_buffer $::trunk_master $node_name $net $output $position $y]
      }
      lappend nodes $inst
      set net $output
      incr step
    }
  }
  return $nodes
}

proc region {x y} {
  lassign $::clock_edges west_edge east_edge north_edge
  if {$x < $west_edge} {
    return west
  } elseif {$x > $east_edge} {
    return east
  } elseif {$y > $north_edge} {
    return north
  }
  return inside
}

proc nearest {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# ARRIVALS
# Mean clock arrival of register clock pins at the slow and fast corners,
# by instance name, from the same measure that places the port budgets.
proc register_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrivals $name [list [expr {1e9 * [dict get $corners slow]}] \
      [expr {1e9 * [dict get $corners fast]}]]
  }
  return $arrivals
}

# Earliest and latest clock-tree path of the partition's registers at a
# corner, from the clock_tree_path arcs of its timing view.
proc partition_tree_delays {corner} {
  global macro_libs
  set input [open [dict get $macro_libs $corner]]
  set text [read $input]
  close $input
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [string map [list TYPE $type] $pattern] $text - delay]} {
      utl::error FLW 60 "no $type arc in the partition's $corner view"
    }
    lappend delays $delay
  }
  return $delays
}

# Earliest and latest latency of each group at a corner (index 0 slow,
# 1 fast). A partition's registers follow its clk pin by its own tree.
proc group_window {group arrivals index} {
  if {[dict get $group kind] eq "partition"} {
    set pin [lindex [dict get $arrivals [dict get $group name]] $index]
    lassign [partition_tree_delays [lindex {slow fast} $index]] tree_min tree_max
    return [list [expr {$pin + $tree_min}] [expr {$pin + $tree_max}]]
  }
  set values {}
  foreach name [dict get $group registers] {
    if {[dict exists $arrivals $name]} {
      lappend values [lindex [dict get $arrivals $name] $index]
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 64 "no clock arrival at the registers of [dict get $group name]"
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Middle latency of each partition's registers at the slow corner.
proc partition_middles {partition_groups} {
  set arrivals [register_arrivals]
  set middles {}
  foreach {group driver} $partition_groups {
    lassign [group_window $group $arrivals 0] early late
    lappend middles [expr {($early + $late) / 2.0}]
  }
  return $middles
}

# Delay cells ahead of a cell's clock input: the input is moved to the end
# of a new chain that starts on its old net.
proc insert_clock_delay {inst pin_name cells prefix} {
  global clock_step_master clock_head_master
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for {set cell 0} {$cell < $cells} {incr cell} {
    set output [new_clock_net ${prefix}_$cell]
    new_clock_buffer [expr {$cell == 0 ? $clock_head_master : $clock_step_master}] ${prefix}_$cell \
      $net $output $x $y
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

# FAR LOADS
# A clock net whose load lies more than clock_reach from its driver, on the
# way round the partitions, gets a repeater halfway along the way to its
# farthest load, and every load nearer to the repeater than to the driver
# moves to it; both nets are cut in turn while they reach too far.
# In the second release 1.1 build a gate's strong buffer drove
# 1.3 mm of wire to four delay chains along the west column and the north
# strip, and a leaf buffer of the fabric tree in the north strip drove the
# AHB count clock gate 1.0 mm away in the west column: those inputs read 158
# to 168 ps of slew at the typical corner, against 150 ps. Returns the
# repeater, or NULL where the net needs none.
proc far_load_repeater {net master name grid} {
  global clock_reach
  set step [dict get $grid step]
  lassign [location [$net getFirstOutput]] driver_x driver_y
  set from_driver [branch_grid_distances $grid [branch_grid_cell $grid $driver_x $driver_y]]
  set loads {}
  set farthest ""
  set farthest_steps -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [location $iterm] x y
    set cell [branch_grid_cell $grid $x $y]
    set steps [lindex $from_driver $cell]
    if {$steps < 0} {
      utl::error FLW 128 "no way round the partitions from [$net getName]'s driver to [$iterm getName]"
    }
    lappend loads [list $iterm $cell $steps]
    if {$steps > $farthest_steps} {
      set farthest_steps $steps
      set farthest $cell
    }
  }
  if {$farthest_steps * $step <= [um $clock_reach]} {
    return NULL
  }
  set way [branch_grid_path $grid $from_driver $farthest]
  lassign [lindex $way [expr {[llength $way] / 2}]] x y
  set from_repeater [branch_grid_distances $grid [branch_grid_cell $grid $x $y]]
  set repeater_net [new_clock_net $name]
  set repeater [new_clock_buffer $master $name $net $repeater_net $x $y]
  set moved 0
  foreach load $loads {
    lassign $load iterm cell steps
    if {[lindex $from_repeater $cell] >= 0 && [lindex $from_repeater $cell] < $steps} {
      $iterm disconnect
      $iterm connect $repeater_net
      incr moved
    }
  }
  utl::info FLW 129 [format "%s: repeater %s at (%.1f, %.1f) um for %d of %d loads, farthest %.0f um round the partitions" \
    [$net getName] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $moved [llength $loads] \
    [ord::dbu_to_microns [expr {$farthest_steps * $step}]]]
  # Either net is cut again while it reaches too far; each cut takes the
  # farthest load off a net, so the cuts end.
  far_load_repeater $repeater_net $master ${name}_1 $grid
  far_load_repeater $net $master ${name}_0 $grid
  return $repeater
}

proc build_clock_tree {} {
  global build partition_master trunk_master trunk_step clock_step_master
  set block [ord::get_db_block]
  set port_net [clock_port_net clk]

  # SINKS
  # Before the tree, the clock port drives every clock pin directly.
  set partitions {}
  set gates {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
      lappend partitions $iterm
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      lappend gates $iterm
    } elseif {[$master isSequential]} {
      lassign [location $iterm] x y
      lappend registers [list $iterm $x $y]
    } else {
      utl::error FLW 62 "unexpected load [$inst getName] on the clock port"
    }
  }
  if {[llength $partitions] != 4 || [llength $registers] == 0} {
    utl::error FLW 65 "expected four partitions and the top's registers on clk"
  }

  # COLUMNS AND STRIP
  set west_edge [expr {1 << 60}]
  set east_edge 0
  set north_edge 0
  foreach iterm $partitions {
    set box [[$iterm getInst] getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
    set north_edge [expr {max($north_edge, [$box yMax])}]
  }
  set ::clock_edges [list $west_edge $east_edge $north_edge]
  set sinks [dict create west {} east {} north {}]
  foreach sink $registers {
    dict lappend sinks [region [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set west_x [median [lmap sink [dict get $sinks west] {lindex $sink 1}]]
  set east_x [median [lmap sink [dict get $sinks east] {lindex $sink 1}]]
  set north_y [median [lmap sink [dict get $sinks north] {lindex $sink 2}]]

  # GROUPS
  # A gate's registers are grouped like the rest, each group with a buffer
  # of its own on the gate's output, so that a gate whose registers spread
  # over a column and the strip is balanced in parts.
  set groups [region_groups $registers "" registers]
  set gate_taps {}
  foreach iterm $gates {
    set gate [$iterm getInst]
    lassign [location $iterm] x y
    lappend gate_taps [dict create name [$gate getName] region [region $x $y] x $x y $y pins [list $iterm]]
    foreach group [region_groups [gated_registers $gate] "[$gate getName]." gated] {
      lappend groups [dict set group gate $gate]
    }
  }
  foreach iterm $partitions {
    lassign [location $iterm] x y
    lappend groups [dict create name [[$iterm getInst] getName] kind partition \
      region [region [expr {$x - [um 20]}] $y] x $x y $y pins [list $iterm] registers {}]
  }

  # ROOT
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set root_net [new_clock_net clock_root]
  set root [new_clock_buffer $trunk_master clock_root $port_net $root_net $west_x $port_y]
  set register_net [new_clock_net register_root]
  set register_root [new_clock_buffer $trunk_master register_root $root_net $register_net $west_x $port_y]
  foreach group [concat $groups $gate_taps] {
    foreach iterm [dict get $group pins] {
      $iterm disconnect
    }
  }

  # TRUNKS
  # The registers' west trunk runs both ways from the register root. The
  # north branch leaves its last buffer, and the east trunk is fed across
  # the channel nearest the port: a buffer in the west column drives the
  # channel wire to a buffer in the east column. The partitions' trunk runs
  # along the west column beside it, straight from the clock root, so that
  # delay shared by all the top's registers can go ahead of the register
  # root alone.
  set west_positions {}
  set east_positions {}
  set north_positions {}
  set partition_positions {}
  foreach group [concat $groups $gate_taps] {
    if {[dict exists $group kind] && [dict get $group kind] in {partition gated}} {
      if {[dict get $group kind] eq "partition"} {
        lappend partition_positions [dict get $group y]
      }
      continue
    }
    switch [dict get $group region] {
      west {lappend west_positions [dict get $group y]}
      east {lappend east_positions [dict get $group y]}
      north {lappend north_positions [dict get $group x]}
    }
  }
  lappend west_positions [expr {$north_y}]
  set west_nodes [concat [list $register_root] \
    [trunk_line trunk_west $register_net $west_x $port_y y $west_positions]]
  set partition_x [expr {$west_edge - [um 30]}]
  set partition_nodes [concat [list $root] \
    [trunk_line trunk_partition $root_net $partition_x $port_y y $partition_positions]]

  set top_node [lindex [lsort -command {apply {{a b} {
    expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $west_nodes] 0]
  set north_net [new_clock_net trunk_north]
  set north_root [new_clock_buffer $trunk_master trunk_north [output_net $top_node] $north_net $west_x $north_y]
  set north_nodes [concat [list $north_root] \
    [trunk_line trunk_north $north_net $west_x $north_y x $north_positions]]

  set channel_y ""
  set sorted [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] yMin] - [[[$b getInst] getBBox] yMin]}}}} $partitions]
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set low [[[lindex $sorted $i] getInst] getBBox]
    set high [[[lindex $sorted [expr {$i + 1}]] getInst] getBBox]
    set y [expr {([$low yMax] + [$high yMin]) / 2}]
    if {$channel_y eq "" || abs($y - $port_y) < abs($channel_y - $port_y)} {
      set channel_y $y
    }
  }
  set crossing_net [new_clock_net trunk_crossing]
  set crossing [new_clock_buffer $trunk_master trunk_crossing [output_net [nearest $west_nodes $west_x $channel_y]] \
    $crossing_net $west_x $channel_y]
  set east_net [new_clock_net trunk_east]
  set east_root [new_clock_buffer $trunk_master trunk_east $crossing_net $east_net $east_x $channel_y]
  set east_nodes [concat [list $east_root] [trunk_line trunk_east $east_net $east_x $channel_y y $east_positions]]

  # TAPS AND PARTITION PATHS
  set nodes [dict create west $west_nodes east $east_nodes north $north_nodes partition $partition_nodes]
  set leaf_nets {}
  set index 0
  foreach gate $gate_taps {
    set name clock_gate_tap_$index
    set node [nearest [dict get $nodes [dict get $gate region]] [dict get $gate x] [dict get $gate y]]
    set net [new_clock_net $name]
    new_clock_buffer sg13g2_buf_8 $name [output_net $node] $net [dict get $gate x] [dict get $gate y]
    set pin [lindex [dict get $gate pins] 0]
    $pin connect $net
    # A gate has the drive of a small buffer, so one strong buffer beside it
    # drives the wires to its groups' buffers.
    set inst [$pin getInst]
    set gated_net [new_clock_net gated_clock_$index]
    set gate_driver($inst) [new_clock_buffer $trunk_master gated_clock_$index \
      [[$inst findITerm GCLK] getNet] $gated_net [dict get $gate x] [dict get $gate y]]
    incr index
  }
  set drivers {}
  set index 0
  foreach group $groups {
    set x [dict get $group x]
    set y [dict get $group y]
    switch [dict get $group kind] {
      partition {
        set name partition_clock_$index
        set input [output_net [nearest $partition_nodes $x $y]]
        set x [expr {$x - [um 20]}]
        set master $trunk_master
      }
      gated {
        set name gated_clock_tap_$index
        set input [output_net $gate_driver([dict get $group gate])]
        set master sg13g2_buf_8
      }
      default {
        set name clock_tap_$index
        set input [output_net [nearest [dict get $nodes [dict get $group region]] $x $y]]
        set master sg13g2_buf_8
      }
    }
    set net [new_clock_net $name]
    set driver [new_clock_buffer $master $name $input $net $x $y]
    foreach iterm [dict get $group pins] {
      $iterm connect $net
    }
    if {[dict get $group kind] ne "partition"} {
      lappend leaf_nets [$net getName]
    }
    lappend drivers $driver
    incr index
  }

  # A gate's strong buffer with a group beyond clock_reach gets a repeater.
  source $::flow_dir/common/clock_branches.tcl
  set grid [branch_grid [um 10]]
  foreach gate $gate_taps {
    set inst [[lindex [dict get $gate pins] 0] getInst]
    set driver $gate_driver($inst)
    far_load_repeater [output_net $driver] $trunk_master [$driver getName]_repeater $grid
  }

  # LEAF TREES
  # The fabric clock's nets are listed with the taps. Each fabric clock
  # gate, like the main clock's, drives one strong buffer beside it: in the
  # second release 1.1 build a staging-word gate drove 0.156 pF of wire to
  # its tree's root on its own and clocked its registers 1.2 ns late, which
  # left 0.25 ns of hold missed at the fast corner after global routing.
  set fabric_net [clock_port_net hclk]
  lappend leaf_nets [$fabric_net getName]
  set index 0
  set fabric_gate_drivers {}
  foreach iterm [$fabric_net getITerms] {
    set gate [$iterm getInst]
    set gclk [$gate findITerm GCLK]
    if {$gclk eq "NULL"} {
      continue
    }
    set gated_net [$gclk getNet]
    set gate_net [new_clock_net fabric_gate_driver_$index]
    $gclk disconnect
    $gclk connect $gate_net
    lassign [$gate getLocation] x y
    lappend fabric_gate_drivers $gate [new_clock_buffer $trunk_master fabric_gate_driver_$index \
      $gate_net $gated_net $x $y]
    lappend leaf_nets [$gated_net getName]
    incr index
  }
  # The tree builder splits the names at spaces, so list braces around
  # escaped names must not reach it.
  build_leaf_trees -clk_nets [join $leaf_nets " "]

  # The tree builder moves the driver of each net it builds towards the
  # net's sinks, which left a gate's buffer 400 um from the gate; each
  # buffer goes back beside its gate.
  foreach {gate driver} $fabric_gate_drivers {
    $driver setLocation {*}[$gate getLocation]
  }

  # FABRIC PORT REPEATER
  # The tree builder puts the root of the gates' hclk tree at the centre of
  # its sinks, about 960 um west of the hclk pin, and the port's own net to
  # it left 156 ps of slew at the root's input at the typical corner. A
  # buffer halfway along that wire, in the north strip, now drives every
  # load of the port net beyond one trunk step. The stage delays those
  # branches of the hclk tree only, and the AHB port budgets follow it
  # because they count from the registers' mean hclk arrival.
  set fabric_net [clock_port_net hclk]
  set pin_box [[lindex [$fabric_net getBTerms] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set far_loads {}
  foreach iterm [$fabric_net getITerms] {
    lassign [location $iterm] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > [um $trunk_step]} {
      lappend far_loads [list $iterm $x $y]
    }
  }
  if {[llength $far_loads] > 0} {
    lassign [centre $far_loads] load_x load_y
    set repeater_x [expr {($pin_x + $load_x) / 2}]
    set repeater_y [expr {max(($pin_y + $load_y) / 2, $north_edge + [um 20])}]
    set repeater_row ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$repeater_x >= [$box xMin] && $repeater_x < [$box xMax] &&
          $repeater_y >= [$box yMin] && $repeater_y < [$box yMax]} {
        set repeater_row $row
        break
      }
    }
    if {$repeater_row eq "" || [region $repeater_x $repeater_y] ne "north"} {
      utl::error FLW 63 "no row of the north strip at the hclk port repeater's place"
    }
    set box [$repeater_row getBBox]
    set site_width [[$repeater_row getSite] getWidth]
    set repeater_x [expr {[$box xMin] + ($repeater_x - [$box xMin]) / $site_width * $site_width}]
    set repeater_net [new_clock_net hclk_port_repeater]
    foreach load $far_loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $repeater_net
    }
    set repeater [new_clock_buffer $trunk_master hclk_port_repeater $fabric_net $repeater_net $repeater_x [$box yMin]]
    $repeater setOrient [$repeater_row getOrient]
    utl::info FLW 75 [format "hclk port repeater at (%.1f, %.1f) um for %d loads" \
      [ord::dbu_to_microns $repeater_x] [ord::dbu_to_microns [$box yMin]] [llength $far_loads]]
  }

  # FAR LEAF DRIVERS
  # The tree builder left leaf buffers of the fabric tree in the north strip
  # and their registers 600 um south in the west column, and those clock
  # pins read up to 150 ps of slew at the typical corner in release 1.1.
  # A leaf buffer more than 200 um from its registers' centre moves halfway
  # there along the way round the partitions, with its dummy loads, so that
  # the wire is shared between its input net and its own.
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
      continue
    }
    set driver [$output getInst]
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks [list $iterm {*}[location $iterm]]
      } else {
        set sinks {}
        break
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [centre $sinks] centre_x centre_y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $centre_x) + abs($driver_y - $centre_y) <= [um 200]} {
      continue
    }
    set distance [branch_grid_distances $grid [branch_grid_cell $grid $centre_x $centre_y]]
    set start [branch_grid_cell $grid $driver_x $driver_y]
    if {[lindex $distance $start] < 0} {
      continue
    }
    set way [branch_grid_path $grid $distance $start]
    lassign [lindex $way [expr {[llength $way] / 2}]] x y
    foreach inst [concat [list $driver] $dummies] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  utl::info FLW 76 "$moved far leaf buffers moved towards their registers"

  # A net of the leaf trees with a load beyond clock_reach, such as a leaf
  # buffer that the tree builder gave two clock gates 1 mm apart, gets a
  # repeater.
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]]} {
      continue
    }
    if {[far_load_repeater $net sg13g2_buf_8 [[$output getInst] getName]_repeater $grid] ne "NULL"} {
      incr repeaters
    }
  }
  utl::info FLW 130 "$repeaters leaf-tree nets cut by a repeater"

  # BALANCE
  # Every group is brought to the latest middle latency at the slow corner,
  # in whole delay cells, then measured again. In the first pass the delay
  # that every register group needs goes ahead of the register root, where
  # the paths between the top's registers share it.
  set ::clock_tree_built 1
  read_parasitics placement
  set step 0.12
  for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [register_arrivals]
    set middles {}
    foreach group $groups {
      lassign [group_window $group $arrivals 0] early late
      lappend middles [expr {($early + $late) / 2.0}]
    }
    set target [tcl::mathfunc::max {*}$middles]
    if {$pass == 1} {
      set unbalanced $middles
      set shared {}
      foreach group $groups middle $middles {
        if {[dict get $group kind] ne "partition"} {
          lappend shared [expr {int(floor(($target - $middle) / $step))}]
        }
      }
      set shared [tcl::mathfunc::min {*}$shared]
      if {$shared > 0} {
        insert_clock_delay $register_root A $shared clock_delay_register_root
        set middles [lmap group $groups middle $middles {expr {
          [dict get $group kind] eq "partition" ? $middle : $middle + $shared * $step}}]
      }
      utl::info FLW 68 "clock balance: $shared delay cells ahead of the register root"
    }
    set added 0
    foreach group $groups driver $drivers middle $middles {
      set cells [expr {int(round(($target - $middle) / $step))}]
      if {$cells > 0} {
        insert_clock_delay $driver A $cells clock_delay_[$driver getName]_$pass
        incr added $cells
      }
    }
    utl::info FLW 67 [format "clock balance pass %d: target %.3f ns, %d delay cells" $pass $target $added]
    if {$added == 0} {
      break
    }
  }

  # PARTITION TRIM
  # Each partition's registers span 0.45 ns of their own, so the four
  # partitions must meet more closely than half a delay cell. They are
  # brought to the latest of them by one more delay cell where that comes
  # nearer. The pin buffer stays an sg13g2_buf_16: it drives the partition's
  # own clock wire to its root buffer, which the abstract hides, and trimmed
  # down to an sg13g2_buf_8 in the third release 1.1 build it left 154 ps
  # at that root buffer's input at the typical corner, against 150 ps.
  set partition_groups {}
  foreach group $groups driver $drivers {
    if {[dict get $group kind] eq "partition"} {
      lappend partition_groups $group $driver
    }
  }
  set middles [partition_middles $partition_groups]
  set reference [tcl::mathfunc::max {*}$middles]
  foreach {group driver} $partition_groups middle $middles {
    if {$reference - $middle > $step / 2} {
      insert_clock_delay $driver A 1 clock_delay_[$driver getName]_trim
    }
  }
  set middles [partition_middles $partition_groups]
  set reference [tcl::mathfunc::max {*}$middles]
  foreach {group driver} $partition_groups middle $middles {
    utl::info FLW 69 [format "%s pin buffer %s, %.3f ns from the latest partition" \
      [dict get $group name] [[$driver getMaster] getName] [expr {$reference - $middle}]]
  }

  # REPORT
  set arrivals [register_arrivals]
  set report [open $build/reports/clock_groups.txt w]
  puts $report [format "%-44s %-9s %-6s %6s %10s %15s %15s" group kind region pins built_ns slow_ns fast_ns]
  set all {{} {}}
  foreach group $groups built $unbalanced {
    set windows {}
    foreach index {0 1} {
      lassign [group_window $group $arrivals $index] early late
      lappend windows [format "%.3f-%.3f" $early $late]
      lset all $index [concat [lindex $all $index] [list $early $late]]
    }
    puts $report [format "%-44s %-9s %-6s %6d %10.3f %15s %15s" [dict get $group name] [dict get $group kind] \
      [dict get $group region] [llength [dict get $group registers]] $built {*}$windows]
  }
  foreach corner {slow fast} index {0 1} {
    set values [lindex $all $index]
    puts $report [format "%s latency %.3f to %.3f ns, skew %.3f ns" $corner [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  close $report
  global_connect
}
