# LEVEL AND INPUTS
# CHECK_LEVEL names the level, CHECK_DATABASE the database (the level's
# final one by default) and CHECK_PICTURE the picture to write.
set project [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {thp_partition thp_top}} {
  puts "FAIL level: '$level' (target: CHECK_LEVEL set to thp_partition or thp_top)"
  exit 1
}
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE)
  : "$project/build/$level/6_final.odb"}]
set picture [expr {[info exists ::env(CHECK_PICTURE)] ? $::env(CHECK_PICTURE)
  : "$project/build/$level/reports/clock_nets.png"}]
if {![file readable $database]} {
  puts "FAIL database: cannot read $database"
  exit 1
}

# PICTURE
# Clock nets alone, over the macros and rows.
read_db $database
set options {}
foreach name {Nets/Power Nets/Ground Nets/Signal Nets/Reset Nets/Scan} {
  lappend options -display_option [list $name false]
}
save_image -width 500 {*}$options $picture
puts "PASS picture: $picture"
