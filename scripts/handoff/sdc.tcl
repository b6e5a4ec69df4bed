set project [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting HANDOFF_MODE ""]
if {$mode ni {func shift}} {
  utl::error FLW 83 "HANDOFF_MODE is '$mode', not func or shift"
}
set top_build [file normalize [setting HANDOFF_TOP $project/build/thp_top]]
set partition_views [file normalize [setting HANDOFF_PARTITION $project/build/thp_partition]]/views
set handoff [file normalize [setting HANDOFF_DIR $project/build/handoff]]
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME ""] platforms ihp-sg13g2]]
set output $handoff/sdc/thp_top_$mode.sdc

# LAYOUT AT EVERY CORNER
# With all three corners loaded, the port budgets take one reference
# register that lies near the mean clock arrival at every corner.
define_corners slow typ fast
foreach {corner stdcell} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib
  read_liberty -corner $corner $partition_views/thp_partition_$corner.lib
}
read_db $top_build/6_final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $top_build/6_final_$corner.spef
}

# CONSTRAINTS OF THE MODE
# The project's SDC picks the mode from SIGNOFF_MODE, as sign-off sets it.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
utl::teeStringBegin
set failed [catch {read_sdc $project/constraints/thp_top.sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
  utl::error FLW 84 "thp_top.sdc could not be read in $mode: $message"
}
set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
if {[llength $warnings] > 0} {
  utl::error FLW 85 "thp_top.sdc gave [llength $warnings] warnings in $mode, first: [lindex $warnings 0]"
}

# Every port delay is now a number against a named reference pin, and
# every exception a list of named objects.
file mkdir [file dirname $output]
write_sdc -no_timestamp $output
puts "$mode constraints written to $output"
