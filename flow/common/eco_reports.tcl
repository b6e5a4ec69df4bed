# SCAN CHAINS AFTER A PATCH
# The chains are traced from each scan input port through buffers, delay
# cells and lockup latches to the next scan data pin, and written in the
# scan stage's report format. Each chain must keep its base length unless the
# patch states a new one with 'chain PORT LENGTH'.
proc scan_step {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend next [list flop $inst]
    } elseif {$pin in {A D} && [regexp {_(buf|dlygate|dlyb|dllrq)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list cell [$output getNet]]
        }
      }
    }
  }
  return $next
}

proc trace_scan_chain {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 144 "scan port $port is not in the database"
  }
  set flops {}
  set frontier [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set found {}
    set nets {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach step [scan_step $net] {
        lassign $step kind object
        if {$kind eq "flop"} {
          lappend found $object
        } else {
          lappend nets $object
        }
      }
    }
    if {[llength $found] > 1} {
      utl::error FLW 145 "scan chain from $port forks at [[lindex $flops end] getName] into [llength $found] flops"
    }
    if {[llength $found] == 1} {
      set flop [lindex $found 0]
      lappend flops $flop
      set frontier [list [[$flop findITerm Q] getNet]]
      if {[lindex $frontier 0] eq "NULL"} {
        utl::error FLW 146 "scan flop [$flop getName] drives nothing"
      }
    } else {
      set frontier $nets
    }
  }
  return $flops
}

proc write_scan_report {base_report report_path expected} {
  set input [open $base_report]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  set output [open $report_path w]
  foreach line $lines {
    if {![regexp {^(\S+)\s+(\S+)\s+(\d+) flops} $line - port clock base_length]} {
      utl::error FLW 147 "unreadable line in [file tail $base_report]: $line"
    }
    set flops [trace_scan_chain $port]
    set length [expr {[dict exists $expected $port] ? [dict get $expected $port] : $base_length}]
    if {[llength $flops] != $length} {
      utl::error FLW 148 "scan chain $port holds [llength $flops] flops, [expr {[dict exists $expected $port] ? {the patch states} : {the base has}}] $length"
    }
    puts $output [format "%-12s %-6s %5d flops  first %s  last %s" $port $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    utl::info FLW 149 "scan chain $port: [llength $flops] flops (base $base_length)"
  }
  close $output
}

# COUPLING OF THE ROUTED NETS
# Total and coupling capacitance of each changed net at one corner, read
# from the extracted SPEF, with its largest neighbour.
proc spef_net_caps {spef names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set input [open $spef]
  set map [dict create]
  set caps [dict create]
  set net ""
  set in_caps 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*([0-9]+)\s+(\S+)$} $line - index name]} {
      dict set map "*$index" [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $line - token total]} {
      set name [expr {[dict exists $map $token] ? [dict get $map $token] : [string map {\\ {}} $token]}]
      set net [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$net ne ""} {
        dict set caps $net [dict create total $total coupling 0.0 neighbours {}]
      }
      set in_caps 0
    } elseif {$net ne "" && [string match {\*CAP*} $line]} {
      set in_caps 1
    } elseif {$net ne "" && [regexp {^\*(RES|END)} $line]} {
      set in_caps 0
      if {$line eq "*END"} {
        set net ""
      }
    } elseif {$net ne "" && $in_caps && [regexp {^\d+\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)$} $line - first second value]} {
      dict with caps $net {
        set coupling [expr {$coupling + $value}]
        set owners {}
        foreach node [list $first $second] {
          set owner [lindex [split $node :] 0]
          lappend owners [expr {[dict exists $map $owner] ? [dict get $map $owner] : $owner}]
        }
        set other [expr {[lindex $owners 1] eq $net ? [lindex $owners 0] : [lindex $owners 1]}]
        set previous [expr {[dict exists $neighbours $other] ? [dict get $neighbours $other] : 0.0}]
        dict set neighbours $other [expr {$previous + $value}]
      }
    }
  }
  close $input
  return $caps
}

proc write_coupling_report {spef names report_path} {
  set caps [spef_net_caps $spef $names]
  set output [open $report_path w]
  puts $output [format "%-40s %10s %10s  %s" net total_pf coupling_pf "largest neighbour (pF)"]
  foreach name [lsort $names] {
    set name [string map {\\ {}} $name]
    if {![dict exists $caps $name]} {
      puts $output [format "%-40s %10s" $name "no parasitics, a net without loads"]
      continue
    }
    set entry [dict get $caps $name]
    set largest "-"
    set neighbours [dict get $entry neighbours]
    if {[dict size $neighbours] > 0} {
      set sorted [lsort -real -decreasing -stride 2 -index 1 $neighbours]
      set largest [format "%s %.5f" [lindex $sorted 0] [lindex $sorted 1]]
    }
    puts $output [format "%-40s %10.5f %10.5f  %s" $name [dict get $entry total] [dict get $entry coupling] $largest]
  }
  close $output
}
