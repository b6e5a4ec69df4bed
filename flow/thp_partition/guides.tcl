# NORTH-WEST KEEP-OUT
# The gain SRAM splits the west half of the band into two strips, and logic
# that the placer spreads over both joins them round the SRAM's east end: a
# multiplier with its registers south of the SRAM and its gates north of it
# had one net of 0.46 pF. Only the SRAM0 side of the north strip stays open,
# for SRAM0's capture registers and ties, and the west end, for the
# coefficient port. The datapath then fills the east half and the south
# strip, which meet without a wall.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[string match $gain_sram_pattern [plain_name $inst]]} {
    set keepout_bottom [expr {[$box yMax] + [um $keepout_halo]}]
    set keepout_right [$box xMax]
  } elseif {[$inst getOrient] eq "R0" && [$box xMin] == [$core xMin]} {
    set keepout_top [expr {[$box yMin] - [um [expr {$keepout_halo + $keepout_open_rows}]]}]
  }
}
set keepout_left [expr {[$core xMin] + [um $keepout_port_strip]}]
odb::dbBlockage_create $block $keepout_left $keepout_bottom $keepout_right $keepout_top
utl::info FLW 40 [format "north-west keep-out %.2f %.2f %.2f %.2f" \
  [ord::dbu_to_microns $keepout_left] [ord::dbu_to_microns $keepout_bottom] \
  [ord::dbu_to_microns $keepout_right] [ord::dbu_to_microns $keepout_top]]
