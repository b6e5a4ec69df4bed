Release run
===========

Both levels from a clean checkout, 8 threads, with three changes to the
flow: the main-clock trunks are routed on Metal4 and Metal5 at the end of
global routing and kept, the SDC is read again on each stage's parasitics,
and in the flow's two-corner sessions the top's port budgets count from the
slow and fast mean clock arrivals themselves. The RTL is the frozen one.

The run began with ``make signoff`` in a fresh clone at dd82eb9, with
``build/`` empty. It stopped three times, and each time the fix was
committed and ``make signoff`` was started again in the same checkout, which
rebuilt every stage whose inputs had changed:

* 9cf5e7a and 816eaae: the partition's ECO stopped in its third round
  (below). The partition's stages up to detailed routing were not rebuilt,
  since no input of theirs had changed.
* bf8ebd7: the top's SDC changed before its first detailed route (below),
  and the top was rebuilt from synthesis.
* ab0b199: the top's global-route stage stopped on the placement check
  after the trunk cells had moved (below). The partition was rebuilt from
  its global route and the top from synthesis, so every figure below is
  from ab0b199.

Port budget reference
---------------------

Sign-off missed ``ahb_hrdata[31]`` by 0.016 ns (record Top closure on the
designed clock tree), where the flow's ECO had read +0.116 ns. The cause:
the SDC takes the port budgets' reference register from ``at_mean_arrival``
when it is read, and the flow read it before any parasitics were in place.
The register it took (``u_ahb_registers.read_select[17]``) lay 0.13 ns after
the slow corner's mean arrival; sign-off, which reads the SDC after the SPEF,
took ``g_stage[6].stage_word[12]``. On the routed top of 04d3120, timed on
the flow's own SPEF:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - session
     - ``ahb_hrdata[31]`` setup (ns)
     - worst port hold (ns)
   * - flow, SDC read before the parasitics (as in the ECO)
     - +0.12
     - 
   * - flow, SDC read again after the SPEF, slow and fast loaded
     - -0.03
     - 
   * - slow corner alone, SDC after the SPEF (as sign-off reads it)
     - -0.03
     - 
   * - fast corner alone, SDC after the SPEF
     - 
     - +0.09 (``g_stage[6].stage_word[23]``)
   * - flow, two corners, budgets from the slow and fast means
     - -0.03
     - +0.09
   * - sign-off
     - -0.016
     - 

With two corners loaded, ``at_mean_arrival`` names the one register that is
nearest both means, and that compromise moves with every placement. In the
first top trial of this change it put the global-route stage at -0.094 ns of
setup and the route stage's entry check, on the same database, at +0.090 ns
of setup and -0.039 ns of hold, which stopped the run. The top's SDC now
takes, in the flow's mode only, the slow corner's mean with the late derate
for the ``-max`` delays and the fast corner's mean with the early derate for
the ``-min`` delays; every port then read within 10 ps of the one-corner
sessions above. Sign-off's modes still use ``at_mean_arrival``. The
partition's SDC is unchanged: its flow closed with 0.18 ns of setup and
0.03 ns of hold to spare at sign-off.

Trunk routing in the flow
-------------------------

The fix of record Trunk routing went into the global-route stage, with one
addition: a tree cell with no Metal4 track clear of the straps may step up
to three rows as well as 40 sites, since the partition's root delay buffer
``delaybuf_2_clk`` sat between two tree buffers with no free site in its
own row (``FLW-0046`` on the first try). On the top's first release run a clock gate that had moved
landed one site from a padded tree cell and failed the placement check
(``DPL-0011``, padding); moved cells now keep two sites from every cell that
legalisation does not move, the taps included. The partition moved 110
tree cells and the top 182. The trunk route left 0 violations at both
levels.

ECO stops
---------

* ``EST-0104``, inconsistent parasitics state: a placement estimate taken
  when a stage opened, before the top's edge diodes went in, stopped the
  top's repair after global routing in a trial; the partition's ECO stopped
  on the same message when that estimate came before the SPEF. A stage now
  opens with no estimate.
* ``RSZ-0074`` in the partition's third ECO round, on net ``_08766_``:
  "found route to 1 pins, expected 3". The first two rounds had swapped the
  inputs of a gate; the ECO rerouted only nets whose pin count changed, and
  the incremental global route kept the swapped nets' old routes. The ECO
  now compares each net's pins by name (9cf5e7a); the stop came again
  with the swapped nets rerouted, so the ECO's setup repair also runs
  without pin swaps (816eaae).

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - stage
     - setup (ns)
     - hold (ns)
     - cell area (um2)
     - note
   * - clock tree
     - +0.243
     - +0.046
     - 
     - 
   * - global route
     - +0.062
     - +0.042
     - 
     - 110 tree cells moved, trunk route 0 violations
   * - detailed route
     - 
     - 
     - 
     - 0 router violations, 0 antenna violations; trunk wire 20.6 mm on
       Metal4 and 31.7 mm on Metal5, none below
   * - ECO round 1, 2
     - +0.103, +0.098
     - +0.018, +0.044
     - 378,362
     - 7 cells changed in round 1, none in round 2
   * - sign-off
     - +0.125
     - +0.035
     - 378,362
     - SIGNOFF PASS, also with ``--release``

``signoff run signoff/thp_partition.toml --release`` on this database:

::

   PASS  slack        42 of 42 items passed, 262 s
   PASS  lvs          10 of 10 items passed, 281 s
   PASS  clocks       10 of 10 items passed, 312 s
   PASS  drc          3 of 3 items passed, 325 s
   PASS  ir           2 of 2 items passed, 376 s
   SIGNOFF PASS thp_partition: 30 passed; not applicable: lock, frozen, levels, faults

Setup +0.125 ns (slow), hold +0.035 ns (fast), port skew 0.190 ns, clock-pin
slew 122 ps at the typical corner, IR drop 0.160% (1.92 mV), 31.4 mW,
routed utilisation 53.10% (``make utilisation``), 24,672 cells. ``lock`` is
not applicable in a clone that has no lock folder beside it; the lock was
compared in the working checkout (``signoff lock``: pass).

Rule report of the partition:

::

   PASS trunk below Metal4: 0 pieces beyond pin access, 0.00 um of wire
   INFO pieces below Metal4: 1475, 1475 of them pin access with 0.00 um of wire

.. image:: images/partition_release_final.png
   :width: 300

The routed partition.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - stage
     - setup (ns)
     - hold (ns)
     - cell area (um2)
     - note
   * - clock tree
     - +0.193
     - +0.046
     - 402,688
     - 379 delay cells in three balance passes, partitions trimmed to
       within 0.011 ns of the latest
   * - global route
     - +0.051
     - +0.048
     - 410,813
     - 182 tree cells moved, 40 extra iterations to clear overflow, trunk
       route 0 violations
   * - detailed route
     - 
     - 
     - 411,488
     - 0 router violations; trunk wire 39.0 mm on Metal4 and 33.5 mm on
       Metal5, none below
   * - ECO round 1, 2, 3
     - -0.295, +0.111, +0.107
     - -0.006, +0.031, +0.031
     - 412,032
     - 77, 2 and 0 cells changed; 0 antenna violations after it
   * - sign-off
     - +0.114
     - +0.045
     - 412,032
     - every check passes but ``record`` (below)

Round 1 read ``ahb_hrdata[31]`` at -0.295 ns, now as sign-off reads it, and
the ECO closed it to +0.111 ns. Sign-off measured +0.114 ns.

``signoff run signoff/thp_top.toml --release`` on this database, before the
record was renewed:

::

   PASS  slack        39 of 39 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 277 s
   PASS  drc          3 of 3 items passed, 440 s
   PASS  lvs          10 of 10 items passed, 460 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 3680, recorded as 3660 (within 0.02)
   SIGNOFF FAIL thp_top (not signed off): 30 passed; failed: record; not applicable: lock, frozen, faults

The 20 new excepted endpoints are four antenna diodes (``ANTENNA_49`` to
``ANTENNA_52``) that the route stage put on the ``hresetn`` net, whose
inputs the ``hresetn`` bound (``set_max_delay -from hresetn``) now reaches
in each of the five sessions; on the earlier database it reached the
fabric synchroniser and one multiplexer input only. No exception changed.
The record was renewed with ``signoff run --record``.

``signoff run signoff/thp_top.toml --record`` then gave ``SIGNOFF PASS
thp_top: 30 passed; not applicable: lock, frozen, faults, record``, and the
release run after it:

::

   PASS  slack        39 of 39 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 269 s
   PASS  drc          3 of 3 items passed, 426 s
   PASS  ir           2 of 2 items passed, 436 s
   PASS  lvs          10 of 10 items passed, 443 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_top: 31 passed; not applicable: lock, frozen, faults

The partition's record was renewed the same way (``SIGNOFF PASS
thp_partition: 29 passed``, record not applicable).

Setup +0.114 ns, hold +0.045 ns, port skew 0.292 ns, clock-pin slew 149 ps at
the typical corner (the bar is 150 ps; 116 ps in the last run), IR drop
0.407% (4.88 mV), 159.7 mW, mutants 28 of 30 and 20 of 20 in control.

Rule report of the top:

::

   FAIL trunk below Metal4: 4 pieces beyond pin access, 66.48 um of wire
   INFO pieces below Metal4: 1925, 1921 of them pin access with 0.00 um of wire
     partition_clock_41_net: joins 2 pins, Metal3 15.84 um, Metal2 2.94 um, pins partition_clock_41/X u_partition0/clk
     partition_clock_38_net: joins 2 pins, Metal2 2.10 um, Metal3 15.36 um, pins partition_clock_38/X u_partition3/clk
     partition_clock_40_net: joins 2 pins, Metal3 15.36 um, pins partition_clock_40/X u_partition1/clk
     partition_clock_39_net: joins 2 pins, Metal3 11.52 um, Metal2 3.36 um, pins partition_clock_39/X u_partition2/clk

922 pieces (6.8 mm) fell to these 4 (66 um). They are the nets from the
top's pin buffers to the partitions' ``clk`` pins, which lie on Metal3 under
the partitions' Metal4 obstruction. The flow counts them as leaf nets and
routes them with the signals; a via to Metal4 must stand outside the
partition, and the router runs Metal3 from the buffer instead. Not fixed in
this run.

Flat clock and timing
---------------------

``make clock-tree`` and ``make flat-timing`` on sign-off's netlists and
parasitics of both levels, in the release run:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - flat figure
     - slow
     - typical
     - fast
   * - main-clock insertion (ns, limit 5.1)
     - 3.143
     - 2.021
     - 1.402
   * - main-clock skew (ns, limit 0.6)
     - 0.542
     - 0.357
     - 0.247
   * - clock-pin slew (ps)
     - 
     - ``clk`` 134, ``hclk`` 149 (limit 150)
     - 
   * - setup (ns)
     - +0.114
     - +2.028
     - +2.877
   * - hold (ns)
     - +0.192
     - +0.098
     - +0.035

Paths across the partition boundary: setup +1.023 ns, hold +0.204 ns at
worst. The clock script fails on its own bar for every pin of the tree:

::

   FAIL func_typ clk tree-pin slew: 229 ps at u_partition3/clkbuf_leaf_4_clk/A, 12 of 11450 pins over (target: <= 150 ps)

The 12 pins are inputs of the partitions' leaf buffers on the level-1 net
``clknet_1_0_1_clk``, which spans about 860 x 430 um from one
``sg13g2_buf_8``; the partition's tree was not changed in this run.

``make signoff`` ended with:

::

   PASS signoff-thp_partition
   FAIL signoff-thp_top
   PASS four-state
   PASS scan-shift-thp_partition
   PASS scan-shift-thp_top
   PASS scan-shift-test
   PASS rule-reports-thp_partition
   FAIL rule-reports-thp_top
   PASS rule-reports-test
   PASS flat-timing
   FAIL clock-tree
   PASS flat-timing-test
   PASS utilisation
   PASS utilisation-test
   PASS cell-counts-thp_partition
   PASS cell-counts-thp_top
   PASS cell-counts-test

``signoff-thp_top`` failed on ``record`` alone in this pass, before the
record was renewed.

With the renewed records committed (00a8314), ``make signoff`` was run once
more in the same checkout. Every stage was up to date, and the sign-off
command and the project's checks ran again:

::

   PASS signoff-thp_partition
   PASS signoff-thp_top
   PASS four-state
   PASS scan-shift-thp_partition
   PASS scan-shift-thp_top
   PASS scan-shift-test
   PASS rule-reports-thp_partition
   FAIL rule-reports-thp_top
   PASS rule-reports-test
   PASS flat-timing
   FAIL clock-tree
   PASS flat-timing-test
   PASS utilisation
   PASS utilisation-test
   PASS cell-counts-thp_partition
   PASS cell-counts-thp_top
   PASS cell-counts-test

Both levels read SIGNOFF PASS (``thp_partition: 30 passed``, ``thp_top: 31
passed``). ``make signoff`` ends failed on the top's rule report and the
clock script, the two items in the pending list.

Hand-off
--------

``make handoff handoff-check`` in the same checkout built the 21 files of the
hand-off set with their manifest in 75 s, and the views check passed
(``hand-off views: pass``): the same 359 pins and 11 buses in the LEF, each
corner's Liberty, the netlist and the pin order, and both SDC files load
alone. The generated pin-order table equals the committed one.

Seen and left alone
-------------------

* The top's clock-pin slew at the typical corner is 149 ps at
  ``u_ahb_registers.u_commit_requester.pending`` (``hclk``), against
  sign-off's 150 ps; it was 116 ps in the run before. Not looked into.
* The top's route entry limit is still -0.25 ns of setup; this run entered
  at +0.051 ns.
* The top's global route needed 40 extra iterations to clear its overflow
  (430 in the run before).
* The top's ECO's third round changed no cell and still ran a detailed
  route; three slew or capacitance items stayed over the flow's own repair
  target (0.75 ns), which sign-off's electrical check passed.
* The partition's ECO stop (``RSZ-0074``) was not reproduced in a fresh
  session from the second round's database; the cause given above is the
  one that the swapped nets point to, not a proven one.

.. image:: images/top_release_final.png
   :width: 160

The routed top.
