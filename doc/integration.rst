=================
Integration notes
=================

We hand the precoder over as one hard block, ``thp_top``, with its four
``thp_partition`` instances inside. Its outline is 1,950.24 x 4,142.88 um. It
uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid, and
leaves TopMetal2 to the chip. The distribution-point SoC places four of these
blocks, one per bonded group.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - full layout of ``thp_top`` with the partitions and SRAMs merged
   * - LEF
     - abstract with outline, signal pins, supply pins on TopMetal1 and
       routing obstructions
   * - Liberty
     - timing model of ``thp_top`` at the slow (1.08 V, 125 C) and fast
       corners, including the ``clk`` insertion delay
   * - netlist
     - Verilog netlist of ``thp_top`` and ``thp_partition``, scan stitched
   * - SPEF
     - parasitics of both levels
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - rule set
     - the three generated layout rules and the rule reports of both levels

Pins
====

Pins are grouped by interface. On the west and east edges bits run from south
to north, and on the north and south edges from west to east. The stream groups
are centred on y = 2,252.88 um, the middle of the partition stack, next to the
distributor and the merge. Exact positions and layers are in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - pins, in order
   * - west
     - ``s_axis_tdata[0]`` to ``[95]``, ``s_axis_tuser[0]`` to ``[15]``,
       ``s_axis_tvalid``, ``rst_n``, ``clk``
   * - east
     - ``m_axis_tdata[0]`` to ``[95]``, ``m_axis_tuser[0]`` to ``[15]``,
       ``m_axis_tvalid``
   * - north
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``,
       ``ahb_htrans[0]`` to ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to
       ``[2]``, ``ahb_hready``, ``ahb_hwdata[0]`` to ``[31]``,
       ``ahb_hrdata[0]`` to ``[31]``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``irq``
   * - south
     - ``test_mode``, ``scan_enable``, ``scan_in[0]`` to ``[19]``,
       ``scan_out[0]`` to ``[19]``

The tables below give every signal pin in its order along each edge, with its
layer and the offset of its centre from the block's origin.
``make pin-order-table`` writes them from the hand-off's pin order file, which
is taken from the final database.

.. include:: pin_order.inc

The port budgets assume an ``sg13g2_buf_4`` driver and 20 fF of load at each
pin. Inputs on the west edge may arrive up to 3.8 ns after ``clk``, outputs on
the east edge are needed 3.4 ns before the next edge, and the AHB-Lite ports
take 5.0 ns each way, all counted from the mean clock arrival at the block's
registers.

Reserved Metal5 tracks
======================

The block remakes the Metal5 tracks at the LEF pitch of 0.42 um from its
origin, and keeps one track in four free of block wires over the whole
outline: the tracks at y = 1.68 m um (m an integer) from the block's origin.
The block's height is 11,016 tracks. To route on them, the chip places the
block with its origin on its 0.42 um Metal5 track grid, at a phase that
makes these tracks its own. The block's Metal5 straps are at most 1.0 um wide
and lie midway between reserved tracks, so a minimum-width wire on a reserved
track keeps its spacing to them.

Supply
======

The block has one VDD and one VSS. The SRAMs' VDD! and VDDARRAY! are joined to
VDD inside the block. The supply pins are the block's TopMetal1 straps, which
run north to south over the full height. The chip's TopMetal2 straps, which run
east to west, should cross them with TopVia2 at every crossing:

* one VDD and VSS pair over the middle of each partition (y = 3,507.84,
  2,509.92, 1,512.0 and 514.08 um from the block's origin, a pitch of
  997.92 um), where the datapath draws most of the current;
* one pair over the middle of the north strip (y = 4,067.28 um);
* further pairs at an even pitch as the chip's grid needs.

The block's IR drop is signed off with feed points at exactly these five
heights on every TopMetal1 strap, and the partition's with one height at its
middle.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um need
5 um of spacing (the kit's TM2.bR), including power straps and rings.

The block meets 3% static IR drop per rail (2% in the partitions, 1% at the
top), measured with its TopMetal1 pins held at the supply. Any drop in the
chip's TopMetal2 straps comes on top of that and belongs to the chip's budget.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - signal
     - what the chip provides
   * - ``clk``
     - 117.5 MHz in ``func``, 25 MHz in ``shift``. The Liberty model includes
       the insertion delay to the registers (at most 5.1 ns), against which
       the chip balances its tree. Skew inside the block is at most 0.6 ns.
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
chip needs no synchronizer for them.

Scan
====

There are 20 scan chains of about 1,000 flops, each in one clock domain.
The chain lengths are in the scan report of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - chains
     - clock
     - logic
   * - ``scan_in[4p+3:4p]``
     - ``clk``
     - partition p (p = 0 to 3)
   * - ``scan_in[18:16]``
     - ``clk``
     - top
   * - ``scan_in[19]``
     - ``hclk``
     - top

``scan_out`` uses the same numbering. In ``shift`` mode ``scan_enable`` and
``test_mode`` are 1 and both clocks run at 40 ns, with every scan port budgeted
at 25% of the period. In ``func`` mode the chip ties ``scan_enable`` and
``test_mode`` to 0. ``test_mode`` bypasses the reset synchronizers, so the
resets act directly while it is 1.
