=================
Integration notes
=================

We hand the precoder over as one hard block, ``thp_top``, with its four
``thp_partition`` instances inside. The distribution-point SoC places four of
these blocks, one per bonded group. The block uses Metal1 to Metal5 for
signals and Metal5 and TopMetal1 for its grid, and leaves TopMetal2 to the
chip. It draws no TopMetal2 shape.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 1,950.24 x 4,324.32 um (8,433,462 um2), origin at the lower left
       corner, placed in R0 or MX (the reserved tracks then stay on the
       chip's grid, see below)
   * - partitions
     - ``u_partition0`` to ``u_partition3`` from north to south, each
       1,617.6 x 1,013.04 um at x = 151.2 um, y = 3,160.08, 2,116.80,
       1,073.52 and 30.24 um, channels of 30.24 um between them
   * - columns
     - west 151.2 um (distributor, clock trunks, buses to the partitions),
       east 181.44 um (merge, power monitor), north strip 151.2 um (AHB-Lite
       slave), south channel 30.24 um (scan wires)
   * - keep-outs
     - none beyond the outline. The LEF obstructs Metal1 to Metal5 over the
       whole block except the reserved Metal5 tracks, and TopMetal1 only at
       the supply pins. The chip needs no halo round the block beyond its own
       spacing rules.

Hand-off views
==============

``make handoff`` builds every view into ``build/handoff/`` from the final
databases of both levels, with a manifest of sizes and SHA-256 checksums.
``make handoff-check`` holds the views together (the same pins with the same
directions and widths in the LEF, every Liberty, the netlist and the pin
order file, the LEF's size equal to the die, every Liberty loading in
OpenSTA).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - ``thp_top`` with the partitions and SRAMs merged in (one file), and
       ``thp_partition`` alone
   * - LEF
     - abstract of ``thp_top``: outline, signal pins with their layers,
       TopMetal1 supply pins, obstructions on Metal1 to Metal5 that leave the
       reserved Metal5 tracks open
   * - Liberty
     - timing models of ``thp_top`` at the slow (1.08 V, 125 C), typical
       (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, each written in a
       session with that corner alone, with the clock insertion delay to the
       registers, without derates and without a driving cell on the ports
   * - netlists
     - Verilog gate netlists of ``thp_top`` and ``thp_partition``, scan
       stitched
   * - SPEF
     - parasitics of both levels at each corner
   * - SDC
     - ``func`` and ``shift`` constraints of ``thp_top`` written out by
       OpenSTA, with every port delay and exception as plain values. Port
       delays refer to one register's clock pin by ``-reference_pin``, so
       they follow the clock tree at every corner.
   * - pin order
     - one file from the final database: pin, direction, edge, layer, offset
       along the edge and order
   * - rule set
     - the generated manufacturability rules with their generator, and the
       final rule reports of both levels

Pins
====

Pins are grouped by interface: the input stream on the west edge, the output
stream on the east edge, both within 250 um of mid-height (y = 2,162.16 um),
the AHB-Lite slave on the north edge and scan on the south edge. The order
along each edge follows the final placement of the pins, not the bit order.
The table is written from the hand-off's pin order file by
``make pin-order-table``.

.. include:: pin_order.inc

Port budgets
============

Budgets count from the mean clock arrival at the block's registers, with an
``sg13g2_buf_4`` driver and 20 fF of load at each pin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``s_axis_*``
     - ``clk``
     - input 3.8 ns after the edge
     - 25% of 40 ns
   * - ``m_axis_*``
     - ``clk``
     - output needed 3.4 ns before the edge
     - 25% of 40 ns
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 5.0 ns each way
     - 25% of 40 ns
   * - ``scan_*``, ``test_mode``
     - ``clk`` (``scan_*[19]`` on ``hclk``)
     - 25% of the period
     - 25% of 40 ns

Reserved Metal5 tracks
======================

The block remakes the Metal5 tracks at the LEF pitch of 0.42 um from its
origin, and keeps one track in four free of block wires over the whole
outline: the tracks at y = 1.68 m um (m an integer) from the block's origin,
one in four of the 10,296 tracks over its height. To route on them, the
chip places the block with its origin on its 0.42 um Metal5 track grid, at a
phase that makes these tracks its own. The block's Metal5 straps are at most
1.0 um wide and lie midway between reserved tracks, so a minimum-width wire on
a reserved track keeps its spacing to them.

Supply
======

The block has one VDD and one VSS. The SRAMs' VDD! and VDDARRAY! are joined to
VDD inside the block. The supply pins are the block's TopMetal1 straps, which
run north to south over the full height. The chip's TopMetal2 straps, which
run east to west, must cross them with TopVia2 at least at these heights from
the block's origin, where the block's IR drop was measured:

* one VDD and VSS pair over the middle of each partition (y = 3,666.60,
  2,623.32, 1,580.04 and 536.76 um, a pitch of 1,043.28 um), where the
  datapath draws most of the current;
* one pair over the middle of the north strip (y = 4,248.72 um).

Further pairs at an even pitch may be added as the chip's grid needs. The
chip's TopMetal2 lines wider than 5 um that run side by side for more than
50 um need 5 um of spacing (the kit's TM2.bR), straps and rings included.

The specification allows 3% of static IR drop per rail, shared as 2% in the
partition and 1% at the top, each measured with its own TopMetal1 pins held
at the supply at the feed points above. The measured drops are in the README
(targets table). Any drop in the chip's TopMetal2 straps comes on top of
that and belongs to the chip's budget.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - signal
     - what the chip provides
   * - ``clk``
     - 117.5 MHz in ``func``, 25 MHz in ``shift``. The Liberty model holds
       the insertion delay to the registers, against which the chip balances
       its tree. The specification allows 5.1 ns of insertion delay and
       0.6 ns of skew over all levels; the measured figures are in the
       README (targets table).
   * - ``hclk``
     - 100 MHz in ``func``, asynchronous to ``clk``, and 25 MHz in ``shift``.
   * - ``rst_n``
     - Active low, asserted at any time, low for at least 40 ns (4 ``hclk``
       cycles).
   * - ``hresetn``
     - Active low, asserted at any time, low for at least 40 ns (4 ``hclk``
       cycles). The fabric master starts its first transfer at the third
       ``hclk`` edge after ``hresetn`` rises or later.

Both clocks must run during either reset, and the resets may be asserted
together or alone, in any order. Each is synchronized inside the block, so the
chip needs no synchronizer for them. The interface notes (section Resets at
the ports) give what each reset does at the ports.

Scan
====

There are 20 scan chains, each in one clock domain. ``scan_out`` uses the
same numbering as ``scan_in``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - chains
     - clock
     - logic
     - flops per chain
   * - ``scan_in[4p+3:4p]``
     - ``clk``
     - partition p (p = 0 to 3)
     - 583
   * - ``scan_in[18:16]``
     - ``clk``
     - top
     - 749, 750, 750
   * - ``scan_in[19]``
     - ``hclk``
     - top
     - 620 (618 in release 1.1; release 1.2's two new flags are spare flops
       stitched in)

In ``shift`` mode ``scan_enable`` and ``test_mode`` are 1 and both clocks run
at 40 ns, so a load of the longest chain takes 750 x 40 ns = 30 us. In
``func`` mode the chip ties ``scan_enable`` and ``test_mode`` to 0.
``test_mode`` bypasses the reset synchronizers, so the resets act directly
while it is 1.

Coefficient commit
==================

Firmware loads one tone's coefficients in service, without stopping the
streams. With the interrupt, it first writes 0x4 to IRQ_STATUS, since a
commit polled earlier leaves COMMIT_DONE set and ``irq`` would otherwise rise
at once, then sets IRQ_ENABLE bit 2 and, for each tone:

#. Write STAGE0 to STAGE9 (0x040 to 0x064) with the tone's coefficient set,
   bits 32w+31:32w in STAGEw.
#. Write COMMIT (0x068) with the tone index in bits 10:0.
#. Wait for ``irq``, read IRQ_STATUS (0x00C) and, with COMMIT_DONE (bit 2) at
   1, write 0x4 to IRQ_STATUS to clear it. ``irq`` falls one ``hclk`` cycle
   after the clear unless another enabled bit is set.

Without the interrupt, firmware polls as before. It reads STATUS (0x004)
until COMMIT_PENDING (bit 0) is 0 before the staging writes, and again after
COMMIT before the next tone. COMMIT_DONE then stays set, which is harmless
while its enable is 0.

In both sequences a write that gets ERROR (a commit still pending, or the
main domain in reset) changed nothing and is repeated. An ``hresetn`` during
a commit clears COMMIT_PENDING and COMMIT_DONE and raises no interrupt for
that commit, so firmware reloads its enables and commits the tone again. A
main reset delays the commit, which completes after the reset with its own
data and then sets COMMIT_DONE.

Release 1.2 reads ID (0x000) as 0x54480101. Firmware that also runs on
release 1.1 (0x54480100), which has no COMMIT_DONE, uses the polled sequence
there.

The tone keeps its whole old set until the commit lands. The register map,
when a commit lands against the tones in flight and the races between
requests are in the interface notes (sections Registers and Requests that
meet).

Spare cells
===========

Each level carries clusters of spare cells for a metal-only fix: 20 in
each partition and 30 at the top, 110 in the block. A cluster holds two
scan flops with reset (``sg13g2_sdfrbpq_1``), a clock gate
(``sg13g2_slgcp_1``), two inverters, a NAND, a NOR, an AND-OR-invert, an
OR-AND-invert, a multiplexer, an XOR, an ``sg13g2_buf_4``, a tie-high and an
antenna diode, with four tie-low cells that hold every input. The plan gives
the mix and its reasons (section Spare cells and metal-only ECOs).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - level
     - clusters
     - area
     - where
   * - ``thp_partition``
     - 20
     - 5,879 um2
     - 12 in the datapath, 4 in the strip south of the gain SRAM, 3 under
       SRAM0 outside its capture rows, 1 in the coefficient-port strip
   * - ``thp_top``
     - 30
     - 8,818 um2
     - 12 in the west column, 13 in the east, both from the core's south
       edge to its north edge, and 5 in the north strip between them

Every instance is named ``spare_N_ROLE`` (``spare_7_buf4``,
``spare_7_flop_0``), in the netlist, the DEF and the GDS, and every tie net
``spare_N_low_K``. A partition's spares appear under the partition's
instance name at the top (``u_partition2/spare_7_buf4`` in the flat view).
The spare flops are clocked by ``clk``, except the second flop of each
cluster within 250 um of an ``hclk`` register, which is on ``hclk`` (10 of
the top's 30 clusters). They are held in reset and are on no scan chain. The spare clock gate's clock pin is tied low. Every register of each
level must lie within 250 um of a cluster with a spare flop on the
register's own clock (``make spare-distance-LEVEL``).

A metal-only fix is a patch file for the ECO stage (``make metal-eco``,
plan section Spare cells and metal-only ECOs), built on the released
database of the level that it changes. The release records the digest of
each level's base layers (``make fingerprint-LEVEL``), which the ECO's base
must match.

Analyses left to the chip
=========================

The block's sign-off times every mode and corner in its own session with
extracted parasitics and 5% OCV, holds slew, capacitance and fanout to
their limits, and judges the grid and its static IR drop. The effects below
are not analysed by any run of this project. Each needs the chip's own
wires around and over the block, which only the chip team has.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - effect
     - analysed here
     - what the chip team runs
   * - crosstalk delay
     - no. The SPEF holds coupling capacitance, but sign-off reads it as
       load to ground, so no delay change from a switching neighbour is
       computed.
     - SI-aware timing at every corner and mode, with coupled parasitics
       that include the chip's wires on the reserved Metal5 tracks and its
       TopMetal2 over the block
   * - crosstalk noise
     - no
     - glitch analysis on the same parasitics, above all on ``rst_n``,
       ``hresetn``, ``scan_enable``, ``test_mode``, the clock nets and the
       nets between the ``clk`` and ``hclk`` domains
   * - electromigration, signal wires
     - no. Slew, capacitance and fanout limits bound the current only
       loosely.
     - average, rms and peak current on every signal net, with the chip's
       activity and the fab's limits at the chip's junction temperature
   * - electromigration, clock wires
     - an estimate of the average current of every main-clock net
       (``make current-density-LEVEL``, below)
     - rms and peak current on the clock nets at the chip's clock
       frequency and temperature
   * - electromigration, supply
     - an estimate of the average current of the straps and vias of
       ``VDD`` and ``VSS`` (``make current-density-LEVEL``, below)
     - power-grid EM over the block's grid together with the chip's
       TopMetal2 straps and the TopVia2 at the feed points, at the chip's
       worst power and temperature
   * - static IR drop
     - yes, by sign-off, with the feed points of section Supply
     - the drop in the chip's own grid, which adds to the block's
   * - dynamic IR drop
     - no
     - vector-based or vectorless dynamic drop with the block's activity,
       and the decap that the chip must place near the block

Current-density estimate
------------------------

We estimate average currents only. The kit's technology LEF gives one DC
average limit per layer (``DCCURRENTDENSITY AVERAGE``), and the kit's
process specification (section Maximum Current Densities) gives the same
values for 11 years at 105 C: 1 mA/um on Metal1, 2 mA/um on Metal2 to
Metal5, 15 mA/um on TopMetal1, 0.4 mA per cut of Via1 to Via4 and 1.4 mA per
TopVia1 cut. The LEF's cut values are read per cut, as the specification
tabulates them. No rms or peak limit is given, and none for 125 C, the slow
corner's temperature, so the estimate is no EM sign-off.

* Supply current is each instance's workload power from the level's
  sign-off run over 1.08 V, the slow corner's supply. The power is measured
  at the typical corner, so the current is 11% high there.
* A strap carries, between two of its vias to the layer above (TopMetal1:
  two feed points), at most the current of the cells along that stretch and
  within one strap pitch on either side, twice its own share.
* A via carries at most the current of the stretches on both sides of it,
  shared evenly over its cuts. A stack from a Metal1 rail takes the window
  of the rail.
* At the top, each partition's power is spread over its outline and counts
  on the TopMetal1 straps only.
* A main-clock net carries C V f on each of its wires and per via cut, with
  C the whole net's capacitance at the slow corner (wires and pins), V the
  fast corner's 1.32 V and f the main clock.

The check fails on any ratio over 1, and where sign-off's static solve
finds a larger current on a layer than the estimate. The largest ratio of
release 1.1 is 0.253 in the partition, at a Via4 cut of the supply, and
0.300 at the top, also at Via4. By the same estimate a feed point passes at
most 15.3 mA into the block (release 1.1), so the chip's TopVia2 array at
each crossing needs at least two cuts at the kit's 10 mA per cut. The
estimate leaves out the signal
nets, the ``hclk`` tree and the Metal2 and Metal3 pads of the via stacks.
The block holds no decap cells, because the kit's decap cells break its
M1.b rule.

Models and caveats
==================

* The SRAM's fast view is the only one the kit ships at 1.32 V, and it is
  characterised at -55 C, while the fast corner is -40 C. Hold at the fast
  corner on the SRAM pins and from A_DOUT rests on it.
* The partitions' timing views hold their clock insertion as scalar clock
  tree arcs, written from an ideal clock edge. The top balances against
  them, and the flat figures on sign-off's parasitics are in the README.
* The Liberty models of ``thp_top`` carry no derates: the chip applies its
  own OCV.
* The hand-off SDC is written from the block's working constraints, which
  source sign-off's helper for the mean clock arrival. The written files do
  not need it.
