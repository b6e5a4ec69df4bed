Release 1.2, top: COMMIT_DONE from the spares
=============================================

Release 1.2 adds the COMMIT_DONE interrupt (IRQ_STATUS bit 2, enabled by
IRQ_ENABLE bit 2) and the metal revision in the ID register (0x54480101) to
release 1.1's top, with the spare cells and metal alone. The patch is
``eco/thp_top_commit_done.patch``, applied by ``make metal-eco`` to the
fourth release build's top (commit 8a7070d) against the partition's own
metal-only ECO (record Release 1.2, partition). The RTL change and the
bench that failed on release 1.1's RTL are in the record Release 1.2:
COMMIT_DONE interrupt, bench before RTL.

.. image:: images/eco_1_2_top_changed_nets.png

The picture shows the changed nets over the top's north-west corner
(``make eco-picture-thp_top``): the set term from cluster 11 beside the
commit requester in the west column, the flag in cluster 25 and the enable
and read data in cluster 26 among the AHB slave's registers.

Mapping the change
------------------

The two new registers take the ``hclk`` spare flops of clusters 25 and 26.
COMMIT_PENDING falls at the edge after the requester's request and its
synchronised acknowledge are both 1, so that pair sets the flag. The
acknowledge synchroniser resets to 1 on a flop that resets to 0, so its Q
(``_00118_``) is the inverted acknowledge. The read data's new terms enter
the input of the read mux's last gate with the most slack: on release 1.1,
at sign-off's reference, ``ahb_hrdata[2]`` had +0.079 ns on its critical
input and over 2 ns on ``_15054_/C``, and ``ahb_hrdata[0]`` +0.557 ns with
over 2 ns on ``_15111_/C``. The plan's section on release 1.2 lists the
spares used.

Trials
------

Each trial ran the whole metal-ECO stage on a copy of the base.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - trial
     - patch
     - result
   * - t1
     - flops of clusters 25 and 27, each net driven from where it stood
     - stopped, ``[ERROR FLW-0124] 0 pins without their wire, 2 antenna
       violations`` (``overrun_flag`` to cluster 27 at 229, ``commit_done``
       at the delay cell ``hold16351``); new branches on ``buf_1`` and
       ``o21ai_1`` drivers slewed up to 1.30 ns
   * - t2
     - flops of clusters 25 and 26, the set term formed in cluster 11 and
       driven by its ``buf4``, taps of existing ``HWDATA[2]`` buffers
     - stopped on one antenna violation (``commit_done``, Metal3 252);
       flow slack on ``ahb_hrdata[2]`` within 5 ps of the base
   * - t3
     - t2, the stage's new jumper repair, and the three top gates over
       the stricter antenna reading (a spare diode, two nets rerouted)
     - stopped: the router put two jumpers on ``commit_done``, which left
       ``hold16351/A`` on a Metal3 island at 215
   * - t4
     - t3 and cluster 25's diode on ``commit_done``
     - stopped: the diode joined elsewhere, ``hold16351/A`` at 228
   * - t5
     - t4 and cluster 25's ``buf4`` ahead of the scan branch to
       ``hold16351``
     - the stage passed; sign-off failed ``goals``: ``cells_added: 1``,
       the spare tie-high that the inverter of bit 0 used. With no net on
       its output in the base it is no cell to the ``frozen`` count
   * - t6
     - t5 with the design's tie-high ``net109`` for that inverter
     - passed; this is the committed patch

The stage's own lines from t6 (14 min 32 s at 8 threads, GDS 6 s, views
26 s)::

    [INFO FLW-0113] 93 edits read from thp_top_commit_done.patch
    [INFO FLW-0120] 53 nets changed, 52 of them to route
    [INFO FLW-0141] 2 nets routed again with their pins unchanged
    [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0149] scan chain scan_in[19]: 620 flops (base 618)
    [INFO FLW-0125] setup -0.051 ns at slow, hold 0.020 ns at fast, 14 slew and 0 capacitance violations

The flow's setup figure is its own reading of the port budgets, which now
derate the mean ``hclk`` arrival as sign-off derates its reference
register. On the unchanged base it reads -0.049 ns at ``ahb_hrdata[19]``,
where sign-off reads +0.015 ns, so it errs by about 0.06 ns on the safe
side, where release 1.1's form read +0.112 ns. The slew count is against
the flow's repair target of 0.75 ns, not the library's limit.

Timing at sign-off
------------------

Sign-off's own slack on the patched top was +0.014 ns setup and +0.028 ns
hold. The slack of each changed port was read by OpenSTA on sign-off's
parasitics and SDC, one corner a session as sign-off times them; on the
base the same reading gives sign-off's recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - endpoint
     - setup, base
     - setup, ECO
     - hold, base
     - hold, ECO
   * - ``ahb_hrdata[0]``
     - +0.557
     - +0.553
     - +0.149
     - +0.168
   * - ``ahb_hrdata[2]``
     - +0.079
     - +0.067
     - +0.381
     - +0.381
   * - ``irq``
     - +3.837
     - +3.837
     - +0.183
     - +0.183
   * - worst path
     - +0.015 (``ahb_hrdata[19]``)
     - +0.014 (``ahb_hrdata[14]``)
     - +0.028
     - +0.028

Setup is at the slow corner and hold at the fast one, in ns. The router
moved wires beside the new ones, which cost ``ahb_hrdata[14]`` 8 ps
(+0.022 to +0.014 ns) and ``ahb_hrdata[2]`` 12 ps on paths that the patch
does not change; ``ahb_hrdata[19]`` gained 46 ps. The coupling of every
changed net is in the stage's ``metal_eco_coupling.txt``. The largest, at
the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - net
     - total (pF)
     - coupling (pF)
   * - ``net14664`` (a ``HWDATA[2]`` buffer's net, one new load)
     - 0.200
     - 0.098
   * - ``net2365`` (``HWDATA[2]``, one new load)
     - 0.124
     - 0.066
   * - ``u_ahb_registers.read_select[0]``
     - 0.096
     - 0.056
   * - ``u_ahb_registers.irq_enable[2]``
     - 0.090
     - 0.052
   * - ``u_ahb_registers.commit_done``
     - 0.089
     - 0.045

Sign-off
--------

``signoff run signoff/thp_top_eco.toml --record`` on t6, against the
partition's ECO sign-off of the same RTL (26 min at 8 jobs)::

    SIGNOFF PASS thp_top_eco: 31 passed; not applicable: lock, faults, record

The run wrote the configuration's figures into ``runs/signoff.csv``
(setup +0.0140 ns, hold +0.0276 ns, 165.6 mW).

``frozen`` passed its ten items (base layers, clock tree, ports, pins, pin
order, outline and the four grid layers above Metal5) with cells_added,
cells_removed, cells_resized and cells_moved at 0 and nets_rerouted 97:
the 53 changed nets and the wires that the router moved beside them.
``equiv`` proved 2,869 of 2,869 registers' next states equal to the top
resynthesised from the changed RTL, the two used spare flops among them,
and ``rtl`` passed against the RTL itself.

The antenna stand-in (``make antenna-layers-thp_top`` on the t6 GDS with
the partition's ECO GDS inside it) read no marker, where release 1.1's top
read 80 (the partition's five SRAM0 gates and the three top gates).

Spares after the patch
----------------------

The patch uses 23 spare cells of clusters 11, 25 and 26, the ``hclk``
flops of the north strip's two western clusters among them. Every
register still lies within 250 um of a cluster with a flop on its clock, as
``make spare-distance-thp_top`` measures, a used flop's cluster counting by
its place. Counted against free ``hclk`` spare flops only, 240 ``hclk``
registers of the north strip's west half (x 10 to 727 um) lie farther
than 250 um; the next revision that needs an ``hclk`` flop there takes one
from cluster 11 or 27.

Project checks on the trial databases
-------------------------------------

The release build's checks (``RELEASE_CHECKS`` of the Makefile) were run on
the partition's final trial and the top's t6, with their sign-off runs, in
a copy of the project. The scan-shift checks ran last, once the partition's
stage had written its scan report. Every one passed:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - check
     - result
   * - four-state
     - pass, ID reads 0x54480101
   * - scan shift, both levels, and its test
     - pass: 20 chains traced as the ECO's scan report gives them, the
       ``hclk`` chain 620 flops, and 4 x 583 in the partition
   * - rule reports, both levels, and their test
     - pass
   * - flat timing and its test
     - pass: setup +0.014 ns (``ahb_hrdata[14]``), hold +0.028 ns
   * - clock tree
     - pass: ``clk`` insertion 3.202 ns and skew 0.459 ns at slow, as
       release 1.1
   * - utilisation and its test
     - pass, 53.80%
   * - cell counts, both levels, and their test
     - pass: 23 spares in use at the top (332 um2) counted as logic, the
       free spares 2.85% of the logic cell area; one at the partition
   * - spare distance, both levels, and its test
     - pass: farthest register 241.7 um (``clk``), 241.5 um (``hclk``)
   * - current density, both levels, and its test
     - pass, largest ratio 0.486 at the top
   * - scan timing and its test
     - pass: scan-enable hold +1.172 ns, capture hold +0.028 ns flat
   * - antenna stand-in, both levels, and its test
     - pass: no marker at either level
   * - clock-branch test
     - pass

The hand-off scripts built the set from the two trial folders (21 files)
and ``check_views`` passed, with 360 and 540 spares in every netlist and
SPEF; the pin order file is the same as release 1.1's.

Density and fill
----------------

Release 1.1 holds no fill, and sign-off's DRC runs without the kit's
density rules. With ``[decks] density = true`` on release 1.1's partition,
DRC failed AFil.g (Activ 29.98% against 35%), M1.j to M5.j, the Metal2 to
Metal5 window rules, TM1.c and TM2.c. A scratch fill step for Metal1 to
Metal5 on the GDS alone (``scripts/metal_fill.py``: the kit's filler
shapes, off the reserved tracks, the macros and the pins) brought Metal1 to
Metal4 to 40.7% to 44.2% and their windows above 25%, but Metal5 only to
29.18% at the partition and 33.87% at the top. Activ and TopMetal1 cannot
change in a metal revision, and TopMetal2 is the chip's. Sign-off extracts
from the database and does not see fill: an estimate of its coupling, with
the fill taken as grounded beside, above and below the worst paths' wires,
turned the top's +0.015 ns into -0.089 ns and the partition's +0.099 ns
into -0.416 ns. Release 1.2 therefore adds no fill (design review case bc).

Not run here
------------

- A clean ``make signoff`` of release 1.2 (section Release 1.2 of the
  README).
- Fill and the density rules on the patched layouts.
