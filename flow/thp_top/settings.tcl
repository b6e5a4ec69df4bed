# PLACED PARTITION
set partition_views $::env(FLOW_PARTITION_VIEWS)
set partition_master thp_partition
set macro_lefs [list $partition_views/thp_partition.lef]
set macro_libs [dict create \
  slow $partition_views/thp_partition_slow.lib \
  typ $partition_views/thp_partition_typ.lib \
  fast $partition_views/thp_partition_fast.lib]

# SCAN
# One list per chain: clock port, scan input port, scan output port. The
# partitions' sixteen chains pass through scan_in[15:0] and scan_out[15:0].
set scan_chains {
  {clk scan_in[16] scan_out[16]}
  {clk scan_in[17] scan_out[17]}
  {clk scan_in[18] scan_out[18]}
  {hclk scan_in[19] scan_out[19]}
}
set synchronizer_first_stages {*.stage1* *.stages?0?*}
set scan_strips columns
set scan_buffers_at_ports 1

# PLACEMENT AND ROUTING
# Signals stay on Metal2 to Metal5: TopMetal1 carries the grid and
# TopMetal2 belongs to the chip.
set place_density 0.60
set min_routing_layer Metal2
set max_routing_layer Metal5

# GLOBAL ROUTING
# The east column carries the line buses of all four partitions. Metal5
# has already lost its reserved tracks and the strap tracks from its grid.
set grt_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# CLOCK TREE
# The trunk is the level's own (clock_tree.tcl). These settings serve the
# leaf trees below its taps, each over at most 320 um of a column, as in the
# partition. With sg13g2_buf_16 every 250 um the branch points of such a
# small tree got no buffer, and each tap's first buffer drove 16 to 32
# others against the kit's fanout limit of 8.
set cts_tree_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_buffer_distance 75

# ECO
# The flow's extraction read the top's worst setup at +0.038 ns where
# sign-off read -0.020 ns, on the AHB read path to ahb_hrdata[19] through a
# chain of sg13g2_buf_1 fanout buffers, so the top repairs setup to 0.1 ns.
set eco_setup_margin 0.1

# SPARE CELLS
# The west and east columns beside the partitions, from the core's south
# edge to its north edge, and the north strip between them above the
# partitions, each cut into equal cells no longer than its pitch, a cluster
# at the centre of each. A cluster on a region's centre line reaches half
# its step along the region and half the region's width across it. With
# the strip across the whole core and the columns ending at the
# partitions' north edge, a 350 um pitch left the strip's five clusters
# 386 um apart (263 um at worst), and on two placements of release 1.1
# registers there lay up to 260.5 and 254.8 um from a cluster; the 171 um
# east column, at 12 clusters, reached 259 um at worst and its registers
# 249.3 um. The corners above the columns now belong to the columns: the
# west column (141 x 4,302 um) has 12 clusters (249.7 um at worst), the
# east (171 x 4,302 um) 13 (251.0 um) and the strip (1,618 x 140 um) 5
# (231.8 um). No grid of 30 clusters covers every point within 250 um; 31
# would put the top's spares at 3.07% of its logic cell area, over the 3%
# bar, so the registers' distance is measured on each build.
set spare_pitch 350.0
set spare_region_pitch {west_column 360.0 east_column 340.0 north_strip 350.0}
set spare_halo 0.0
set spare_capture_depth 0.0

proc spare_regions {} {
  global partition_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set hull {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$hull eq {}} {
      set hull $corners
    }
    lassign $hull x0 y0 x1 y1
    set hull [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  lassign $hull x0 y0 x1 y1
  return [list \
    west_column [$core xMin] [$core yMin] $x0 [$core yMax] \
    east_column $x1 [$core yMin] [$core xMax] [$core yMax] \
    north_strip $x0 $y1 $x1 [$core yMax]]
}
