source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/wires.tcl
source $flow_dir/common/eco_reports.tcl

# BASE DATABASE
# The released routed database, as its own stages left it: fill, diodes
# and every wire stay, and only the nets that the patch changes are routed
# again.
read_corner_libraries
read_db $::env(ECO_BASE)
apply_lowered_antenna_models
set ::clock_tree_built 1
apply_wire_rc {slow fast}
apply_clock_layers
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
file mkdir $build/reports

proc net_pin_names {net} {
  lsort [concat \
    [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pin_names $net]
}

# TRUNK WIRES
# The router moves neighbouring wires, the clock trunks among them, even
# when they are FIXED. Each trunk wire is kept here and compared after the
# route.
set trunk_wires [dict create]
foreach net [trunk_nets] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 100 "trunk net [$net getName] has no wire in the base database"
  }
  dict set trunk_wires [$net getName] [list [wire_pins $net] [wire_steps $net]]
}

# PATCH NAMES
# Names may be written as in the netlist or as in the database, where
# brackets of flattened names are escaped.
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc patch_inst {where name} {
  set inst [find_named Inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "$where: no instance $name"
  }
  return $inst
}

proc patch_pin {where reference} {
  set slash [string last / $reference]
  if {$slash < 1} {
    utl::error FLW 102 "$where: $reference is not INSTANCE/PIN"
  }
  set inst [patch_inst $where [string range $reference 0 [expr {$slash - 1}]]]
  set pin [string range $reference [expr {$slash + 1}] end]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 103 "$where: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    utl::error FLW 104 "$where: $reference is a supply pin"
  }
  return $iterm
}

proc patch_net {where name} {
  set net [find_named Net $name]
  if {$net eq "NULL"} {
    utl::error FLW 105 "$where: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 106 "$where: $name is a supply net"
  }
  return $net
}

# PATCH
# One edit a line, '#' to the end of a line is a comment. The global route
# follows the edits, so that it knows every net that they change. Spares
# are dont_touch until an edit connects them. A rerouted net keeps its pins
# and only loses its wire.
set patch_path $::env(ECO_PATCH)
set input [open $patch_path]
set patch_lines [split [read $input] "\n"]
close $input

global_route -start_incremental
set arity {net 2 connect 3 disconnect 2 resize 3 reroute 2 chain 3}
set expected_chains [dict create]
set edited [dict create]
set resized [dict create]
set rerouted [dict create]
set edits 0
set line_number 0
foreach line $patch_lines {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set where "[file tail $patch_path] line $line_number"
  set verb [lindex $words 0]
  if {![dict exists $arity $verb]} {
    utl::error FLW 107 "$where: unknown edit '$verb'"
  }
  if {[llength $words] != [dict get $arity $verb]} {
    utl::error FLW 108 "$where: '$verb' takes [expr {[dict get $arity $verb] - 1}] names"
  }
  switch $verb {
    net {
      set name [lindex $words 1]
      if {[find_named Net $name] ne "NULL" || [find_named Inst $name] ne "NULL"} {
        utl::error FLW 109 "$where: the name $name is taken"
      }
      odb::dbNet_create $block $name
    }
    connect {
      set iterm [patch_pin $where [lindex $words 1]]
      set net [patch_net $where [lindex $words 2]]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      dict set edited [[$iterm getInst] getName] $where
    }
    disconnect {
      set iterm [patch_pin $where [lindex $words 1]]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      dict set edited [[$iterm getInst] getName] $where
    }
    resize {
      set inst [patch_inst $where [lindex $words 1]]
      set master [[ord::get_db] findMaster [lindex $words 2]]
      if {$master eq "NULL"} {
        utl::error FLW 110 "$where: no cell [lindex $words 2]"
      }
      utl::warn FLW 111 "$where: resizing [$inst getName] to [$master getName] changes the base layers, so this is not a metal-only change"
      if {![$inst swapMaster $master]} {
        utl::error FLW 112 "$where: [$master getName] does not have the pins of [[$inst getMaster] getName]"
      }
      dict set edited [$inst getName] $where
      dict set resized [$inst getName] $where
    }
    reroute {
      # The global router routes a net again only where its pins moved, so
      # one load comes off here and goes back after the first route.
      set net [patch_net $where [lindex $words 1]]
      if {[dict exists $trunk_wires [$net getName]]} {
        utl::error FLW 143 "$where: [$net getName] is a trunk net, whose wire stays"
      }
      if {[dict exists $rerouted [$net getName]]} {
        utl::error FLW 138 "$where: net [$net getName] is rerouted twice"
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} {
        utl::error FLW 139 "$where: net [$net getName] has no cell input, which its reroute needs"
      }
      set load [lindex $loads 0]
      set held_cell [[$load getInst] isDoNotTouch]
      [$load getInst] setDoNotTouch 0
      $load disconnect
      dict set rerouted [$net getName] [list $where $net $load $held_cell]
    }
    chain {
      # A patch that stitches spare flops into a scan chain states its new
      # length, which the trace after routing must meet.
      lassign [lrange $words 1 2] port length
      if {![string is integer -strict $length] || $length < 1} {
        utl::error FLW 150 "$where: '$length' is not a chain length"
      }
      dict set expected_chains $port $length
    }
  }
  incr edits
}
global_connect
utl::info FLW 113 "$edits edits read from [file tail $patch_path]"

# PATCH CHECKS
# No input of an edited cell is left without a net: a spare taken off its
# tie cell must be given a signal in the same patch.
dict for {name where} $edited {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 114 "$where: input [[$iterm getMTerm] getName] of $name is left without a net"
    }
  }
}

# A rerouted net keeps its pins: no other edit may change them.
dict for {name taken} $rerouted {
  lassign $taken where net load
  set load_name [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]
  if {[$load getNet] ne "NULL" || [lsort [concat [net_pin_names $net] [list $load_name]]] ne [dict get $base_pins $name]} {
    utl::error FLW 140 "$where: the patch also changes the pins of rerouted net $name"
  }
}

# Cells keep their masters, places and orientations, except those resized.
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  utl::error FLW 115 "the patch changed the number of cells"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $base_cells $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    utl::error FLW 116 "$name moved"
  }
  if {[[$inst getMaster] getName] ne $master && ![dict exists $resized $name]} {
    utl::error FLW 117 "$name changed from $master to [[$inst getMaster] getName]"
  }
}

# A larger cell from a resize would overlap its neighbours, fill included,
# which the stage does not move.
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 126 "placement after the patch is not legal ($message), resized on: [join [dict values $resized] {, }]"
}

# CHANGED NETS
# A net whose pins changed, and every net of a resized cell, whose pin
# shapes changed, loses its wire. Each of them must keep exactly one driver
# while it has loads, and no trunk net may be among them.
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pin_names $net]} {
    dict set changed $name $net
  }
}
dict for {name where} $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name taken} $rerouted {
  dict set changed $name [lindex $taken 1]
}

set routed_nets 0
dict for {name net} $changed {
  if {[dict exists $trunk_wires $name]} {
    utl::error FLW 118 "the patch changes the pins of trunk net $name"
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads > 0 && $drivers != 1} {
    utl::error FLW 119 "net $name has $loads loads and $drivers drivers after the patch"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$drivers + $loads > 1 || [dict exists $rerouted $name]} {
    incr routed_nets
  }
}
global_route -end_incremental
utl::info FLW 120 "[dict size $changed] nets changed, $routed_nets of them to route"

# REROUTED NETS
if {[dict size $rerouted] > 0} {
  global_route -start_incremental
  dict for {name taken} $rerouted {
    lassign $taken where net load held_cell
    $load connect $net
    if {![dict exists $edited [[$load getInst] getName]]} {
      [$load getInst] setDoNotTouch $held_cell
    }
  }
  global_route -end_incremental
  utl::info FLW 141 "[dict size $rerouted] nets routed again with their pins unchanged"
}

# JUMPERS
# The router puts jumpers on a net's guides only while no net has a detailed
# route, so every net that keeps its wire is held special meanwhile, which
# the repair leaves alone. A diode would be a new cell, so none is inserted.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
foreach net $held {
  $net clearSpecial
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  utl::error FLW 142 "the jumper repair changed the number of cells"
}
set jumper_nets 0
dict for {name net} $changed {
  if {[$net hasJumpers]} {
    incr jumper_nets
  }
}

# WIRE SHAPES
# A wire as boxes by layer: paths with their width, and each via's metal
# landings.
proc wire_pieces {net} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$code == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last eq ""} {
        set last $point
      }
      set half [expr {[$layer getWidth] / 2}]
      lassign $last x0 y0
      lassign $point x1 y1
      lappend pieces [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      set last $point
    } elseif {($code == $::odb::dbWireDecoder_TECH_VIA || $code == $::odb::dbWireDecoder_VIA) && $last ne ""} {
      set via [expr {$code == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $last x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
          lappend pieces [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  return $pieces
}

proc touches {pieces layer rect} {
  foreach piece $pieces {
    lassign $piece piece_layer x0 y0 x1 y1
    if {$piece_layer eq $layer && $x0 <= [$rect xMax] && $x1 >= [$rect xMin] &&
        $y0 <= [$rect yMax] && $y1 >= [$rect yMin]} {
      return 1
    }
  }
  return 0
}

# DETAILED ROUTE
cover_reserved_tracks
route_detail metal_eco_drc

# A trunk wire that the router changed is written back from its copy, and
# the router's checker then looks at the area around the copies. Routing
# again instead ripped a written-back trunk wire up and routed it anew.
proc changed_trunks {} {
  global block trunk_wires
  set names {}
  dict for {name saved} $trunk_wires {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wire_steps $net] ne [lindex $saved 1]} {
      lappend names $name
    }
  }
  return $names
}

set restored [changed_trunks]
set trunk_markers 0
if {[llength $restored] > 0} {
  utl::warn FLW 121 "the router changed [llength $restored] trunk wires: [lrange $restored 0 9]"
  set boxes {}
  foreach name $restored {
    set net [$block findNet $name]
    if {[wire_pins $net] ne [lindex [dict get $trunk_wires $name] 0]} {
      utl::error FLW 122 "trunk net $name no longer has its pins"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    write_wire_steps $net [lindex [dict get $trunk_wires $name] 1]
    lappend boxes {*}[lmap piece [wire_pieces $net] {lrange $piece 1 end}]
  }
  set margin [um 5]
  set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]
  drt::check_drc -box $area -output_file $build/reports/metal_eco_trunk_drc.rpt -marker_name metal_eco_trunks
  set trunk_markers [[$block findMarkerCategory metal_eco_trunks] getMarkerCount]
  if {$trunk_markers > 0} {
    write_db $build/6_final.failed.odb
    utl::error FLW 123 "$trunk_markers rule violations around the trunk wires put back, in metal_eco_trunk_drc.rpt"
  }
  utl::info FLW 127 "[llength $restored] trunk wires put back without a rule violation"
}
uncover_reserved_tracks

# CONNECTIONS
# Each pin of a changed net must touch its wire: a path on the pin's layer
# that overlaps a pin shape, or a via with a landing on that layer inside
# one.
set open_pins {}
dict for {name net} $changed {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open_pins "$name (no wire)"
    continue
  }
  set pieces [wire_pieces $net]
  foreach iterm [$net getITerms] {
    set reached 0
    foreach {layer rect} [concat {*}[$iterm getGeometries]] {
      if {[touches $pieces [$layer getName] $rect]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend open_pins "$name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    set reached 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[touches $pieces [[$box getTechLayer] getName] $box]} {
          set reached 1
        }
      }
    }
    if {!$reached} {
      lappend open_pins "$name [$bterm getName]"
    }
  }
}

# ANTENNAS
# A diode would need a new cell, so an antenna violation stops the stage.
set antenna_violations [check_antennas -report_file $build/reports/metal_eco_antennas.txt]

# PATCH REPORT
set report [open $build/reports/metal_eco_patch.txt w]
puts $report "patch [file normalize $patch_path]"
puts $report "base [file normalize $::env(ECO_BASE)]"
puts $report "edits $edits"
puts $report "resized_cells [dict size $resized]"
puts $report "nets_changed [dict size $changed]"
puts $report "nets_routed $routed_nets"
puts $report "nets_rerouted [dict size $rerouted]"
puts $report "nets_with_jumpers $jumper_nets"
puts $report "trunk_nets [dict size $trunk_wires]"
puts $report "trunk_wires_put_back [llength $restored]"
puts $report "trunk_markers $trunk_markers"
puts $report "open_pins [llength $open_pins]"
puts $report "antenna_violations $antenna_violations"
foreach name [lsort [dict keys $changed]] {
  puts $report "  [expr {[dict exists $rerouted $name] ? "rerouted" : "changed"}] $name"
}
foreach pin $open_pins {
  puts $report "  open $pin"
}
close $report

if {[llength $open_pins] > 0 || $antenna_violations > 0} {
  write_db $build/6_final.failed.odb
  utl::error FLW 124 "[llength $open_pins] pins without their wire, $antenna_violations antenna violations"
}

# ROUTING CHECKS
set placement_legal [expr {![catch {check_placement -verbose} placement_message]}]
check_supplies {VDD VSS}
set routed_stage 6_final
set routed_name metal_eco
write_db $build/$routed_stage.unchecked.odb
source $flow_dir/common/route_checks.tcl

# SCAN CHAINS
set base_scan_report [file join [file dirname $::env(ECO_BASE)] reports scan_chains.txt]
if {![file isfile $base_scan_report]} {
  utl::error FLW 151 "the base has no scan report $base_scan_report"
}
write_scan_report $base_scan_report $build/reports/scan_chains.txt $expected_chains

# NETLIST AND LAYOUT
write_def $build/6_final.def
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells $build/6_final.v

# PARASITICS
extract_corner_parasitics $build/6_final.odb $build/6_final
write_coupling_report $build/6_final_slow.spef [lsort [dict keys $changed]] $build/reports/metal_eco_coupling.txt

# TIMING
# Nothing here may move, add or resize a cell, so the figures are reported
# and sign-off judges them.
report_corner_slacks $build/reports/metal_eco_slack.txt
sta::redirect_file_begin $build/reports/metal_eco_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# The worst setup and hold paths through each routed net.
set report [open $build/reports/metal_eco_changed_paths.txt w]
dict for {name net} $changed {
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  foreach corner {slow fast} {
    utl::redirectStringBegin
    report_checks -through $sta_net -path_delay max -corner $corner -digits 3 -format end
    report_checks -through $sta_net -path_delay min -corner $corner -digits 3 -format end
    puts $report "net $name, $corner corner\n[utl::redirectStringEnd]"
  }
}
close $report

set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set report [open $build/reports/metal_eco_patch.txt a]
foreach corner {slow fast} {
  puts $report [format "setup_%s_wns_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "hold_%s_wns_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
puts $report "max_slew_violations [lindex $electrical 0]"
puts $report "max_capacitance_violations [lindex $electrical 1]"
close $report
utl::info FLW 125 [format "setup %.3f ns at slow, hold %.3f ns at fast, %d slew and %d capacitance violations" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] {*}$electrical]
