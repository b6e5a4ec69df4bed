Release 1.2, partition: SRAM0's input antennas in metal
=======================================================

Release 1.1's partition passes sign-off's ``antenna`` check and the kit's
antenna deck, but a copy of the kit's deck that counts at each layer only
the diffusion joined at or below it reads five SRAM0 inputs over the rule of
200 (design review case bb). Each of the five nets crosses the north-west
keep-out in one run of 178 to 192 um on the pin's layer, and its driver
joins only through the layer above. OpenROAD leaves out the SRAM pin's own
metal (its LEF ANTENNAPARTIALMETALAREA, up to 14 um2), so the flow's repair
never saw them.

Release 1.2 repairs them with metal alone, on release 1.1's routed
partition (commit 8a7070d, the fourth release build's databases).

.. image:: images/eco_1_2_partition_changed_nets.png

The picture shows the five nets below SRAM0 (``make
eco-picture-thp_partition``), from the drivers east of the keep-out to the
pins on SRAM0's south edge.

Flow changes
------------

- Macros are read from a run-time LEF copy in which each gate area is
  lowered by the pin's own metal over 200 (FLW-0131, FLW-0132). The
  metal-ECO stage, which reads a routed database rather than LEF, sets the
  same models on the loaded SRAM masters (FLW-0134 to FLW-0137). With the
  lowered models ``check_antennas`` reads exactly the five pins on the
  unchanged base, and none with the kit's.
- The route, ECO and metal-ECO stages stop when ``check_antennas`` still
  reports a net after their repair rounds (FLW-0133).
- The patch language gains ``reroute NET``, which routes a net again with
  its pins unchanged. The incremental global route only reroutes a net whose
  pins moved, so the verb takes one load off in the patch's session and puts
  it back in a second one. Done in one session, the net kept its old guides
  and ``repair_antennas`` then died with signal 11.
- After the incremental global route the stage runs ``repair_antennas
  -jumper_only -ratio_margin 10``. The router inserts jumpers only while no
  net has a detailed route, so every net that keeps its wire is held special
  during the step. The stage checks the cell count after it (FLW-0142).

Patch
-----

``eco/thp_partition_antenna.patch`` reroutes the four address nets and
joins ``spare_17_diode``, the diode of the SRAM0-strip cluster nearest the
pins (445.44, 763.56), to the write-enable net. ``A_WEN``'s driver joins only
through Metal5, and a jumper over its Metal4 run would need TopMetal1, so a
jumper cannot serve there.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 18 40 30 12

   * - trial
     - patch
     - result
     - stage time
   * - t1
     - reroute of all five nets
     - stopped, ``[ERROR FLW-0124] 0 pins without their wire, 1 antenna
       violations``: ``A_WEN`` at Metal4 456.08 against 200
     - 3 min 24 s
   * - t2
     - t1 with the diode on ``A_WEN``'s net
     - stopped, FLW-0140: a rerouted net's pins may not change
     - 5 s
   * - t3, final
     - the patch above
     - passed; two runs gave byte-identical databases and DEF
     - 4 min 30 s

The final stage's own lines::

    [INFO FLW-0137] antenna models of 284 macro pins set from the lowered copies
    [INFO FLW-0113] 5 edits read from thp_partition_antenna.patch
    [INFO FLW-0120] 6 nets changed, 6 of them to route
    [INFO FLW-0141] 4 nets routed again with their pins unchanged
    [INFO GRT-0012] Found 3 antenna violations.
    [INFO GRT-0302] Inserted 3 jumpers for 3 nets.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0125] setup 0.088 ns at slow, hold 0.039 ns at fast, 0 slew and 0 capacitance violations

Antennas per pin
----------------

Readings are the worst cumulative ratio of the pin's gate under the stricter
copy of the kit's deck, generated at run time by the recipe of the sign-off
command's closing guide. ECO readings below 200 come from copies with the
limit lowered to 100 and 20.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 56

   * - pin
     - net
     - base
     - ECO
     - repair
   * - ``A_ADDR[7]``
     - net11179
     - 255.8
     - 66.1
     - the long run moved to Metal4, driver joined at Metal4
   * - ``A_ADDR[0]``
     - net11184
     - 238.1
     - 77.8
     - Metal4 jumper at x 400.32, y 763.1 to 777.4
   * - ``A_ADDR[4]``
     - net11181
     - 240.5
     - 65.5
     - Metal4 jumper at x 408.96, y 785.0 to 806.4
   * - ``A_ADDR[3]``
     - net11182
     - 207.8
     - 21.7
     - run moved to Metal2, Metal4 jumper at x 405.60, y 789.6 to 806.4
   * - ``A_WEN``
     - net11185
     - 201.9
     - below 20
     - ``spare_17_diode`` joined by Metal2

The stricter deck reads 52 markers on the base and none on the ECO's GDS
(202 s). The kit's own deck reads none on either. With the limit at 100 the
ECO's worst gate is 197.6, on a standard cell, and ``A_MEN`` stays at 187.0
as on the base.

Timing and sign-off
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - base
     - ECO
   * - flow, setup slow / hold fast (ns)
     - +0.088 / +0.039
     - +0.088 / +0.039
   * - sign-off, setup (ns)
     - +0.0986
     - +0.0986
   * - sign-off, worst hold (ns, shift, slow)
     - +0.0344
     - +0.0332
   * - power, IR drop
     - 32.026 mW, 0.1504%
     - 32.027 mW, 0.1506%
   * - wire length, vias
     - 1,358,683 um, 170,213
     - 1,358,610 um, 170,221

``signoff run signoff/thp_partition_eco.toml`` (13 min at 4 jobs) passed 31
checks and stopped on ``record`` alone, since ``runs/signoff.csv`` had no row
for the new configuration. A run with ``--record`` gave ``SIGNOFF PASS
thp_partition_eco: 31 passed; not applicable: levels, faults, record``.
``frozen`` passed its eight items with cells_added, cells_removed,
cells_resized and cells_moved at 0 and nets_rerouted 6 (the five nets and the
diode's former tie net). DRC ran without the kit's density rules.

The stage was run again once it traced the scan chains and reported the
changed nets' coupling: the database and DEF were byte for byte the same,
and its scan report gives the four chains their 583 flops. On the release
1.2 RTL the configuration passed again (``SIGNOFF PASS thp_partition_eco: 31
passed``, the recorded figures within their bars) and ``signoff run
--release`` passed.

Each new stop of the flow was seen to fire once on a bad input: FLW-0133 on
the base read with the lowered models, FLW-0134 to FLW-0136 on LEF copies
with a renamed macro, a renamed pin and a second oxide model, and FLW-0138 to
FLW-0140 and FLW-0143 on bad patches.

Open
----

- The fourth release build's top ended its route stage with one antenna
  violation, which its ECO stage cleared. With FLW-0133 that build would have
  stopped at the top's route stage, so the next full-layer build can stop
  there too.
- The jumper step and the reroute verb rest on this OpenROAD's behaviour
  (special nets are neither checked nor counted as routed, and the
  incremental route needs a pin move).
- Not run here: the density rules, the project's checks on this build (in
  the release build's record), a full-layer build with the new flow files.
