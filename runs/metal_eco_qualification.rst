Metal-only ECO stage qualification
==================================

The metal-only ECO stage (``make metal-eco``, plan section Spare cells and
metal-only ECOs) was qualified on a scratch copy of release 1.1's routed
top, in a build folder of its own (``build/eco-qualification``), with two
patches. Neither is part of the release. The copy comes from the second
checkout that was built beside the release build, whose databases are
byte-identical to the release build's (record Release 1.1). The stage ran
at 6 threads
for the neutral patch and 4 for the resize, and sign-off ran with
``signoff/thp_top_eco.toml``, whose ``[frozen]`` table starts from the
copied base and keeps its base layers, clock tree, ports, pins, pin order,
outline and the grid's layers above Metal5.

Patches
-------

The neutral patch puts the spare buffer nearest a status register
(124 um away, in the north strip) ahead of one of its read-back loads. The
register's scan load stays on it, and the buffer only delays a read-back
path with nanoseconds of slack:

::

   # spare_25_buf4 takes over one read-back load of drop_count[18]; the scan
   # load stays on the register
   net eco_drop_count_18
   connect spare_25_buf4/A u_ahb_registers.drop_count[18]
   connect spare_25_buf4/X eco_drop_count_18
   connect _14177_/B2 eco_drop_count_18

The second patch resizes one buffer, which changes the base layers:

::

   resize place13463 sg13g2_buf_1

Results
-------

The stage on the neutral patch:

::

   [INFO FLW-0113] 4 edits read from neutral.patch
   [INFO FLW-0120] 3 nets changed, 3 of them to route
   [INFO FLW-0125] setup 0.153 ns at slow, hold 0.038 ns at fast, 6 slew and 0 capacitance violations

against +0.156 ns and +0.038 ns on the base, whose six slew violations of
the flow's own 0.75 ns target are the same nets. Sign-off of the neutral
patch (``--only frozen,equiv,routing,drc,lvs,slack``):

::

   PASS  equiv        6 of 6 items passed, 72 s
   PASS  slack        39 of 39 items passed, 84 s
   PASS  frozen       10 of 10 items passed, 116 s
   PASS  routing      6 of 6 items passed, 304 s
   ERROR lvs          10 of 11 items passed, 454 s
           error inside/thp_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

DRC in that run checked inside the partitions too, and after 72 minutes its
decks had not finished; it was stopped.

The top's own configuration finds the partition's passing report of the
same GDS, but the ECO configuration named none, so LVS could not take the
partition as a black box. The partition's ``[[macro]]`` in the ECO
configuration now names the base build's partition report, and the plan
says the base is signed off when an ECO release rebuilds it. LVS and DRC
were then run again on the same ECO build. A partition report of another
build of the same databases does not serve, since its GDS differs in the
date stamps: with the release build's report LVS gave the same error, and
with the report of a sign-off run on the second checkout's own partition
GDS it passed:

::

   PASS  lvs          10 of 10 items passed, 378 s
           note: black boxes, not checked inside: thp_partition (passed in .../report.json)
   PASS  drc          3 of 3 items passed, 892 s
           note: black boxes, not checked inside: thp_partition (passed in .../report.json)
           note: density was not checked

The patched top's slack in that sign-off run was +0.158 ns of setup at the
slow corner (+0.1578 against +0.1585 on the base) and +0.016 ns of hold at
the fast corner, unchanged. DRC's density rules, which a run limited to
``drc`` leaves out, were not run on the ECO build.

The resize patch: the stage warns and goes on, as a qualification run
needs, and sign-off's frozen check fails on the changed cell:

::

   [WARNING FLW-0111] resize.patch line 2: resizing place13463 to sg13g2_buf_1 changes the base layers, so this is not a metal-only change
   FAIL  frozen       9 of 10 items passed, 36 s
           fail base_layers: 2 changes: place13463 (sg13g2_buf_2 gone from 1922.4 2910.6 MX), place13463 (sg13g2_buf_1 new at 1922.4 2910.6 MX)

So on release 1.1's top the frozen check passes a change of metal alone
and catches a resized cell, and the neutral patch passes equivalence,
routing, DRC, LVS and slack.

Development
-----------

The stage was first written against a copy of release 1.0's routed top, to
which one spare buffer and its tie had been added, since that release has
no spares. There ``frozen`` passed the same kind of neutral patch
(29 nets rerouted, no trunk net among them) and failed a resize. There the neutral patch changed 3 nets and routed 2 again; the
router went from 39 violations to 0, no pin was left open, no antenna rule
broke, no shape landed on a reserved track, and all 880 trunk wires came out
unchanged. Its setup at the slow corner, on the stage's own extraction, went
from +0.139 to +0.133 ns, through coupling on ``ahb_hrdata[16]``. Patches
with an unknown name, verb or pin, a floating spare input, a trunk net, a
second driver, a supply net or an overlapping resize each stopped the stage
with its own message (FLW-0103 to FLW-0126).

A trunk wire written back from its copy and then routed again came out
changed, because the router rips up and reroutes a wire it finds in the way.
The stage therefore checks the copies' area with the router's DRC checker
and does not route again; the restore was tested on a trunk net rerouted on
purpose, since no run of the stage changed a trunk wire.
