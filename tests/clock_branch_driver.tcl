# Which drivers of a long tree branch the clock-tree stage copies: a buffer
# only. Each kit master below is judged by the stage's own rule, and the
# clock gates and the inverter must be refused. CHECK_RULE names another
# file with the rule, for the bad-input case.
set rule [file join [file dirname [info script]] .. flow common clock_branches.tcl]
if {[info exists ::env(CHECK_RULE)]} {
  set rule $::env(CHECK_RULE)
}
source $rule
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set db [ord::get_db]
set misses 0
foreach {name expected} {
  sg13g2_buf_8 1 sg13g2_buf_16 1 sg13g2_buf_4 1
  sg13g2_slgcp_1 0 sg13g2_lgcp_1 0 sg13g2_inv_8 0 sg13g2_and2_2 0
} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "miss   $name: no such master in the kit's LEF"
    incr misses
    continue
  }
  set result [branch_driver_copyable $master]
  set verdict [expr {$result == $expected ? "pass" : "miss"}]
  if {$verdict eq "miss"} {
    incr misses
  }
  puts [format "%-6s %-16s %s" $verdict $name [expr {$result ? "copied" : "series buffer"}]]
}
if {$misses > 0} {
  puts "FAIL: $misses masters judged wrongly"
  exit 1
}
puts "PASS: buffers copied, clock gates and other cells refused"
