source [file join [file dirname [info script]] .. .. flow common spares.tcl]
set damage $::env(DAMAGE_CASE)
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

# The flow marks spares dont_touch, which odb honours on edits too.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch false
  }
}

proc cut_clock {inst} {
  set pin [$inst findITerm CLK]
  [$pin getNet] setDoNotTouch false
  $pin disconnect
}

# Each case damages a copy of a routed database and prints the start of
# the line that the check must give.
switch $damage {
  hclk_flops_on_clk {
    set clk [[$block findBTerm clk] getNet]
    $clk setDoNotTouch false
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match spare_*_flop_* [$inst getName]] || [clock_root_port [$inst findITerm CLK]] ne "hclk"} {
        continue
      }
      cut_clock $inst
      [$inst findITerm CLK] connect $clk
      incr moved
    }
    if {$moved == 0} {
      error "no spare flop on hclk"
    }
    puts "EXPECT FAIL distance on hclk: no cluster holds a spare flop on hclk"
  }
  spare_clock_cut {
    set inst [$block findInst spare_0_flop_0]
    if {$inst eq "NULL"} {
      error "no spare_0_flop_0"
    }
    cut_clock $inst
    puts "EXPECT FAIL clock: registers or spare flops whose clock reaches no port: 1, first spare_0_flop_0"
  }
  register_clock_cut {
    set names {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master isSequential] && ![string match spare_* [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    set name [lindex [lsort $names] 0]
    cut_clock [$block findInst $name]
    puts "EXPECT FAIL clock: registers or spare flops whose clock reaches no port: 1, first $name"
  }
  default {
    error "no case $damage"
  }
}
write_db $::env(DAMAGE_OUTPUT)
