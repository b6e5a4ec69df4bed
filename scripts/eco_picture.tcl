# LEVEL AND INPUTS
# CHECK_DATABASE is an ECO's routed database, CHECK_PATCH_REPORT the
# metal-ECO stage's patch report beside it, CHECK_PICTURE the picture to
# write. CHECK_AREA (x0 y0 x1 y1 in um) replaces the nets' own extent.
set database $::env(CHECK_DATABASE)
set patch_report $::env(CHECK_PATCH_REPORT)
set picture $::env(CHECK_PICTURE)
foreach path [list $database $patch_report] {
  if {![file readable $path]} {
    puts "FAIL input: cannot read $path"
    exit 1
  }
}

# CHANGED NETS
# The spares' tie nets lose pins and are left out.
set input [open $patch_report]
set names {}
foreach line [split [read $input] "\n"] {
  if {[regexp {^  (changed|rerouted) (\S+)$} $line - kind name] && ![string match spare_*_low_* $name]} {
    lappend names $name
  }
}
close $input
if {[llength $names] == 0} {
  puts "FAIL patch report: no changed net in $patch_report"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set extent {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL net: $name of the patch report is not in the database"
    exit 1
  }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# PICTURE
# The changed nets highlighted over the cells, with the other nets hidden.
if {[info exists ::env(CHECK_AREA)] && $::env(CHECK_AREA) ne ""} {
  set area $::env(CHECK_AREA)
} else {
  set margin 20
  set area [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $extent {lindex $box 0}]] / double($units) - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $extent {lindex $box 1}]] / double($units) - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $extent {lindex $box 2}]] / double($units) + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $extent {lindex $box 3}]] / double($units) + $margin}]]
}
set options {}
foreach group {Nets/Power Nets/Ground Nets/Signal Nets/Reset Nets/Scan Nets/Clock} {
  lappend options -display_option [list $group false]
}
save_image -area $area -width 700 {*}$options $picture
puts "PASS picture: [llength $names] nets in $picture"
