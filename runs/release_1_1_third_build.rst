Release 1.1, third release build
================================

The second release build of release 1.1 (record Release 1.1, second
release build) passed the sign-off command at the partition and failed it
at the top on one trunk antenna; the clock script failed the top at three
tree pins, and the spare check failed on one spare flop that was no longer
fixed. This build carries the fixes of design review cases aw, ax and az
into the top, on the frozen RTL, at 8 threads:

* f05fcf5, the top's clock-tree stage: the first cell of every delay chain
  is an ``sg13g2_buf_8`` (3.4 times the gate area of an ``sg13g2_buf_2``),
  since it is the input that a trunk wire reaches; a clock gate's strong
  buffer, or a leaf-tree net, with a load further than 800 um from its
  driver on the way round the partitions gets a repeater halfway to its
  farthest load, and both nets are cut again while they reach too far;
* f05fcf5, the global-route stage at both levels: every cell takes back the
  placement status it had before the antenna repair, which leaves the gates
  it protects PLACED; its report reads the SDC again with the parasitics,
  as the route stage's entry check does;
* 62244c3 removes the antenna repair stage, which was not in the chain, and
  changes no stage's inputs.

Build
-----

``make signoff NUM_CORES=8 SIGNOFF_J=8`` in a fresh clone at f05fcf5 with
``build/`` empty. Every partition database equals the second build's,
byte for byte (sha256 of ``5_place.odb`` to ``6_final.odb``, the final DEF
and netlist): the new status restore changed no cell there (``FLW-0048``,
0 cells), so its global-route database did not change. The partition's
views therefore equal the second build's too (its SPEF files differ only
in their header), and so do the top's synthesis and placement.

The top, stage by stage (8 threads; the second build's times in brackets):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - stage
     - minutes
     - what it did
   * - clock tree
     - 2.9 (2.4)
     - Repeaters (``FLW-0129``): ``gated_clock_0_net`` (its loads 2,330 um
       away round the partitions) three, ``gated_clock_2_net`` and
       ``gated_clock_3_net`` one each, and the ``hclk`` leaf nets
       ``clknet_leaf_2_hclk`` (the AHB count gate, 1,010 um) and
       ``clknet_4_13_0_hclk_regs`` (850 um) one each. Balance: 422, 90 and
       28 delay cells in three passes (433, 117 and 40).
       After the tree: setup +0.084 ns, hold +0.046 ns on placement
       parasitics (+0.069 and +0.044).
   * - global route
     - 24.6 (37.1)
     - ``FLW-0048``: 1 cell given back its placement status after the
       antenna repair. Setup +0.052 ns, hold +0.026 ns with the SDC read
       again (the second build's report, without it, read -0.126 ns).
   * - detailed route
     - 56.9 (106.9)
     - 0 violations at the 11th iteration (48 left after the 7th, against 25
       after the 7th and 6 after the 14th in the second build); the antenna
       repair passes left 1 signal net over the rule for the ECO stage.
   * - ECO
     - 62.2 (115.3)
     - Round 1: setup -0.274 ns, hold +0.039 ns, 25 slew or capacitance
       misses; 89 cells changed, 187 nets routed again. Round 2: setup
       +0.105 ns, 4 misses; 5 cells, 13 nets. Round 3: setup -0.083 ns
       (``u_ahb_registers.read_select[16]`` to ``ahb_hrdata[14]``), 4
       misses; 2 cells, 2 nets, two delay-chain trunk wires put back
       (``FLW-0073``). Final, on the flow's port budgets: setup -0.038 ns
       on the same path, hold +0.039 ns; 0 routing and 0 antenna
       violations.
   * - finish, GDS
     - 1.2
     - 25,672 cells, 432,103 um2.

The four slew misses left at the flow's limit of 0.75 ns are the
``scan_out[0]`` port and its last buffer (0.84 and 0.77 ns), of the same
kind as in release 1.1; sign-off's electrical check, which holds the kit's
limits, passes them.

Sign-off
--------

Partition, in ``make signoff``: SIGNOFF PASS, 30 checks. Setup +0.099 ns,
hold +0.034 ns, register skew 0.240 ns, port skew 0.107 ns, clock-pin slew
104.8 ps, IR drop 0.150% (1.81 mV), 32.0 mW, 24,963 cells: the second
build's figures, on the same database.

Top, ``signoff run --record`` in the release checkout at f05fcf5
(``/var/cache`` folder of its own): SIGNOFF FAIL, 29 passed, record not
compared. The antenna check failed on one item only: nothing failed under
the pending row ``thp_top:antenna`` any more, so the row had to go::

   FAIL  antenna      1 of 2 items passed, 123 s
           fail pending/*: nothing fails under the pending row thp_top:antenna: remove the row

Every other check passed. Setup +0.040 ns (``ahb_hready`` to
``u_ahb_registers.write_select[3]``, slow corner), hold +0.039 ns (fast),
clock-pin slew 117.0 ps, port skew 0.335 ns, IR drop 0.398% (4.78 mV),
165.6 mW, 25,672 cells, DRC 0. Bench mutants 28 of 30, control 20 of 20.
The record's figures went into ``runs/signoff.csv`` and the pending row was
removed (658f3d9).

The flow's final report read -0.038 ns on ``ahb_hrdata[14]`` where sign-off
reads +0.040 ns at its worst endpoint: the flow counts the AHB budgets from
the mean ``hclk`` arrival at the slow corner, sign-off from the register
nearest that mean (integration notes, section Port budgets). The top's setup margin at
sign-off is 0.040 ns, against 0.149 ns in the second build.

Scratch runs
------------

Both ran beside the build, on the second build's placed top (which the
third build's placement equals), in ``/var/cache`` folders of their own,
with the stage scripts of f05fcf5.

Trunk antennas after the global-route stage (6 threads). The trunk nets
are the only nets routed in detail at the end of that stage, so
``check_antennas -net`` on each of them reads their final Metal4: 0 of
1,143 trunk nets over the rule. With ``-verbose``, the largest cumulative
Metal4 ratio of a trunk input is 100.5
(``clock_delay_clock_tap_2_1_0/A`` on ``trunk_west_minus_4_net``), and
``clock_delay_gated_clock_tap_39_1_0/A``, the input that failed sign-off
at 294.2 in the second build, reads 60.4. On the second build's final
database the same reading gave 550.0, 371.6, 369.2, 316.3 and 294.2 at
five chain inputs, all ``sg13g2_buf_2``; OpenROAD and sign-off failed only
the last, since the others had a driver's diffusion on the same Metal4
piece, which raised the ratio they were allowed (113,088 for the first). That run's
spare flop ``spare_23_flop_1`` was FIRM after it.

North-west corner keep-out (6 threads; case ay). Two hard placement
blockages of 40 um round the corner of ``u_partition0``, one in the west
column beside it and one in the north strip above it, put in before the
spare clusters. Placement and the clock tree ran; the global route took
34 minutes and then stopped in the first repair's incremental reroute::

   [ERROR GRT-0183] Net clock_delay_clock_tap_11_1_8_net: heap underflow during 3D maze routing.

The keep-out was not taken, and its script is not committed.

Project checks
--------------

In ``make signoff`` after the two sign-off runs, on the build's databases
(``build/project_checks.txt``): every check passed but ``clock-tree``.

* ``clock-tree`` fails at one pin at the typical corner::

     FAIL clk tree-pin slew: 154 ps at u_partition1/clkbuf_0_clk/A, 1 of 12368 pins over (target: <= 150 ps)

  It is ``u_partition1``'s root buffer input, behind the top's pin buffer,
  which the clock-tree stage's trim had sized down to ``sg13g2_buf_8``
  (design review case ba). The second build's three pins pass: the ``hclk``
  tree's worst pin reads 111 ps (168 ps before), and no delay-chain input
  is over. Insertion 3.192, 1.992 and 1.364 ns and skew 0.446, 0.233 and
  0.138 ns at the slow, typical and fast corners; ``hclk`` skew 0.619 ns
  at the slow corner.
* ``flat-timing``: setup +0.040 ns (slow), hold +0.039 ns (fast); paths
  across the partition boundary +1.692 and +0.225 ns. ``flat-timing-test``
  passes all its cases.
* ``spare-distance-thp_top``: every spare fixed, tied and unloaded;
  farthest register 241.7 um on ``clk``, 241.5 um on ``hclk``. Partition
  187.7 um.
* ``scan-timing``: ``scan_enable`` reaches every scan-enable and clock-gate
  test-enable pin, with at least +19.550 ns of setup and +0.424 ns of hold;
  capture hold +0.034 ns.
* ``current-density``: largest ratio 0.253 (partition), 0.485 (top).
* ``utilisation`` 53.80%; ``cell-counts`` spares 1.92% and 2.96%;
  ``rule-reports``, ``scan-shift`` and ``four-state`` pass at both levels,
  and every bad-input test passes.

Release runs and hand-off
-------------------------

In the release checkout, each in a folder of its own:

* partition, ``signoff run --release`` at f05fcf5: SIGNOFF PASS, 30 checks;
* top, ``signoff run --release`` at 658f3d9 (record renewed, antenna row
  removed): SIGNOFF PASS, 31 checks;
* ``make handoff``, ``make handoff-check`` and ``make handoff-test``:
  21 files; 360 and 540 spare instances in each level's netlist and in
  every corner's SPEF; every damaged hand-off case fails as it should.

Not run
-------

* ``make signoff`` again at 658f3d9: the top's plain sign-off run in it
  would read the same databases as the ``--release`` run above.
* The stricter antenna deck on this build's GDS.
* The fourth release build (8035a89, case ba), started in a copy of this
  build's folder so that only the top's stages from the clock tree on run
  again, was not complete when this record was written.
