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
trunk kept all its wire on Metal4 and Metal5 (50,511 and 46,461 um).

Where the router stuck
~~~~~~~~~~~~~~~~~~~~~~

A scratch run of the route stage's own steps on the same global-route
database, at 6 threads with the iteration limit at 5, gave the stage's
counts iteration by iteration (17,112, 3,364, 2,423, 274, 99, 50) and wrote
the 50 violations that were left. All 50 lie in one spot, x 130 to 155 um
and y 4,154 to 4,180 um: the north-west corner of ``u_partition0``, where
the west column meets the north strip (26 shorts on Metal3, 13 on Metal4,
6 on Metal2, 5 spacing). The nets there run from the north strip down the
west column past that corner (``u_ahb_registers.sequence_count[25]`` and
repair buffers' nets 300 to 400 um long), among the level-2 buffers of the
ten ``g_stage`` clock gates (``clkbuf_2_*_u_ahb_registers.g_stage[*].stage_clk``,
sg13g2_buf_8, FIRM, x 133 to 173 um), and the ``hclk`` leaf nets of the
new spare flops (``clknet_5_7_0_hclk_regs_split``, 285 um across). Release
1.1's top had the same ``g_stage`` buffers at the same corner and routed
in 26 minutes; the new ``hclk`` nets through the corner are the change.
The corner is every way between the north strip and the west column, so
any net between them crosses it. No fix is in the flow yet: a density
limit over the corner, or the column's ``hclk`` spares on a branch of their
own that does not come from the north strip, are the candidates.

.. image:: images/top_release_1_1_second_corner.png

The picture shows the routed top's north-west corner (x 0 to 400 um, y
3,950 to 4,324 um), with the west column on the left and ``u_partition0``
at the bottom right.

ECO stage
~~~~~~~~~

The first run of the ECO stage was cut off during its first round's
reroute, and ``make signoff`` ran the stage again from the routed database.
It took 115 minutes in three rounds:

::

   [INFO FLW-0052] round 1: setup -0.336 ns, hold 0.031 ns, 76 slew or capacitance violations
   [INFO FLW-0050] round 1 changed 109 cells and routes 227 nets again
   [INFO FLW-0052] round 2: setup 0.091 ns, hold 0.031 ns, 9 slew or capacitance violations
   [INFO FLW-0050] round 2 changed 7 cells and routes 12 nets again
   [INFO FLW-0052] round 3: setup 0.104 ns, hold 0.031 ns, 4 slew or capacitance violations
   [INFO FLW-0050] round 3 changed 0 cells and routes 0 nets again

Round 1 resized 10 cells for setup (``ahb_hrdata``), added 3 hold buffers,
and 45 buffers for 84 slew violations that extraction showed and the
global route's estimate had not. Its reroute of 227 nets took 16
iterations, mostly single-threaded tiles iterations around the same corner.
The 4 electrical misses left at the flow's slow-corner 0.75 ns slew limit
are the same kind as release 1.1's (the partitions' ``scan_out[0]`` nets at
0.79 to 0.84 ns); sign-off's electrical check, at its own corners and
limits, passed them. The flow's last antenna check left one net:

::

   Net: gated_clock_1_net
     Pin:   clock_delay_gated_clock_tap_39_1_0/A (sg13g2_buf_2)
       Layer: Metal4 ... Cumulative area ratio:  294.17
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The stage did not stop on it: its checks stop on routing violations and
reserved-track shapes, not on an antenna left over.

Top sign-off
~~~~~~~~~~~~

::

   FAIL  antenna      0 of 1 items passed, 66 s
         fail nets: 1 nets break an antenna rule: gated_clock_1_net on Metal4 at clock_delay_gated_clock_tap_39_1_0/A (ratio 294.17, at most 200.00)
   FAIL  record       17 of 19 items passed, 0 s
         fail excepted_endpoints: 3652, recorded as 3658 (within 0.02)
         fail wire_length_um: 2.641e+06, recorded as 2.5732e+06 (within 5.15e+04)
   SIGNOFF FAIL thp_top (not signed off): 29 passed; failed: antenna, record; not applicable: lock, frozen, faults

The record fails because the committed record is release 1.1's first
build's; it is renewed only on a build that passes. Every other check
passed, with setup +0.149 ns, hold +0.031 ns, clock-pin slew 93.8 ps
(149.8 ps in release 1.1), port skew 0.359 ns, IR drop 0.399% (4.79 mV),
power 165.0 mW, 25,708 routed cells (430,223 um2).

The trunk net's wire was routed in the global-route stage, on Metal4 and
Metal5 alone, after that stage's antenna repair, which saw only its global
route; the route and ECO stages hold trunk nets special while they repair
antennas, so that the repair does not take their wires. A Metal4 run of
about 130 um north from the delay buffer's input joins the rest of the net
only on Metal5, so while Metal4 is etched it hangs on that gate alone.

Project checks
~~~~~~~~~~~~~~

``make signoff`` went on to the project checks on this top:

* ``make clock-tree`` fails at the typical corner, by 17 and 18 ps at three
  pins: ``clk`` tree pins at 167 ps (``clock_delay_gated_clock_tap_50_1_0/A``,
  2 of 12,464 pins) and ``hclk`` at 168 ps
  (``u_ahb_registers.u_count_gate.u_cell/CLK``, 1 of 982). The long-branch
  copies of release 1.1 (236 ps) and the ``hclk`` root buffer (156 ps) are
  no longer among the pins over. Insertion 3.297 ns and skew 0.503 ns at
  the slow corner, 2.044 and 0.255 ns typical, 1.372 and 0.130 ns fast.
* ``make flat-timing`` passes: setup +0.099 ns at slow, hold +0.031 ns at
  fast, boundary paths +1.601 and +0.196 ns. Its test misses its
  ``top_clock_slew`` case, whose line the good inputs give while the clock
  script fails, as in release 1.1.
* ``make spare-distance-thp_top`` fails: ``spare_23_flop_1`` is not fixed.
  It is FIRM after the place and clock-tree stages and PLACED from the
  global-route stage on, at the same location; what changed it was not
  found. Its distances pass: farthest register 241.7 um, per clock 241.7 um
  on ``clk`` and 241.5 um on ``hclk``.
* Passed: four-state, scan shift at both levels and its test, rule reports
  at both levels and their test, utilisation, cell counts at both levels
  and their test, the partition's spare distance and the spare-distance
  test, current density at both levels (largest ratio 0.459 at the top)
  and its test, scan timing and its test, the clock-branch test.

Antenna probe with the stricter deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck counts a driver that only a higher metal joins as
protection. A copy of it that counts, for each layer, only the diffusion
joined at or below that layer was run on both GDS files (KLayout, 13
minutes for the top). It reads the trunk input above at 294.9, and two top
gates just over 200 (200.1 at ``_16426_``, 200.2 at ``place13959``). In
the partition it reads five gates inside SRAM0's layout, above its control
pins: three at 238 to 256 on Metal2 and two at 202 and 208 on Metal4. The
SRAM's own layout run alone gives none, so the ratio comes from the
partition's wires on those pins, most likely the tie nets that join the
SRAM's test inputs. The sign-off command passes the partition's antenna
check, and the OpenROAD check reads none there; which of the two counts
is right for those pins was not settled.

Repair stage for the trunk antenna, not yet in the chain
--------------------------------------------------------

A stage written for it sits between the ECO stage and the finish
(``make antenna-LEVEL``, ``6_4_antenna.odb``; c415c2f put it in the chain,
c0e10fa changed its second pass, and the commit after took it out of the
chain again, so that the finish reads the ECO database as before; 62244c3
removed it, once the third release build's trunk inputs were sized for
their Metal4, record Release 1.1, third release build). It reads the ECO
database and finds each trunk input over the rule. The gate gets a diode
in the nearest gap free of cells under the net's own Metal4 guide over
that pin, where the wire that breaks the rule runs (a gap under no other
net's wire on Metal2 to Metal4 first, when there is one). The net is then
routed again, alone, inside its own guides on the trunk layers, with every
other wire in place; a trunk net that the router reports against it is
routed again with it. Nets of other kinds still in the way lose their
wires and are routed again as in the ECO stage, on their own layers, with
every other net's guides back and the repaired trunk nets without guides,
so that the router keeps them as routed. The stage stops if a trunk input stays over
the rule, a trunk net is left without wire, or a routing violation
remains. With nothing to repair the ECO database passes through byte for
byte.

Scratch runs of the stage on a copy of this build's ECO database, each
a step towards the stage as committed:

* Diode legalised at the gate's pin, net routed after an incremental
  global route: the diode landed 13.2 um away among the delay chain's via
  stacks, the net took a new way through the west column, and the router
  stayed at 17 violations for seven iterations.
* Diode in the nearest gap under the net's Metal4 guide
  (65.28, 4142.88 um, 58 um north of the gate), net routed inside its own
  guides on the trunk layers: 117, 18, then 5 violations for six
  iterations, all at the diode's via stack, against two signal nets and a
  leaf clock net.
* The same, then those three nets routed again with every other net held
  fixed: 228, then 60 violations, not converging.
* The same diode, then the router as in the ECO stage for every net: 38,
  3, 2, 0 violations and no antenna violation, but the rerouted trunk net
  took 15.1 um of Metal2 and 101.8 um of Metal3, which the trunk rule
  forbids.
* The trunk-layer route above, then the three nets in the way routed
  again as in the ECO stage with every trunk net held special (c415c2f,
  in the release checkout): 209, 91, then 74 violations for two
  iterations; stopped. The same with only the repaired net held special
  (a scratch run) started the same way, 209 and 91; stopped.

In the release checkout, pulled to c415c2f and then c0e10fa,
``make gds-thp_top`` ran the stage on both levels at 8 threads. The
partition's ECO database passed through, and its final database, DEF,
netlist and three views came out byte for byte as before (sha256), so
nothing of the top above them changed. At the top, with c0e10fa:

::

   [INFO FLW-0098] diode trunk_diode_0 at (65.28, 4142.88) for clock_delay_gated_clock_tap_39_1_0/A on gated_clock_1_net
   [INFO FLW-0099] 5 violations left against net12640, net15112, clknet_3_3_0_u_ahb_registers.g_stage\[0\].stage_clk; those nets are routed again on their own layers

and the second pass, with the repaired net kept as routed and every other
net's guides back, went 233, 81, 65; it was stopped there. Both second
passes start far above the 5 violations that the first left, while the
ECO-like route in one pass started at 38, so the router's state after the
trunk-layer pass in the same session is the first suspect (the route
stage's own notes record that the router stays loaded in a session).

A scratch trial then ran the trunk-layer pass, wrote the database, and ran
the second pass in a session of its own (8 threads each). The second pass
went 28, 6, 2, 0, so the session was the cause of the 233. But the
antenna check on its result still reads 294.14 at
``clock_delay_gated_clock_tap_39_1_0/A``: the trunk-layer route rebuilt the
same Metal4 run on the gate, and joined the diode, 58 um north, to the net
another way, so the diode guards nothing on that run. A diode on the
trunk layers protects the gate only where its via stack meets the gate's
own Metal4 run, which the router does not promise. The next trial is a
diode beside the gate joined to its pin below Metal4 (the trunk rule's
check would then need to allow that link), or a Metal5 jump close to the
gate that cuts the Metal4 run.

The release checkout was then pulled to the commit that takes the stage
out of the chain, and its finish and GDS stages ran again from the ECO
database; the records above are of those databases.

Not run
-------

* ``signoff run --record`` and ``--release`` at the top, and the hand-off
  set, since the top fails sign-off. (The partition's ``--release`` run
  passed: ``SIGNOFF PASS thp_partition: 30 passed``.)
* A bad-input test for the antenna stage's failure lines (FLW-0035,
  FLW-0078, FLW-0089, FLW-0095 to FLW-0097).
