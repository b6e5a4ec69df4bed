set damage $::env(DAMAGE_CASE)
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

# The flow marks spares dont_touch, which odb honours on edits too.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch false
  }
}

# Each case damages a copy of the routed database and prints the start of
# the line that the check must give.
switch $damage {
  clusters_removed {
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([0-9]+)_} [$inst getName] - cluster] && $cluster > 0} {
        odb::dbInst_destroy $inst
      }
    }
    puts "EXPECT FAIL distance: registers beyond 250.0 um of a cluster"
  }
  input_floating {
    set inst [$block findInst spare_0_nand2]
    if {$inst eq "NULL"} {
      error "no spare_0_nand2"
    }
    [$inst findITerm A] disconnect
    puts "EXPECT FAIL ties: spare inputs on no tie: 1, first spare_0_nand2/A"
  }
  cell_missing {
    odb::dbInst_destroy [$block findInst spare_0_mux2]
    puts "EXPECT FAIL mix: cells missing or of another master: 1, first spare_0 has 17 of 18 cells"
  }
  default {
    error "no case $damage"
  }
}
write_db $::env(DAMAGE_OUTPUT)
