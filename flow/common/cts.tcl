source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

# The tree is built and repaired in the SDC's flow mode, with scan_enable
# and test_mode free, so that shift paths get hold repair with the rest.
read_corner_libraries
read_db $build/5_place.odb
read_constraints $::env(FLOW_SDC)
apply_wire_rc {slow fast}
apply_clock_layers
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
apply_rule_padding
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the flops, which eats the 1.1 ns of the SRAM read path. Their pins
# leave the clock net here and join the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[info exists sram_master] && [[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm A_CLK]
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# TREE
# The kit's Liberty sets a fanout limit of 8, which holds for clock nets
# too, so leaf clusters take at most 8 sinks. Buffers and their spacing are
# the level's. The trunk rule goes on after the repairs, which can stop on a
# net that carries one (ODB-0445).
# A level with hardened blocks designs its own trunk in its clock_tree.tcl
# and hands the leaf nets to the tree builder there.
proc build_leaf_trees {args} {
  global cts_tree_buffer cts_buffers cts_buffer_distance
  clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf $cts_tree_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets {*}$args
}

if {[file exists $flow_dir/$level/clock_tree.tcl]} {
  source $flow_dir/$level/clock_tree.tcl
  build_clock_tree
} else {
  build_leaf_trees
}
report_cts -out_file $build/reports/cts_builder.txt

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a leaf buffer of its own beside the pin, fed from
# the net that feeds the nearest leaf buffer of the ungated tree, so the SRAM
# is clocked at the flops' depth. Joined to a leaf net instead, a pin 100 to
# 280 um away slowed the flops' clock edges on that net (279 ps at typical).
# A gated net must never take an SRAM, whose clock runs in every cycle.
proc gated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

proc leaf_clock_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        incr flops
      }
    }
    if {$flops > 0 && ![gated_clock_net $net]} {
      lappend leaves $net
    }
  }
  return $leaves
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set report [open $build/reports/sram_clocks.txt w]
set index 0
foreach iterm $sram_clock_pins {
  set pin [[$iterm getBBox] ll]
  set best ""
  set best_distance 0
  foreach net [leaf_clock_nets] {
    set driver [[$net getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getITerms]] >= 8} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set sram [$iterm getInst]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $clock_net
  $iterm connect $clock_net
  # Beside the pin, outside the halo, on the side that the pins face.
  set halo_step [um 25]
  set sram_box [$sram getBBox]
  set buffer_y [expr {[lindex $pin 1] < ([$sram_box yMin] + [$sram_box yMax]) / 2 ?
    [$sram_box yMin] - $halo_step : [$sram_box yMax] + $halo_step}]
  $buffer setLocation [lindex $pin 0] $buffer_y
  $buffer setPlacementStatus PLACED
  puts $report [format "%-40s %-24s from %-32s %7.1f um" [plain_name $sram] [$buffer getName] \
    [$parent getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
close $report
global_connect

# LONG LEAF NETS
# A leaf net of a gated tree took registers on both sides of the gain SRAM,
# over 300 x 490 um, and its clock pins saw 283 ps of slew at the typical
# corner. A leaf net whose registers span more than 100 um is split along
# its longer side, and the far half gets a second buffer of the same kind
# from the same parent net.
set split_limit [um 100]
set split_report [open $build/reports/split_clock_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $split_limit} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {[llength [$parent getITerms]] >= 8} {
    puts $split_report "[$net getName] spans [ord::dbu_to_microns [expr {max($width, $height)}]] um, parent full"
    continue
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] [[$driver getInst] getName]_split]
  set far_net [odb::dbNet_create $block [$net getName]_split]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $far_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $far_net
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts $split_report [format "%s spans %.1f um, %d of %d registers to %s" [$net getName] \
    [ord::dbu_to_microns [expr {max($width, $height)}]] [llength $far] [llength $sinks] [$buffer getName]]
}
close $split_report
global_connect

# LONG TREE BRANCHES
# A tree net can reach buffers far apart, around an SRAM, and routed on the
# trunk layers its far inputs saw up to 229 ps of slew at the typical
# corner, against 150 ps for every pin of the tree. Placement estimates
# missed them, so the tree is routed globally here, and the tree inputs
# whose slew at the slow corner exceeds the level's limit are found.
# Those of one net within 150 um of each other form a group, which gets a
# copy of its path through the tree: the driver and the ancestors below the
# one that lies nearest to the group round the macros. The copies stand
# along that way, the last among the group, so the branch keeps its depth
# and no wire of it is long. Copied from its driver's input net alone, as
# in the first release 1.1 build, a group in the strip north of the gain
# SRAM took its clock on a 1.5 mm wire round the SRAM (224 to 236 ps).
# A copy takes every input of its original on the same net, so that a clock
# gate's copy gates with the original's enables. A series buffer remains
# where no ancestor's net has room under the fanout limit of 8.
source $flow_dir/common/clock_branches.tcl
proc tree_input_slews {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] ||
          ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
        continue
      }
      set slew [get_property [get_pins [$iterm getName]] slew_max_rise]
      if {$slew ne "" && $slew > $limit} {
        lappend over [list [$net getName] $iterm $slew]
      }
    }
  }
  return $over
}

proc route_tree_globally {} {
  global grt_adjustments
  detailed_placement
  dict for {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  read_parasitics global_routing
}

if {[info exists clock_branch_slew]} {
  set ::clock_tree_built 1
  route_tree_globally
  set long_branches [dict create]
  foreach input [tree_input_slews $clock_branch_slew] {
    lassign $input net_name iterm slew
    dict lappend long_branches $net_name [list $iterm $slew]
  }

  set branch_report [open $build/reports/clock_branches.txt w]
  set group_reach [um 150]
  set grid_step [um 10]
  set grid [branch_grid $grid_step]
  set index 0
  dict for {net_name inputs} $long_branches {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y

    # Far inputs in groups, nearest first.
    set groups {}
    foreach input [lsort -command {apply {{a b} {
        lassign [[lindex $a 0] getAvgXY] - ax ay
        lassign [[lindex $b 0] getAvgXY] - bx by
        expr {$ax + $ay < $bx + $by ? -1 : 1}}}} $inputs] {
      lassign [[lindex $input 0] getAvgXY] - x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [[lindex $groups $g 0 0] getAvgXY] - gx gy
        if {abs($x - $gx) + abs($y - $gy) <= $group_reach} {
          lset groups $g [concat [lindex $groups $g] [list $input]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $input]
      }
    }

    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach input $group {
        lassign [[lindex $input 0] getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set distance [branch_grid_distances $grid [branch_grid_cell $grid $centre_x $centre_y]]

      # The feed: the net above the driver, or above one of its ancestors,
      # whose own driver is the nearest to the group round the macros. An
      # ancestor is taken only where it shortens the way by over 50 um.
      set feed NULL
      set feed_path {}
      set copies {}
      set chain [list $driver]
      set inst $driver
      for {set level 0} {$level < 16} {incr level} {
        set clock_input [branch_driver_clock_input $inst]
        if {$clock_input eq "NULL"} {
          break
        }
        set above [$clock_input getNet]
        if {$above eq "NULL" || [llength [$above getBTerms]] > 0 || [$above getFirstOutput] eq "NULL"} {
          break
        }
        set source [[$above getFirstOutput] getInst]
        lassign [$source getLocation] source_x source_y
        set steps [lindex $distance [branch_grid_cell $grid $source_x $source_y]]
        if {[llength [$above getITerms]] - 1 < 8 && $steps >= 0 &&
            ($feed eq "NULL" || $steps * $grid_step < ([llength $feed_path] - 1) * $grid_step - [um 50])} {
          set feed $above
          set feed_path [branch_grid_path $grid $distance [branch_grid_cell $grid $source_x $source_y]]
          set copies $chain
        }
        set inst $source
        set chain [linsert $chain 0 $inst]
      }

      set name clock_branch_$index
      if {$feed ne "NULL"} {
        set count [llength $copies]
        set kind "[expr {$count > 1 ? "copies of $count cells" : "copy"}] down from [$feed getName]"
        set way [expr {[llength $feed_path] - 1}]
        set upper $feed
        for {set c 0} {$c < $count} {incr c} {
          set original [lindex $copies $c]
          set copy_name [expr {$c == $count - 1 ? $name : "${name}_$c"}]
          set buffer [odb::dbInst_create $block [$original getMaster] $copy_name]
          connect_copy_inputs $original $buffer
          set copy_clock [$buffer findITerm [[[branch_driver_clock_input $original] getMTerm] getName]]
          $copy_clock disconnect
          $copy_clock connect $upper
          set branch_net [odb::dbNet_create $block ${copy_name}_net]
          $branch_net setSigType CLOCK
          [driver_output $buffer] connect $branch_net
          if {$c == $count - 1} {
            set location [list $centre_x $centre_y]
          } else {
            set location [lindex $feed_path [expr {round(double($c + 1) * $way / $count)}]]
          }
          $buffer setLocation {*}$location
          $buffer setPlacementStatus PLACED
          set upper $branch_net
        }
        set way_length [ord::dbu_to_microns [expr {$way * $grid_step}]]
      } else {
        set kind "series buffer"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set branch_net [odb::dbNet_create $block ${name}_net]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch_net
        $buffer setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
        $buffer setPlacementStatus PLACED
        set way_length 0
      }
      foreach input $group {
        [lindex $input 0] disconnect
        [lindex $input 0] connect $branch_net
      }
      foreach input $group {
        lassign $input iterm slew
        lassign [$iterm getAvgXY] - x y
        puts $branch_report [format "%-40s %.3f ns, %6.1f um from %s, %s (%.0f um round the macros) %s" \
          [$iterm getName] $slew [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] \
          [$driver getName] $kind $way_length $name]
      }
      incr index
    }
  }
  global_connect
  utl::info FLW 71 "$index long tree branches given a path of their own"

  # A second global route must find every tree input within the limit.
  route_tree_globally
  set over [tree_input_slews $clock_branch_slew]
  foreach input $over {
    lassign $input net_name iterm slew
    puts $branch_report [format "after: %-33s %.3f ns on %s" [$iterm getName] $slew $net_name]
  }
  puts $branch_report "after: [llength $over] tree inputs over [format %.3f $clock_branch_slew] ns"
  close $branch_report
  if {[llength $over] > 0} {
    utl::error FLW 72 "[llength $over] clock tree inputs over $clock_branch_slew ns after the long-branch copies"
  }
}

# TIMING AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival, measured
# on the parasitics that the repair works with.
set ::clock_tree_built 1
detailed_placement
read_parasitics placement

# REPAIR
# Slew first, for the clock gates that the tree builder moved to their
# registers, then setup at the slow corner and hold at both. The SRAM
# inputs need up to 1 ns of hold at the slow corner. The 50 ps margins
# cover the step from placement parasitics to the routed ones.
repair_design -slew_margin 10
repair_timing -setup_margin 0.05 -hold_margin 0.05 -verbose
apply_rule_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# TRUNK ROUTING RULE
# Trunk wires get twice the spacing on their layers.
create_ndr -name clock_trunk -width {Metal1:TopMetal2 *1} \
  -spacing [list [lindex $rules_trunk_layers 0]:[lindex $rules_trunk_layers end] *2]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [trunk_nets] {
  $net setNonDefaultRule $trunk_rule
}

# SUPPLY PINS
global_connect
check_supplies {VDD VSS}

# REPORTS
report_clock_tree $build/reports/cts_clock.txt
report_corner_slacks $build/reports/cts_slack.txt
report_placed_design $build/reports/cts

save_stage 6_1_cts.odb
