Release 1.2, release build
==========================

Release 1.2 is metal revision 1 of release 1.1: the partition's SRAM0
antenna repair and the top's COMMIT_DONE interrupt, both in metal on
release 1.1's base layers (records Release 1.2, partition and top). This is
its ``make signoff`` from a clean checkout.

.. image:: images/eco_1_2_build_top_changed_nets.png

.. image:: images/eco_1_2_build_partition_changed_nets.png

The pictures show the changed nets of the build's patched databases
(``make eco-picture-LEVEL``, whole extent): at the top the patch's nets in
the north-west corner and the long nets routed again down the west column,
in the partition the five SRAM0 inputs between SRAM0 and SRAM4.

Build
-----

``make signoff NUM_CORES=8 SIGNOFF_J=8`` in a fresh clone at c4a8de5 with
``build/`` empty. The release's inputs at c4a8de5 are those of the trials:
the two patches, the RTL patch, the ECO configurations, the flow and the
checks.

Release 1.1 was unpacked from 8a7070d under ``build/base`` and built on 8
threads. Every database of the partition, from synthesis to
``6_final.odb``, equals release 1.1's fourth build byte for byte, and so do
the top's synthesis, floorplan and placement. The top's clock-tree stage
did not (design review case bk). On the same inputs it mirrored five
buffers otherwise (``trunk_partition_plus_2`` MY for R0, ``wire14975`` to
``wire14977`` and ``wire15144``, ``wire15145``), with ``DPL-0020`` counting
11,290 mirrored instances against 11,289.

A script outside the repository compared each of the top's stages with the
fourth build's as it landed. The first difference stopped the build by
hand, and a driver script then stopped it on each further difference,
removed the stage and started ``make signoff`` again. The clock-tree stage
differed in three runs and matched in the fourth, and every later stage
(global route, detailed route, ECO, finish) matched at its first run, so
every database of both levels equals release 1.1's. Each level's base GDS
differs from release 1.1's only in the write dates of its library and
structure headers.

9690bda puts this comparison into ``make signoff`` itself
(``scripts/base_stages.sh``, up to six runs a stage,
``eco/release_1_1_stages.txt``). In this build's checkout, brought to
dbd5aec, ``make release-fingerprint release-rtl`` read all 12 stages of the
base equal at the first attempt, and the fingerprint and the RTL patch
passed (43 s).

.. list-table:: Base stages, minutes on 8 threads (the fourth build's in brackets)
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - partition
     - top
   * - placement
     - 1.6 (4.4)
     - 2.2 (5.3)
   * - clock tree
     - 1.2 (2.1)
     - 1.4 a run, four runs (2.5)
   * - global route
     - 2.1 (4.3)
     - 11.2 (16.6)
   * - detailed route
     - 12.8 (23.2)
     - 34.7 (41.9)
   * - ECO
     - 7.5 (11.9)
     - 26.6 (31.4)

The fourth build ran with a second build beside it for most of its time.

Timeline (UTC, 27 and 28 December): the first start at 23:11, the
partition's base done at 23:37, the last restart at 23:48:49, the top's
base done at 01:03, both base sign-off runs and release 1.1's checks done
at 01:55, the partition's patch and sign-off at 02:07, the top's patch
(14.9 minutes) and sign-off at 02:41, the project's checks at 03:23.
The last start's ``build/signoff_time.txt`` reads 3 h 34 min (12,871 s);
from the first start the build took 4 h 12 min.

Base
----

* ``signoff-base``: release 1.1's own ``make signoff`` in ``build/base``
  passed. Partition SIGNOFF PASS (30 checks), setup +0.099 ns, hold
  +0.034 ns; top SIGNOFF PASS (31 checks), setup +0.015 ns, hold
  +0.028 ns, the fourth build's figures. Every one of release 1.1's 26
  project checks passed.
* ``base-fingerprint``: both levels equal ``eco/release_1_1_base.txt``
  (partition 57,084 instances, top 121,121).
* ``rtl-patch``: ``eco/release_1_2_rtl.patch`` on the base's sources
  equals ``rtl/`` and ``tb/``.

Patches and sign-off
--------------------

The partition's patched database, netlist, views and LEF, and the top's
resynthesised netlist, patched database, netlist and views, equal those of
the final trials byte for byte (records Release 1.2, partition and top,
trial t6); the parasitics differ in their date line alone.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - ``signoff/thp_partition_eco.toml``
     - ``signoff/thp_top_eco.toml``
   * - verdict in ``make signoff``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - ``signoff run --release`` (own folder)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - ``frozen``
     - cells added, removed, resized and moved 0; nets rerouted 6; base
       layers, clock tree, ports, pins, pin order, outline, TopVia1 and
       TopMetal1 unchanged
     - cells added, removed, resized and moved 0; nets rerouted 97; the
       same, and TopVia2 and TopMetal2 unchanged
   * - setup, hold
     - +0.099 ns, +0.033 ns
     - +0.014 ns (``ahb_hrdata[14]``), +0.028 ns
   * - ``equiv``
     - against the base's synthesis
     - 2,869 of 2,869 registers, 148 of 148 outputs and 580 of 580 macro
       inputs proved equal to the resynthesised top
   * - clock-pin slew, port skew
     - 105.2 ps, 0.107 ns
     - 120.5 ps, 0.339 ns
   * - IR drop, power
     - 0.151% (1.81 mV), 32.0 mW
     - 0.399% (4.78 mV), 165.6 mW
   * - bench
     - 117.51 Mtone/s, 22 cycles; lines and branches 100%; mutants 100%
       all, 95% control
     - 117.51 Mtone/s, 22 cycles; lines and branches 100%; mutants 28 of
       30, 20 of 20 control

The changed ports at the top, read on sign-off's parasitics with the
reference registers that sign-off names (slow corner, setup; fast corner,
hold): ``ahb_hrdata[0]`` +0.553 and +0.168 ns, ``ahb_hrdata[2]`` +0.067 and
+0.381 ns, ``irq`` +3.837 and +0.183 ns, as on the trial.

Project checks
--------------

In ``make signoff`` after the sign-off runs, on the patched databases
(``build/project_checks.txt``), every one of the 32 verdicts passed:
``signoff-base``, ``base-fingerprint``, ``signoff-thp_partition_eco``,
``rtl-patch``, ``signoff-thp_top_eco`` and the 27 checks below. The build at c4a8de5 ran
no ``base-stages-test``, which 9690bda adds to the list.

* ``release-scan-shift``: the partition's four chains of 583 flops and the
  top's 20 chains shift every bit; the top's ``hclk`` chain
  (``scan_in[19]``) holds 620 flops, 618 in release 1.1, and every chain is
  traced as the ECO's scan report gives it.
* ``release-flat-timing``: setup +0.014 ns (slow, ``ahb_hrdata[14]``),
  hold +0.028 ns (fast); paths across the partition boundary +1.437 ns of
  setup and +0.199 ns of hold (+1.438 and +0.199 ns in release 1.1).
* ``release-clock-tree``: insertion 3.202, 1.994 and 1.358 ns at the slow,
  typical and fast corners; the worst tree pin 130 ps at the typical corner
  (``wire15781/A``), ``hclk`` tree pins 104 ps and clock pins 120 ps
  (``spare_11_flop_1/CLK``), as in release 1.1.
* ``release-utilisation``: 53.80%.
* ``release-cell-counts``: the partition's free spares 359 cells, 1.92% of
  the logic cell area, with ``spare_17_diode`` in use; the top's 517, 2.85%,
  with 23 spares in use counted as logic.
* ``release-spare-distance``: farthest register 187.7 um in the partition;
  at the top 241.7 um on ``clk`` and 241.5 um on ``hclk``. The check counts
  a cluster by its place, whether or not its flop is in use.
* ``release-current-density``: largest ratio 0.253 (partition), 0.486
  (top).
* ``release-scan-timing``: ``scan_enable`` reaches every scan-enable and
  clock-gate test-enable pin (12,195 and 100 flat), with at least
  +19.320 ns of setup and +0.423 ns of hold; capture hold +0.028 ns.
* ``release-antenna-layers``: 0 markers at both levels against 200.
* ``release-rule-reports``, ``four-state``, ``clock-branch-test`` and every
  bad-input test pass.

Hand-off
--------

``make handoff handoff-check`` in the same checkout after the build (1 min
6 s): 21 files, 254 MB, from the patched databases; every view check
passed, with 360 and 540 spare instances in the netlists and every SPEF.
The top's pin order file equals release 1.1's fourth build's byte for
byte.

The integration notes' pin table (``doc/pin_order.inc``) did not match it.
It was last written before release 1.1, and 186 of its rows named other
pins on the east, north and south edges (design review case bl). The
table is written again from this hand-off. A new view check holds the
table to the one that the pin order file gives. Run on this hand-off, it
failed on the old table (186 lines, the first at line 127) and passes on
the new one.
