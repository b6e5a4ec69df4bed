# LONG TREE BRANCHES: WHICH DRIVER MAY BE COPIED
# A copy of a branch's driver is fed from the driver's own input net, so it
# is made only of a buffer: one signal input A and the output X. Any other
# driver, a clock gate above all (GATE, SCE and CLK), would get a copy with
# inputs left open, and its branch takes a series buffer instead.
proc branch_driver_copyable {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  expr {$inputs eq "A" && [$master findMTerm X] ne "NULL"}
}
