# LONG TREE BRANCHES: THE DRIVER'S COPY
# A copy takes every input of its original on the same net, so that the copy
# of a clock gate gates with the original's enables. It is fed from the
# driver's clock input: the only input of a buffer, or the input on a clock
# net. A driver with no such input or with more than one output is not
# copied, and its branch takes a series buffer.
proc branch_driver_clock_input {driver} {
  set inputs {}
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$outputs != 1} {
    return NULL
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc connect_copy_inputs {driver copy} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
