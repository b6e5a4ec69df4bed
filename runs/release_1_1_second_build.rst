Release 1.1, second release build
=================================

The first release build of release 1.1 (record Release 1.1) passed the
sign-off command at both levels but failed the clock script, at the inputs
of each partition's long-branch copies and at the top's ``hclk`` root
buffer input, and left design review cases ar (no ``hclk`` spare flop near
most ``hclk`` registers) and at (a clock gate's copy) open. This build
carries their fixes into both levels, on the frozen RTL, at 8 threads:

* a4310cc: the partition's long-branch copies follow the way round the
  SRAMs from the ancestor nearest their loads, a clock gate's copy takes
  its enables, and the stage stops on a second global route if a tree
  input stays over 0.25 ns at the slow corner (record Clock-tree slew at
  the long-branch copies);
* 0b6cd00: a spare cluster within 250 um of an ``hclk`` register gives its
  second flop to ``hclk``, and the distance check measures each clock's
  registers against the clusters with a flop on that clock;
* b72b752: the top's clock-tree stage puts a repeater on the ``hclk`` port
  net where its loads lie beyond one trunk step, and moves a leaf buffer
  that stands over 200 um from its registers halfway there.

Build
-----

``make signoff`` started in a fresh clone at 0b6cd00 with ``build/``
empty. The partition ran to its views. The partition's clock-tree database
equals the one of a development build at 6 threads and of a scratch stage
on release 1.1's placed partition, and its placed database equals release
1.1's (the spare change gives no partition flop another clock).

The top was stopped at the start of detailed routing. A scratch OpenSTA
session that routes the clock-tree database globally and reads the slew at
every clock input pin at the typical corner (the measure of the clock-slew
record) showed the fabric clock far over the bar after the new ``hclk``
spare flops. The tree builder, given ``hclk`` sinks in both columns
as well as the north strip, left leaf buffers up to 800 um from their
registers:

::

   OVER 315 ps spare_23_flop_1/CLK at 1852800 3814020 net clknet_5_21_0_hclk_regs (3 pins) driver clkbuf_5_21_0_hclk_regs sg13g2_buf_8 1078080 4199580
   OVER 269 ps u_ahb_registers.u_overrun_counter.value\[21\]$_DFFE_PN0P_/CLK at 396000 4256280 net clknet_5_24_0_hclk_regs (3 pins) driver clkbuf_5_24_0_hclk_regs sg13g2_buf_8 1204320 4233600
   OVER 236 ps u_ahb_registers.read_select\[13\]$_DFF_PN0_/CLK at 474240 4286520 net clknet_5_30_0_hclk_regs (5 pins) driver clkbuf_5_30_0_hclk_regs sg13g2_buf_8 1240320 4188240

The listing, cut at its first 20 lines, held 20 pins between 175 and
315 ps. b72b752 moves such buffers halfway along the way round the
partitions; on the same placement 29 buffers moved and the worst ``hclk``
pin read 164 ps on the same measure. A variant that also counted clock gates
as a leaf buffer's registers moved the same 29 but left a split net at
215 ps, and was not taken. b72b752 was pulled into the checkout and the top
ran again from its clock-tree stage; every stage of the partition and the
top's stages up to placement stayed up to date by content.

The ``hclk`` port repeater did not fire on this placement: the port net's
loads lie within one trunk step of the pin, and the root's input read
86 ps on global-route parasitics. On release 1.1's first placement it
fired and took the root's input from 158 to 42 ps at the typical corner;
placed a quarter of the way from the pin instead of halfway it also kept
the port net's own loads under 150 ps at the slow corner (128 ps against
168 ps). That variant is not in this build.

Partition
---------

The partition's databases of this build equal those of the development
build at 6 threads, stage by stage. The sign-off command, run on them in its
own folder, gave SIGNOFF PASS (30 checks):

::

   SIGNOFF PASS thp_partition: 30 passed; not applicable: lock, frozen, levels, faults

The partition's own checks that need no top passed in the release checkout:
``make utilisation`` (53.80%), ``make cell-counts-thp_partition`` (spares
360 cells, 5,879 um2, 1.92% of the logic cell area), ``make
spare-distance-thp_partition`` (farthest register 187.7 um, per clock) and
``make rule-reports-thp_partition``.

.. image:: images/partition_release_1_1_second_final.png

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``thp_partition``
     - release 1.1, first build
     - second build
   * - setup, slow corner
     - +0.265 ns (SRAM0 read to its capture register)
     - +0.099 ns (``u_schedule.g_unit[0].u_multiplier.stage_sum_q[17]``)
   * - SRAM0 read to its capture register, slow corner
     - +0.265 ns
     - +0.453 ns
   * - hold
     - +0.020 ns
     - +0.034 ns (slow corner; +0.038 ns fast)
   * - register skew, port skew
     - 0.332 ns, 0.171 ns
     - 0.240 ns, 0.107 ns
   * - clock-pin slew, typical corner
     - 112 ps
     - 104.8 ps
   * - worst tree pin, typical corner, flow's SPEF (own measure)
     - 235.9 ps (``clock_branch_1/A``, three copies over 150 ps)
     - 104.8 ps (a register pin); copies' inputs at most 54.8 ps
   * - IR drop, power
     - 0.150%, 31.8 mW
     - 0.150%, 32.0 mW
   * - routed cells, cell area
     - 25,039, 384,613 um2
     - 24,963, 383,404 um2

The tree-pin figures come from an OpenSTA session on the routed database
with the flow's typical SPEF, reading the slew at every input pin of every
clock net but the port's (the port's net is driven by the top's tree and is
judged flat). On release 1.1's partition the same session gives the clock
script's 236 ps. The flat clock script itself needs the top and was not
run on this partition.

The worst setup path moved. It runs from ``stage_valid[4]``, clocked at
2.152 ns at the slow corner through the branch that wanders south-west
under the gain SRAM (nine buffers from the root), to a multiplier register
clocked at 1.889 ns. The register skew fell overall, from 0.332 to
0.240 ns, but this pair lost 0.38 ns against release 1.1 (+0.476 ns there),
and the flow's repair left it at +0.088 ns. The SRAM0 read path widened from
+0.265 to +0.453 ns.

Top
---

The top's second run, from its clock-tree stage at b72b752, gave these
stage figures (slow-corner setup and fast-corner hold from the flow's own
reports):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - first run at 0b6cd00 (stopped)
     - second run at b72b752
   * - clock tree
     - setup +0.092 ns, hold +0.044 ns
     - setup +0.069 ns, hold +0.044 ns
   * - global route
     - setup +0.041 ns, hold +0.035 ns, no overflow
     - setup -0.126 ns (one endpoint), hold +0.053 ns, no overflow
       (global routing 17 min 44 s against 11 min in release 1.1)

Detailed routing took 107 minutes, against 26 in release 1.1, whose top
reached 0 violations in its 7th iteration. This one went 17,112, 3,364,
2,423, 274, 99, 50, stayed between 4 and 25 from the 7th to the 16th, rose
to 163 and 398 when the router widened its rip-up in the 17th and 25th, and
reached 0 in its 32nd. The three antenna rounds after it converged in 3, 3
and 1 iterations, leaving 3 antenna violations for the ECO stage. The
trunk kept all its wire on Metal4 and Metal5 (50,511 and 46,461 um). The
remaining violations of the middle iterations were not located; a scratch
route of the same database, started to find them, was stopped once the
stage itself converged.

The ECO stage's first round, on extracted parasitics, found setup at
-0.336 ns (AHB read data to ``ahb_hrdata``) and hold at -0.284 ns, and
repaired them to +0.109 and +0.031 ns by resizing 10 cells and adding 3
hold buffers, with 45 buffers for 84 slew violations:

::

   [INFO FLW-0052] round 1: setup -0.336 ns, hold 0.031 ns, 76 slew or capacitance violations
   [INFO FLW-0050] round 1 changed 109 cells and routes 227 nets again

Its routing of those 227 nets was at 82 violations in its 5th iteration
when this record was written, 25 minutes into the stage, so the top has no
final database yet. Sign-off, the flat checks (flat timing, the clock
script, scan timing), the top's own project checks and the hand-off set
were not run on this build.

Not run
-------

* The top: sign-off, ``--record``, ``--release``, and every project check
  that reads the top or a flat view.
* The handoff checks. (The partition's ``--release`` run passed:
  ``SIGNOFF PASS thp_partition: 30 passed``.)
* The partition's checks that read the top (flat timing, the clock script,
  scan timing, the spare-distance test's top case, the handoff set).
