Release 1.1, fourth release build
=================================

The third release build (record Release 1.1, third release build) passed
the sign-off command and ``signoff run --release`` at both levels, and
every project check but the clock script, which read 154 ps at
``u_partition1/clkbuf_0_clk/A``, behind a partition pin buffer that the
top's clock-tree stage had trimmed to ``sg13g2_buf_8`` (design review case
ba). 8035a89 keeps every pin buffer at ``sg13g2_buf_16`` and trims by delay
cells alone. This build carries that change, on the frozen RTL, at 8
threads. The commits after 8035a89 up to 8a7070d change documents only.

Build
-----

``make signoff NUM_CORES=8 SIGNOFF_J=8`` in a fresh clone at 8a7070d with
``build/`` empty. Every partition database equals the third build's, byte
for byte (sha256 of ``1_synth.v`` to ``6_final.odb`` and of the four timing
views and the LEF): no partition input changed. The top's synthesis,
placement and global-route databases equal those of a preview run
described below, and so do its routed, ECO and final databases. The
whole run, both levels to GDS, both sign-off runs and the project checks,
took 3 hours 24 minutes.

The top, stage by stage (8 threads, with a second build beside it for most
of the time; the third build's times in brackets):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - stage
     - minutes
     - what it did
   * - clock tree
     - 2.5 (2.9)
     - The seven repeaters of the third build (``FLW-0129``). Balance: 422,
       90 and 28 delay cells in three passes. Pin buffers (``FLW-0069``):
       all four ``sg13g2_buf_16``, ``u_partition1`` 0.031 ns, the others
       0.009 ns or less from the latest partition. After the tree: setup
       +0.084 ns, hold +0.046 ns on placement parasitics.
   * - global route
     - 16.6 (24.6)
     - ``FLW-0048``: 1 cell given back its placement status after the
       antenna repair. Setup +0.059 ns, hold +0.044 ns.
   * - detailed route
     - 41.9 (56.9)
     - 0 violations at the 8th iteration (25 left after the 6th and 7th,
       48 after the 7th in the third build). Three antenna repair rounds,
       on 106, 3 and 2 nets over the rule, each routed clean and left one
       signal net over it (``u_power_monitor.energy[27]``) for the ECO
       stage.
   * - ECO
     - 31.4 (62.2)
     - Round 1: setup -0.350 ns, hold +0.036 ns, 47 slew or capacitance
       misses; 83 cells changed, 158 nets routed again. Round 2: setup
       +0.112 ns, 4 misses; 4 cells, 6 nets. Round 3 changed nothing.
       Final, on the flow's port budgets: setup +0.112 ns
       (``ahb_hrdata[19]``), hold +0.036 ns; 0 routing and 0 antenna
       violations.
   * - finish, GDS
     - 1.2
     - 25,647 cells, 431,838 um2.

The four slew misses left at the flow's limit of 0.75 ns are the
``scan_out[0]`` port and its last buffer, as in the third build; sign-off's
electrical check, which holds the kit's limits, passes them.

Sign-off
--------

Partition, in ``make signoff``: SIGNOFF PASS, 30 checks. Setup +0.099 ns
(``stage_valid[4]`` to ``u_schedule.g_unit[0].u_multiplier.stage_sum_q[17]``),
hold +0.034 ns, register skew 0.240 ns, port skew 0.107 ns, clock-pin slew
104.8 ps, IR drop 0.150% (1.81 mV), 32.0 mW, 24,963 cells: the third
build's figures, on the same database.

Top, in ``make signoff``: SIGNOFF PASS, 31 checks, the recorded figures
of ``runs/signoff.csv`` held without a renewed record. Setup +0.015 ns
(``u_ahb_registers.power[105]`` to ``ahb_hrdata[19]``, an output budget at
the slow corner), hold +0.028 ns (``u_power_monitor.result_sums[107]`` to
``u_status_snapshot.snapshot_sums[107]``, fast corner), clock-pin slew
120.3 ps, port skew 0.339 ns, IR drop 0.399% (4.78 mV), 165.6 mW, 25,647
cells, 431,838 um2, DRC 0. Bench mutants 28 of 30, control 20 of 20;
lines and branches 100%.

The flow's last ECO round read +0.112 ns at ``ahb_hrdata[19]`` where
sign-off reads +0.015 ns on the same port: the flow counts the AHB budgets
from the mean ``hclk`` arrival at the slow corner, sign-off from the
register nearest that mean (integration notes, section Port budgets). The
top's setup margin at sign-off is therefore 0.015 ns (0.040 ns in the third
build, 0.149 ns in the second).

Project checks
--------------

In ``make signoff`` after the two sign-off runs, on the build's databases
(``build/project_checks.txt``): every check passed.

* ``clock-tree``: the worst pin of the main-clock tree reads 130 ps at the
  typical corner (``wire15781/A``), and ``u_partition1/clkbuf_0_clk/A``,
  154 ps in the third build, 116 ps. ``hclk``: tree pins 104 ps, clock
  pins 120 ps (``spare_11_flop_1/CLK``). Insertion 3.202, 1.994 and
  1.358 ns and skew 0.459, 0.235 and 0.132 ns at the slow, typical and
  fast corners.
* ``flat-timing``: setup +0.015 ns (slow, ``ahb_hrdata[19]``), hold
  +0.028 ns (fast); paths across the partition boundary +1.438 and
  +0.199 ns. ``flat-timing-test`` passes all its cases.
* ``spare-distance``: farthest register 187.7 um in the partition; at the
  top 241.7 um on ``clk`` and 241.5 um on ``hclk``, every spare fixed,
  tied and unloaded.
* ``scan-timing``: ``scan_enable`` reaches every scan-enable and clock-gate
  test-enable pin, with at least +19.322 ns of setup and +0.424 ns of hold;
  capture setup +24.110 ns, hold +0.028 ns.
* ``current-density``: largest ratio 0.253 (partition), 0.486 (top).
* ``utilisation`` 53.80%; ``cell-counts`` spares 1.92% and 2.96% (360 and
  540 cells); ``rule-reports``, ``scan-shift``, ``four-state`` and
  ``clock-branch-test`` pass, and every bad-input test passes.

Scratch run: the SRAM's pin metal in the flow's antenna check
-------------------------------------------------------------

To test the fix of case bb we built the partition alone once more, in a
scratch clone of 8a7070d with one change to the flow's setup script, at 4
threads (62 minutes, the synthesis netlist reused). The installed OpenROAD
takes a macro input's ratio as the routed metal over the LEF's gate area:
38.71 / 0.20085 = 192.75 on ``A_ADDR[7]``. The change reads the SRAM's LEF
from a run-time copy in which each pin's gate area is lowered by the sum of
its ANTENNAPARTIALMETALAREA over the technology LEF's ratio of 200, with a
floor of 0.01 um2 (285 gate areas lowered). With that copy,
``check_antennas`` on this build's final database flags exactly the five
pins of case bb and no other net (278.98 on ``A_ADDR[7]``).

On the scratch build the global-route stage's repair then cut the long
runs into ``A_ADDR[7]``, ``A_ADDR[4]`` and ``A_ADDR[3]`` with Metal4
jumpers just below the SRAM's edge, which leave 0.7 to 1.6 um2 of Metal2
on the gate, and moved ``A_ADDR[0]``'s run to Metal4. ``A_ADDR[0]`` and
``A_WEN`` got diodes, joined at Metal3, in the open rows under SRAM0 (none
in the keep-out).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - this build
     - scratch build
   * - stricter deck, markers (worst ratio)
     - 52 (255.8)
     - 0 (199.5 on a standard-cell net, 192.3 on an SRAM pin)
   * - kit's antenna deck, markers
     - 0
     - 0
   * - diodes in the final layout (on SRAM inputs)
     - 87 (5)
     - 118 (8)
   * - setup at the slow corner, flow's final report
     - +0.088 ns
     - +0.140 ns
   * - hold at the slow and fast corners
     - +0.037, +0.039 ns
     - +0.041, +0.039 ns
   * - cells, cell area
     - 24,963, 383,404 um2
     - 24,998, 383,646 um2

Most of the extra diodes are on standard-cell nets of the route and ECO
stages' repair rounds, whose route changed. Sign-off, the partition's views
and the top were not run on the scratch build, and the change is not
committed: it changes an input of every stage at both levels, so it goes
in with the next full build. Two points stay with it. The three worst pins
were cleared by the router's choice of jumpers, and a diode joined above
the flagged layer would leave a flag that the route and ECO stages retry
for three rounds each. The route stage's checks report the antenna count
left after those rounds but do not stop on it.

Preview run
-----------

Beside this build, the third build's folder was copied and ``make signoff``
run in it at 8035a89 (then at 8a7070d), so that only the top's stages from
the clock tree on ran again. Its top databases from global routing on are
byte for byte this build's, and its sign-off runs and project checks gave
the same results, so they are not repeated here. Its top sign-off passed
the recorded figures without a renewed record.

Mutant survivors
----------------

The sign-off runs of this build leave the same mutant survivors as the
third build's: at the top two of 30 (control 20 of 20), and in the
partition's control draw four by the design's bench alone, which drives
the partition through the top (16 of 20, the bar 14), and one with the
partition's own bench. We read each against the RTL to see whether any
bench at its level could catch it.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - level, mutant
     - change
     - why no test at that level reaches it
   * - top, 7
     - ``u_coef_update.sending`` stuck at 1 in ``send``
     - ``send`` then stays high for the eight settle cycles after the fifth
       beat and sends beats with word 5. No partition collects word 5
       (``coefficient_store`` decodes 0 to 4, and only word 4 starts the
       SRAM write), and the index that each such beat loads is the one
       already held, so no output changes.
   * - top, 15
     - ``u_distributor.u_sequence_counter.value[9]`` stuck at 0 in the
       saturation test
     - ``SEQUENCE_COUNT`` would stop at 0xFFFFFDFF instead of 0xFFFFFFFF.
       Reaching it takes over 4.29e9 sequence errors, 36.6 s of beats at
       the full rate, which the bench would take hours to simulate; all
       its runs together get 40 s.
   * - partition, 98 and 107
     - ``coef_write`` stuck at 1 in the collect enables of words 2 and 3
     - The register of word 2 or 3 then also loads while another
       partition's beats, or the last word of an aborted set, stand on the
       shared port. Every set that reaches an SRAM sends all five words,
       word 4 last to start the write, so such a register is loaded again
       by its own beat before the write and no output changes. The
       partition's own bench, which drives the port outside the top's
       order, catches both.
   * - partition, 105
     - ``u_combine.line_valid`` stuck at 1
     - The top leaves each partition's ``line_valid`` unread, since the
       merge works on a fixed schedule, so the design's bench cannot see
       it. The partition's own bench checks the port and catches it.
   * - partition, 108
     - ``coef_word == 4`` stuck at 1 in the collect enable of word 4
     - The word-4 register then loads on every beat of its partition, but
       word 4 is the last beat of a set and starts the SRAM write, so the
       register holds the right word whenever the SRAM takes it. Only a
       beat of the same partition in the one or two cycles between word 4
       and the write would show it; the top sends the next set after eight
       settle cycles at the earliest, and such a beat would corrupt the set
       in the unmutated design too.

Stricter antenna deck on SRAM0's pins
-------------------------------------

The kit's antenna deck takes a net's driver as protection at every layer,
whether or not the layer that joins it is built yet. A copy of the deck
that counts, at each layer, only the diffusion joined at or below it
(KLayout, a run-time copy of the kit's deck) reads 52 markers on the
partition's GDS (the third build's file, whose database this build's
equals), all on five gates inside SRAM0
(``u_store.g_memory[0].u_sram.u_macro``). We traced each gate to its pin
with a layer-by-layer extraction of the SRAM's layout and the partition's
wires:

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 18 16 16

   * - pin
     - net
     - metal on the gate at the flagged layer (um2)
     - driver joins at
     - stricter deck
     - OpenROAD
   * - ``A_ADDR[7]``
     - ``net11179``
     - Metal2: 12.49 in the SRAM, 38.71 routed
     - Metal3
     - 255.8
     - 192.75
   * - ``A_ADDR[0]``
     - ``net11184``
     - Metal2: 8.97, 38.67
     - Metal3
     - 238.1
     - 192.55
   * - ``A_ADDR[4]``
     - ``net11181``
     - Metal2: 12.27, 35.86
     - Metal3
     - 240.5
     - 178.55
   * - ``A_ADDR[3]``
     - ``net11182``
     - Metal4: 37.13 routed, with 4.25 of Metal3 below
     - Metal5
     - 207.8
     - 187.49
   * - ``A_WEN``
     - ``net11185``
     - Metal4: 37.03 routed, with 3.15 of Metal2 below
     - Metal5
     - 201.9
     - 186.33

Each gate is 0.20085 um2, the pin's gate area in the SRAM's LEF, and the
rule is 200 (the kit's guidance lets up to 220 stand). The routed piece is
one vertical wire of 178 to 192 um straight into the pin: SRAM0's address
and control drivers stand east of the partition's north-west keep-out, and
their nets cross it in one run on the pin's layer. The other four SRAMs
have their drivers in the rows beside their pins and read 169 at most, and
no tied pin reads over 126.

For the three Metal2 gates the stricter count is the physical one: when
Metal2 is etched, the wire reaches only the gate, since the driver joins
through Via2 and Metal3. OpenROAD counts layer by layer too, but leaves out
the macro's own metal on the pin (its LEF ANTENNAPARTIALMETALAREA, up to
14 um2 or 70 ratio points here), so neither the flow's repair nor its check
saw these nets. The existing repair diode on ``A_ADDR[0]`` joins through
Metal3 and does nothing at the Metal2 etch.

On a copy of the GDS alone, five ``sg13g2_antennanp`` in the keep-out
beside the five wires, each joined on the wire's own layer, took the
stricter deck from 52 markers to 0. DRC and LVS were not run on that copy,
and the database was not changed. The fix is design review case bb.

The same deck on the top's GDS of the preview run below, whose database
this build's equals (10 minutes), reads the partition's
markers above and three top gates just over 200: 201.7 at ``hold15998``
(a delay cell on ``ahb_hwdata[20]``), 201.0 at ``place13982`` and 200.4 at
``place14468``, within the 220 that the kit's guidance lets stand. The
trunk input that read 294.9 in the second build is not among them.

Release runs, hand-off and base digests
---------------------------------------

In the release checkout at 8a7070d, each in a folder of its own:

* partition, ``signoff run --release``: SIGNOFF PASS, 30 checks;
* top, ``signoff run --release``: SIGNOFF PASS, 31 checks;
* ``make handoff``, ``make handoff-check`` and ``make handoff-test``:
  21 files; 360 and 540 spare instances in each level's netlist and in
  every corner's SPEF; every damaged hand-off case fails as it should.

``make fingerprint-LEVEL`` on this build's final databases, the base that
a metal-only ECO release of release 1.1 must rebuild:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - instances
     - sha256 of the base layers
   * - thp_partition
     - 57,084
     - ``44d7b52459e6236088be01f373123f5de037ba6389819938d504f1dc69b8988b``
   * - thp_top
     - 121,121
     - ``6e6db3acb1858bec265ad48484ed50b396799cd20f6ded56fb83e1c135602f83``

The digests of the first release build (57,083 and 121,418 instances),
which README gave until now, no longer apply.

Not run
-------

* DRC and LVS on the GDS copy with the five diodes.
