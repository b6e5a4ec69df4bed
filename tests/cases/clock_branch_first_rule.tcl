# Bad input for the clock-branch driver test: the first release 1.1 rule,
# which copied any driver and connected only its pin A.
proc branch_driver_clock_input {driver} {
  set iterm [$driver findITerm A]
  return [expr {$iterm eq "NULL" ? "NULL" : $iterm}]
}

proc connect_copy_inputs {driver copy} {
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
}

proc driver_output {inst} {
  return [$inst findITerm X]
}
