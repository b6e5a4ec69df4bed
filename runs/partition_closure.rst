Partition timing closure through routing
========================================

The first routed trial of the partition failed setup by 1.12 ns at sign-off
(slow corner, maximum RC) after the flow's own final report had shown
-0.56 ns. Its worst path had two ``sg13g2_buf_1`` cells driving 0.25 pF each
(0.97 and 1.24 ns), on nets that ran round the gain SRAM. Four causes were
found and fixed, each judged at global routing before any detailed route.

* The flow estimated wires with the kit's nominal RC, while sign-off extracts
  the slow corner at 1.12 times nominal and the fast at 0.88. The flow now
  scales its estimates per corner the same way, and extracts the routed
  database the way sign-off does.
* The library allows 2.5 ns of slew, and repairs left weak buffers on long
  nets at 1.7 to 2.1 ns. The flow repairs to 0.75 ns; the SDC keeps the
  library's limit.
* With that change the placer still spread one multiplier over both strips
  beside the gain SRAM: in global routing a single-load net of 0.46 pF joined
  ``u_schedule.g_unit[1]`` gates north of the SRAM to their registers south of
  it (setup -0.235 ns, the route stage refused to start). The north strip is
  now a placement keep-out except SRAM0's capture rows and the coefficient
  port (dark area in the picture).
* Nets that the repairs create are timed on estimates until the next
  extraction. A new ECO stage repairs the routed database on its extracted
  parasitics in up to two rounds. In the first version a single round with
  ``repair_design`` built a fanout tree on ``scan_enable`` whose new nets had
  no parasitics: after routing it read -1.217 ns. The second round now times
  those nets as routed.

Two sign-off misses of the run before this one were fixed in the flow as
well: SRAM output nets over the 64 fF limit now get a buffer beside the pin
in the ECO stage, and clock leaf nets whose registers span more than 100 um
are split in two after the tree is built (a leaf net of the ``late_hold``
gated tree spanned 300 x 490 um across the gain SRAM and gave 283 ps of
clock slew at the typical corner). Each SRAM clock pin has its own leaf
buffer at the flops' depth.

Experiments at global routing
-----------------------------

Slow corner with the 1.12 RC factor, 4 threads each.

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS (ns)
     - clock tree WNS (ns)
     - global route WNS (ns)
     - verdict
   * - RC scaling alone
     - +0.086
     - +0.069
     - -0.082
     - multiplier spread north and south of the gain SRAM
   * - keep-outs in the middle of both west strips, density 0.68
     - -0.012
     - -0.803
     - not run
     - worse: both strips thin and crowded
   * - inclusive region for the coefficient write registers
     - stopped
     - 
     - 
     - placement stopped in ``repair_timing`` (RSZ-2008)
   * - north strip keep-out, density 0.68
     - +0.692
     - +0.220
     - +0.005
     - taken

Final run
---------

8 threads, from the committed flow. Slack is at the slow corner with the
1.12 RC factor (setup) and the fast corner with 0.88 (hold).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS (ns)
     - hold (ns)
     - insertion / skew slow (ns)
     - overflow, DRC
   * - placement
     - 88 s
     - +0.310 / 0
     - -0.663 (ideal clocks)
     - -
     - -
   * - clock tree
     - 49 s
     - +0.323 / 0
     - +0.045
     - 2.233 / 0.319
     - -
   * - global route
     - 83 s
     - -0.079 / -0.119
     - +0.050
     - 2.426 / 0.380
     - 0 overflow
   * - detailed route (extracted)
     - 913 s
     - +0.173 / 0
     - +0.021
     - -
     - 0 violations
   * - ECO, two rounds (extracted)
     - 537 s
     - +0.208 / 0
     - +0.031
     - 2.391 / 0.398
     - 0 violations, 0 antenna

The ECO's first round put buffers on SRAM2's ``A_DOUT[33]`` and
``A_DOUT[51]`` and changed 18 cells; the second changed 5. Standard-cell area
is 381,605 um2 (59.6% of the rows), against 378,399 um2 before the two fixes.

.. image:: images/partition_closure_final.png

Global-route congestion (no overflow on any layer, 29.8% of the resources
used):

.. image:: images/partition_closure_congestion.png

Left open
---------

* Main-clock trunk nets still have 3.4 mm of wire on Metal2 and Metal3
  against 55.5 mm on Metal4 and Metal5 (route summary), of which the rule
  report counts 3.0 mm in 495 pieces beyond pin access. The global route
  keeps the trunks on their layers (9 guides off them); the detailed router
  leaves the guides near pins and beside the SRAMs.
* The flow's 0.75 ns slew target is missed on 4 pins after the ECO, the
  worst 0.95 ns on a coefficient write net; sign-off's limit is the
  library's.
