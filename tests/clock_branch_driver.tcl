# The clock-tree stage's copy of a long branch's driver, on a small block of
# kit cells: a buffer and a clock gate each driving a branch, and a
# two-output cell that must not be copied. CHECK_RULE names another file
# with the rule, for the bad-input case.
set rule [file join [file dirname [info script]] .. flow common clock_branches.tcl]
if {[info exists ::env(CHECK_RULE)]} {
  set rule $::env(CHECK_RULE)
}
source $rule
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# BLOCK
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip branches]
proc make_net {name type} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  return $net
}
proc make_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
set root [make_net root CLOCK]
set enable [make_net enable SIGNAL]
set scan_enable [make_net scan_enable SIGNAL]
set buffered [make_net buffered CLOCK]
set gated [make_net gated CLOCK]
set data [make_net data SIGNAL]
set buffer [make_cell driver_buffer sg13g2_buf_8 [list A $root X $buffered]]
set gate [make_cell driver_gate sg13g2_slgcp_1 [list GATE $enable SCE $scan_enable CLK $root GCLK $gated]]
set flop [make_cell driver_flop sg13g2_dfrbp_1 [list D $data RESET_B $data CLK $root]]

# CASES
set misses 0
proc judge {name result expected} {
  set verdict [expr {$result eq $expected ? "pass" : "miss"}]
  if {$verdict eq "miss"} {
    incr ::misses
  }
  puts [format "%-6s %-34s %s (expected %s)" $verdict $name $result $expected]
}
foreach {driver expected_input} [list $buffer A $gate CLK $flop none] {
  set clock_input [branch_driver_clock_input $driver]
  set found [expr {$clock_input eq "NULL" ? "none" : [[$clock_input getMTerm] getName]}]
  judge "[$driver getName] clock input" $found $expected_input
  if {$clock_input eq "NULL"} {
    continue
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy]
  connect_copy_inputs $driver $copy
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      set copy_net [[$copy findITerm $pin] getNet]
      judge "[$copy getName]/$pin" [expr {$copy_net eq "NULL" ? "open" : [$copy_net getName]}] \
        [[$iterm getNet] getName]
    }
  }
  judge "[$copy getName] output" [[[driver_output $copy] getMTerm] getName] \
    [[[driver_output $driver] getMTerm] getName]
}
if {$misses > 0} {
  puts "FAIL: $misses items wrong"
  exit 1
}
puts "PASS: each copy takes its original's inputs, a two-output flop is refused"
