Top closure on the designed clock tree
======================================

The top on the 53% outlines (1,950.24 x 4,324.32 um, partitions of
1,617.6 x 1,013.04 um), with the designed main clock of the plan (section
Clocks, gating and scan), the partitions' views without the ports' driving
cell, leaf trees within the fanout limit, scan port buffers at their ports
and the ECO repairing setup to 0.1 ns. 8 threads, from synthesis to GDS, on
the partition of record Partition on the 53% outline.

Clock tree
----------

The clock tree stage balanced 43 groups (22 register groups, 17 gated
groups behind 4 gates, the 4 partitions) with 414 delay cells, and trimmed
the partitions to the latest of them:

::

   [INFO FLW-0067] clock balance pass 1: target 2.864 ns, 306 delay cells
   [INFO FLW-0067] clock balance pass 3: target 2.919 ns, 31 delay cells
   [INFO FLW-0069] u_partition1 pin buffer sg13g2_buf_8, 0.014 ns from the latest partition
   slow latency 2.738 to 3.214 ns, skew 0.476 ns
   fast latency 1.153 to 1.354 ns, skew 0.201 ns

Before the trim the four partitions' middles differed by 0.094 ns and the
estimate was 0.548 ns. The first run on this tree entered global routing at
-0.191 ns on the AHB read paths; with the trim the run below entered at
-0.010 ns.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - stage
     - setup (ns)
     - hold (ns)
     - cell area (um2)
     - note
   * - clock tree
     - +0.076
     - 
     - 
     - 1,054 leaf-tree buffers from the tree builder
   * - global route
     - -0.010
     - +0.037
     - 411,105
     - no overflow after 430 extra iterations (23 min)
   * - detailed route
     - 
     - 
     - 411,709
     - 0 router violations, 0 antenna violations
   * - ECO round 1, 2, 3
     - +0.037, +0.121, +0.116
     - -0.009, +0.041, +0.041
     - 412,703
     - 83, 12 and 9 cells changed
   * - sign-off
     - -0.016
     - +0.019
     - 
     - SIGNOFF OPEN, slack alone open, 31 checks pass

Sign-off
--------

::

   PASS  drc          ...
   PASS  lvs          10 of 10 items passed, 522 s
   PASS  clocks       16 of 16 items passed, 151 s
   PASS  electrical   19 of 19 items passed, 116 s
   FAIL  slack        38 of 39 items passed, 116 s
   SIGNOFF FAIL thp_top (not signed off): 30 passed; failed: slack; not applicable: frozen, faults, record

Port skew 0.299 ns (at most 0.5), clock-pin slew 115.6 ps at the typical
corner (at most 150), IR drop 0.403% (4.84 mV, at most 1%), 160.7 mW, mutants
28 of 30 and 20 of 20 in control. The row ``thp_top:slack`` went into the
pending list while the run was under way, so the verdict read FAIL. A second
whole run on the same databases, with the list as committed, gave:

::

   SIGNOFF OPEN thp_top (not signed off): 31 passed; open: slack; not applicable: frozen, faults

Port skew and clock-pin slew, which failed the first pass (0.611 ns and
225 ps), pass. The one miss is the AHB read path:

::

   fail output_setup/func/slow_1p08V_125C: -0.016495 ns (at least 0),
        u_ahb_registers.read_select[21]$_DFF_PN0_/Q to ahb_hrdata[31]

The ECO repaired setup to 0.1 ns on its own extraction and read this path at
+0.116 ns, 0.13 ns better than sign-off. In the trial before this run the
gap on the same kind of path was 0.058 ns. The cause of the gap is not yet
found; one candidate is the port budget's reference, the mean clock arrival
of the port registers, which the flow computes with the slow and fast
corners loaded in one session and sign-off with one corner.

Flat clock and timing
---------------------

``make clock-tree`` and ``make flat-timing`` on sign-off's netlists and
parasitics of both levels:

::

   FIGURE clk_insertion_ns 3.260
   FIGURE clk_skew_ns 0.565
   FIGURE clk_thp_top 2249 sinks, 2.776 to 3.145 ns
   FIGURE clk_u_partition3 2337 sinks, 2.695 to 3.127 ns
   FIGURE clk_u_partition1 2337 sinks, 2.832 to 3.260 ns
   FAIL func_typ clk tree-pin slew: 225 ps at u_partition3/clkbuf_leaf_4_clk/A, 14 of 11632 pins over
   FAIL func_slow setup slack: -0.016 ns (target: >= 0 ns)

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - flat figure
     - slow
     - typical
     - fast
   * - main-clock insertion (ns)
     - 3.260
     - 2.084
     - 1.438
   * - main-clock skew (ns, limit 0.6)
     - 0.565
     - 0.362
     - 0.244
   * - clock-pin slew (ps)
     - 
     - 128 (limit 150)
     - 
   * - setup (ns)
     - -0.016
     - 
     - +2.941
   * - hold (ns)
     - +0.170
     - 
     - +0.019

The first pass measured 1.994, 1.415 and 0.923 ns of skew. The tree-pin
slew that fails is the clock script's own bar for every pin of the tree, at
the partitions' leaf buffer inputs; the clock pins meet sign-off's bar.

Rule reports
------------

::

   FAIL trunk below Metal4: 922 pieces beyond pin access, 6808.03 um of wire
   PASS reserved tracks: 0 of 17003 Metal5 shapes on reserved tracks
   PASS padding: 0 pairs of neighbours closer than 1 site
   PASS TopMetal2 wide spacing: 0 pairs closer than 5.00 um

The trunk wire below Metal4 grew from 2.8 mm (first pass) to 6.8 mm: the
delay chains of the designed tree are trunk nets between neighbouring cells,
and the router joins them on Metal2 and Metal3 (design review case i). The
fix tried on the partition (record Trunk routing) is not yet in the flow.

Seen and left alone
-------------------

* Global routing needed 430 extra iterations (23 min) to clear its overflow,
  against 45 in the first pass, and wire length rose from 2.59 to 3.14 m
  (global route estimate). The cause was not looked into in this run.
* The scan ports on the south edge lie under the partition column, where no
  rows exist, so their buffers stand in the nearest rows and the port nets
  still carry up to 1.2 ns of slew (within the library's 2.5 ns, above the
  flow's 0.75 ns repair target).
* Antenna repair put four diodes on the output of one gate's clock buffer
  (``gated_clock_3``), which then reads a fanout of 9 in the flow's report;
  sign-off's fanout check passed.

.. image:: images/top_closure_clock_nets.png
   :width: 240

Clock nets of the top.
