Release 1.1
===========

Both levels with the spare clusters, the ECO fixes and the new checks, on
the frozen RTL, at 8 threads. The release build below gives the release's
figures; the builds of the first checkout, further down, found the faults
that it answers.

Release build
-------------

``make signoff`` started in a fresh clone at 9428738 with ``build/`` empty.
Two commits that change only the top's spare grid (6b12f9d, 406c7c0) were
pulled into the checkout before the top's first stage ran, so the build is
a clean run at 406c7c0. A second checkout at 406c7c0, started beside it to
show faults early, gave byte-identical databases at both levels (GDS and
SPEF differ only in their date stamps). The later commits change the
documents, the records, the checks and the ECO configuration; none is an
input of a level stage, and in the release checkout at 3d59098 every stage
of both levels is up to date by content (the partition's clock-tree stage,
whose rule file had changed and changed back, ran again and wrote the same
database).

A commit between them, 920a96e, let a long branch's clock gate be copied
with its enables. It was pulled after the top's routing and, when the
first project check asked for the top's clock-tree stage, that stage ran
again and wrote a different database, although the top never reaches the
changed code:

::

   < [INFO DPL-0020] Mirrored 11107 instances
   > [INFO DPL-0020] Mirrored 11108 instances

The same stage in a scratch folder gave the released database at 406c7c0
(sha256 dff256d9...) and the other one at 920a96e (49716d39...), and a third
form of the script, with the rule file read inside the branch step, a
third. The top's clock-tree stage is thus repeatable for one script but
follows any edit of it. The check run was stopped before global routing
had written anything, the top's clock-tree database and stage stamps were
copied back from the second checkout, whose files are the same, and
3d59098 returns the script to 406c7c0's. The copy of a gate waits
for the next build of both levels (design review, case at).

Results
~~~~~~~

Both levels passed the sign-off command in ``make signoff`` and again with
``--release``. Every project check passed but the clock script's, and the
flat-timing test misses one case because of it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off
     - ``thp_partition``
     - ``thp_top``
   * - verdict, ``--release``
     - SIGNOFF PASS, 30 checks; PASS
     - SIGNOFF PASS, 31 checks; PASS
   * - setup, slow corner
     - +0.265 ns (SRAM0 read to its capture register)
     - +0.158 ns (``read_select[4]`` to ``ahb_hrdata[5]``)
   * - hold, fast corner
     - +0.020 ns
     - +0.016 ns
   * - register skew, port skew
     - 0.332 ns, 0.171 ns
     - 0.595 ns, 0.358 ns (``hclk``)
   * - clock-pin slew, typical corner
     - 112 ps
     - 149.8 ps (``u_ahb_registers.commit_index[5]``)
   * - IR drop, power
     - 0.150% (1.80 mV), 31.8 mW
     - 0.406% (4.87 mV), 162.7 mW
   * - routed cells, cell area
     - 25,039, 384,613 um2 (53.97% of the rows)
     - 25,364, 423,125 um2
   * - spares: clusters, cells, area, share of the logic area
     - 20, 360, 5,879 um2, 1.92%
     - 30, 540, 8,818 um2, 2.96%
   * - farthest register from a cluster
     - 187.7 um
     - 241.5 um
   * - current density, largest ratio
     - 0.253
     - 0.300
   * - base-layer digest
     - 57,083 instances, sha256 1981054da881882b...
     - 121,418 instances, sha256 b668267fa54c3645...

The full digests are
``1981054da881882bdbe2cd6934b3f3633bffb222533cb13cb9dc7bf17f3702d2``
(partition) and
``b668267fa54c36453a544a82d6c56ae4acfab6cdbecd1bd695424fbc2dbeac21``
(top).

The top's ECO stage took three rounds on extracted parasitics:

::

   [INFO FLW-0052] round 1: setup 0.044 ns, hold 0.038 ns, 55 slew or capacitance violations
   [INFO FLW-0052] round 2: setup 0.156 ns, hold 0.038 ns, 7 slew or capacitance violations
   [INFO FLW-0052] round 3: setup 0.156 ns, hold 0.038 ns, 6 slew or capacitance violations

The six left are of the flow's own 0.75 ns repair target; sign-off holds
the library's limits and passed. Its logs hold no parasitics reader
warning, and no trunk wire was lost.

Project checks, on the databases and sign-off runs of this build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - four-state, scan shift (both levels and test), rule reports (both
       levels and test), utilisation and its test, cell counts (both
       levels), current density (both levels and test), clock-branch
       test, hand-off check
     - pass
   * - flat timing
     - pass: setup +0.158 ns at slow, hold +0.016 ns at fast; boundary
       paths +1.594 ns and +0.213 ns
   * - flat-timing test
     - **fail**, one listed miss of 14 cases: ``top_clock_slew`` raises the
       top's clock wire capacitance and expects the clock script's
       ``hclk`` tree-pin slew line, which the good inputs give too, since
       they fail it (156 ps)
   * - cell-counts test
     - failed first (below), then pass
   * - clock tree
     - **fail**: insertion 3.102 ns and skew 0.437 ns at slow pass; tree
       pins at the typical corner over 150 ps, 12 in each partition
       (236 ps at ``clock_branch_1/A``) and one at the top (156 ps at
       ``clkbuf_0_hclk/A``)
   * - spare distance
     - pass at both levels; its test failed first (below) and passes
   * - scan timing
     - failed first (below), then pass: ``scan_enable`` setup +21.046 ns
       and hold +0.401 ns, capture hold +0.016 ns, every pin reached
   * - scan-timing test
     - failed first on one case (below), then pass, 11 cases

The scan-timing check and three tests, last run before a build had spares
at both levels, judged the spares wrongly on this build, and were fixed on
it:

* Scan timing counted the spares' SCE pins among those that
  ``scan_enable`` must reach: 40 flop and 20 gate pins in each partition
  and 60 and 30 at the top, exactly the spares, stayed unreached since
  they are tied. They are counted apart now, and the check passes. Its
  test then missed one case, which tied the SCE of the first clock gate in
  the top's netlist, a spare; the case now takes the first gate that is
  not a spare.
* The spare-distance test could not write three of its damaged copies,
  since odb refuses to destroy or disconnect a dont_touch spare
  (``ODB-0362``), and two of its expected lines were stale. The
  cell-count test's ``spares_removed`` case stopped the same way. Both
  damage scripts clear the mark first.

The clock script fails on the copies that long branches get in the
partition (section Long tree branches, below). Each copy is fed
from its original driver's input net and stands among the far loads:

::

   func_typ clk tree-pin over 236 ps u_partition3/clock_branch_1/A
   func_typ clk tree-pin over 233 ps u_partition3/clock_branch_2/A
   func_typ clk tree-pin over 224 ps u_partition3/clock_branch_3/A
   func_typ hclk tree-pin over 156 ps clkbuf_0_hclk/A

Design review case ad foresaw it; a second global route and check inside
the clock-tree stage was not written, and the partition's earlier builds
did not run the clock script, which needs both levels' sign-off. The
registers' own clock pins stay under sign-off's bar (112 ps). The item is
in ``signoff/pending``.

.. image:: images/top_release_1_1_final.png

.. image:: images/spare_map_top.png

The top of the release build as routed, and its spare clusters (red) over
its partitions (grey) and registers (blue). The partition's pictures are
in the first checkout's results below; its databases are the same.

Hand-off: ``make handoff`` and ``make handoff-check`` passed in the release
checkout (21 files, 252 MB), with 360 spares in the partition's netlist and
parasitics and 540 in the top's. ``make handoff-test`` passed its
16 cases, among them a spare renamed in the partition's netlist.

First checkout
--------------

``make signoff`` started in a fresh clone at 22adc04 with ``build/`` empty,
and five fixes were pulled into that checkout while it ran, each once the
fault it answers had shown. Stages rerun when the content of their inputs
changes, so after each pull ``make signoff`` was started again in the same
checkout and ran every stage whose inputs had changed.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - commit
     - what stopped or failed
     - what ran again
   * - d7c5051
     - (the cause of the lost trunk wire, found on release 1.0's top),
       pulled while the partition was in detailed routing
     - nothing: no ECO stage had started
   * - 5d74633
     - the partition passed sign-off, but its register skew had risen from
       0.284 to 0.703 ns (long tree branches, below)
     - the partition from its clock tree, the top from synthesis
   * - 4f74a2b
     - the partition's second ECO round could not legalise a resized
       capture register (``DPL-0036``)
     - the partition's ECO onwards
   * - 7086f4e
     - the top entered detailed routing with -0.245 ns of hold at the fast
       corner (``FLW-0030``), behind a fabric clock gate that drove its
       tree's root alone (below)
     - the top from its clock tree
   * - 52fd7cf
     - the top left global routing with -0.013 ns of hold at the fast
       corner, and the route stage's entry check, then hold met, refused it
     - the top from detailed routing; the partition's detailed routing,
       whose inputs the rule also is, was run again beside it in a scratch
       folder and gave a byte-identical database (sha256 c989e4ae...), so
       its stage stamp was renewed rather than the partition rebuilt

No stage before the one that reran reads the changed file, so every
database and figure below is the one a clean run at 52fd7cf gives. The
commits after it change the documents, the records, and the checks and the
ECO stage that read the finished build, none of them an input of a level
stage.

Long tree branches
~~~~~~~~~~~~~~~~~~

Release 1.0 gave each clock-tree input whose slew at the slow corner read
over 0.25 ns on global-route parasitics a buffer in series halfway along
its branch. In the first build the same five inputs as in the second came
up, among them three leaf buffers 458 to 773 um from a level-5 driver of
the partition's west half:

::

   clkbuf_leaf_4_clk/A                      0.282 ns,  539.6 um from clkbuf_1_0_1_clk
   clkbuf_leaf_7_clk_regs/A                 0.359 ns,  458.3 um from clkbuf_5_10_0_clk_regs
   clkbuf_leaf_6_clk_regs/A                 0.373 ns,  699.8 um from clkbuf_5_10_0_clk_regs
   clkbuf_leaf_5_clk_regs/A                 0.377 ns,  773.0 um from clkbuf_5_10_0_clk_regs

The buffers went in after the tree builder had balanced the tree, and the
250 registers below them (the collect and capture registers of the west
half) arrived up to 0.3 ns late. Sign-off's register skew read 0.703 ns
against 0.284 ns in release 1.0, and the flat clock bar of 0.6 ns would not
have held. Each long branch now gets a copy of its driver, fed from the
driver's input net and placed among its far inputs. On the same placement
and global-route parasitics the partition's registers spread over 0.380 ns
instead of 0.531 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition, slow corner
     - first build (series)
     - second build (copies)
     - release 1.0
   * - register clock arrival, global route
     - 1.955 to 2.486 ns
     - 1.971 to 2.350 ns
     -
   * - sign-off register skew
     - 0.703 ns
     - 0.332 ns
     - 0.284 ns
   * - sign-off setup, hold
     - +0.137, +0.030 ns
     - +0.265, +0.020 ns
     - +0.094, +0.036 ns

The latest pins of the second build's tree, on global-route parasitics,
were the SRAM0 clock pin (2.350 ns) and the spare flops of the SRAM0 strip
and the coefficient-port strip (2.359 to 2.364 ns), the ends of the
longest branches. The plan's new rule was read again by a fresh reviewer
(design review, cases ad to aj).

Fabric clock gates
~~~~~~~~~~~~~~~~~~

The top of the second build stopped at the route stage's entry check:

::

   [ERROR FLW-0030] global route timing not met: setup -0.063 ns at slow, hold -0.245 ns at fast

The misses were the scan and write-data paths into the staging words of one
fabric clock gate, ``u_ahb_registers.g_stage[7]``. On global-route
parasitics at the slow corner the gate drove 0.156 pF of wire to the root of
its leaf tree by itself:

::

        1    0.156    1.175    1.908 ^ u_ahb_registers.g_stage[7].u_stage_gate.u_cell/GCLK (sg13g2_slgcp_1)
        2    0.031    0.433    2.341 ^ clkbuf_0_u_ahb_registers.g_stage[7].stage_clk/X (sg13g2_buf_16)
                                    -0.615   slack (VIOLATED)

The tree builder moves the driver of each net that it builds towards the
net's sinks, and had put the gate 400 um from the root of its tree. The
main clock's gates have driven a strong buffer beside them since the top's
clock was designed; the fabric clock's gates now do the same, and the
buffer is put back beside its gate after the tree builder has run. On the
same placement at the clock-tree stage, the gate, its buffer and its tree's
root then lay within 110 um of each other, and the path above read
+0.505 ns of hold on placement parasitics, against +0.123 ns before. The
plan's new rule was read by a fresh reviewer (design review, cases ak to
ao).

Legalising the ECO's changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's second ECO round of the second build stopped:

::

   [INFO DPL-0035]  u_store.g_capture\[0\].word\[41\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The round locks every cell that its repairs left alone, and a capture
register of SRAM0, sized up in the rows between the SRAM and the north-west
keep-out, found no room. A round whose changed cells cannot be legalised
now releases the neighbours that were free before it, and routes again the
nets of every cell that moves. In the rerun the second round took that
path (``FLW-0054``) and went on:

::

   [WARNING FLW-0054] changed cells not legal with their neighbours locked (DPL-0036), neighbours released
   [INFO FLW-0050] round 2 changed 33 cells and routes 47 nets again

Trunk wire lost in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 put back a trunk wire that the top's second ECO round lost
(``FLW-0073``), without a cause. The round was replayed from the first
round's database in the same session, with a probe after every command:

::

   PROBE r2 destroy touched wires: watched net id=21004 wire ... trunk nets without wire 0
   PROBE r2 end_incremental: watched net id=21004 NO-WIRE ... iterms=4
   PROBE r2 end_incremental: nets without wire 62 (newly 17, regained 0); trunk nets without wire 1

No repair touched the net. ``repair_design`` resized ``place12821`` beside
the net's buffer, and ``detailed_placement`` moved it against that buffer.
Once a round has routed in detail, the detailed router stays loaded, and
when the next incremental global route ends it renews pin access in every
group of abutting cells around a moved or resized cell. The global router
then drops the wire of each net on those pins, changed or not, and routes
again only those whose pins moved. The same round in a fresh session kept
the wire. The ECO now holds every trunk net with a wire special while the
incremental route ends; in the replay with that fix no trunk net lost its
wire. The wire copy stays as a guard, because the global router also clears
every wire across a congested area, special or not.

Other changes
~~~~~~~~~~~~~

* Nets that the clock-tree stages make take their driver's name with the
  suffix ``_net``. In release 1.0 482 such nets at the top and 5 in the
  partition shared an instance's name until the finish stage renamed
  them, and the ECO's parasitics reader dropped their nodes (``STA-1652``,
  1,001 and 936 warnings). This build's ECO logs hold no reader warning,
  and one would stop the stage (``FLW-0074``).
* Both levels now enter detailed routing within 0.1 ns of setup and
  0.05 ns of hold, where the top had allowed 0.25 ns of setup. The top of
  the first build left global routing at +0.072 ns of setup, and of the
  third at +0.001 ns of setup and -0.013 ns of hold at the fast corner. Its
  stage had repaired hold to +0.05 ns before its antenna diodes and
  reroutes; the ECO repairs hold on extracted parasitics, so the entry
  rule for hold now has the same slack as the one for setup.
* The partition's SDC keeps its reference register in the flow's sessions
  (``runs/partition_port_budgets.rst``).
* Sign-off's structure check finds no constant output and no unread input
  among the spares, so no ``[[allow]]`` lists them: an entry that matches
  no finding fails the check, as a trial with ``spare_*`` under both
  showed:

  ::

     fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

Results of the first checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition was signed off on this build; the top was still in its ECO
stage when this record was written, and is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - partition, sign-off (``--record``, then ``--release``)
     - release 1.1
     - release 1.0, second build
   * - verdict
     - SIGNOFF PASS, 29 checks; release PASS
     - SIGNOFF PASS
   * - setup, slow corner
     - +0.265 ns (SRAM0 read to ``u_store.g_capture[0].word[8]``)
     - +0.094 ns
   * - hold, fast corner
     - +0.020 ns
     - +0.036 ns
   * - register skew, port skew
     - 0.332 ns, 0.171 ns
     - 0.284 ns, 0.174 ns
   * - clock-pin slew, typical corner
     - 112 ps
     - 125 ps
   * - IR drop, power
     - 0.150% (1.80 mV), 31.8 mW
     - 0.161% (1.94 mV), 31.3 mW
   * - routed cells, area, utilisation
     - 25,039, 384,613 um2, 53.97%
     - 24,569, 376,982 um2, 52.90%
   * - spare cells, area, share of the logic area
     - 360 (20 clusters), 5,879 um2, 1.92%
     - none
   * - farthest register from a cluster
     - 187.7 um
     -
   * - rule report, scan shift
     - clean; 4 x 583 flops, no spare on a chain
     - clean; 4 x 583 flops
   * - current density, largest ratio
     - 0.253 (a Via4 cut of the supply)
     - 0.28 (own estimate on its databases)
   * - base-layer digest
     - 57,083 instances, sha256 1981054d...
     -

.. image:: images/partition_release_1_1_final.png

.. image:: images/spare_map_partition.png

The partition of release 1.1 as routed, and its spare clusters (red) over
its SRAMs (grey) and registers (blue).

The partition's worst setup path is still SRAM0's read into its capture
register, now with +0.265 ns. Mutants: 16 of 20 control mutants by the
design's bench alone, as in release 1.0, with the same survivors.

At the top, the placed database of this build holds 29 clusters, and the
spare-distance check, run on that placement, fails: five registers of the
north strip lie 250.5 to 260.5 um from a cluster
(``u_ahb_registers.g_stage[5].u_stage_gate.u_cell`` the farthest), because
the strip's five clusters stand 386 um apart. Six clusters (a pitch of
350 um, 2.97% of the logic area) would meet the bar; that waits for the
next build of the top.

The top's ECO stage was routing its second round's changes when this
record was written. On extracted parasitics its first round read -0.094 ns of setup
and +0.041 ns of hold, and its second +0.124 ns and +0.041 ns with 12 slew
or capacitance violations of the flow's own 0.75 ns slew target. No trunk
wire was lost, and its parasitics reader gave no warning. Its sign-off,
project checks and hand-off remain to be run on this build.

