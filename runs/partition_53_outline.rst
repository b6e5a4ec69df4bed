Partition on the 53% outline
============================

The first full pass routed the partition at 59.6% of its rows, because its
outline had been sized from placed cells and the clock tree, the repairs and
the hold buffers add about an eighth. At RTL freeze we sized it again from
the routed area: 1,617.6 x 1,013.04 um, three steps of 15.12 um taller than
before, with the SRAMs, halos, the north-west keep-out, pins and grid all
placed by the same scripts. 8 threads throughout.

Figures
-------

Setup at the slow corner with the flow's 1.12 RC factor, hold at the fast
corner with 0.88; at sign-off with the extracted maximum and minimum RC.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - stage
     - setup (ns)
     - hold (ns)
     - cell area (um2)
     - note
   * - placement
     - 
     - 
     - 336,047 (47.2%)
     - 22,640 cells; north-west keep-out 734.5 x 137.8 um
   * - clock tree
     - +0.243
     - +0.046
     - 374,706
     - flop skew 0.316 ns slow, 0.138 ns fast
   * - global route
     - +0.049
     - +0.050
     - 377,923
     - no overflow
   * - detailed route
     - -0.389
     - -0.011
     - 378,043
     - 0 router violations, 0 antenna violations
   * - ECO, three rounds
     - +0.093
     - +0.042
     - 378,177 (53.1%)
     - 24,680 cells
   * - sign-off
     - +0.113
     - +0.009
     - 378,180
     - every check but ``record`` passed (figures moved from the last
       recorded run)

The ECO decided one change. In its first version (two rounds), round 1
split a high-fanout net with an ``sg13g2_buf_1`` on a net that then read
0.135 pF (0.76 ns), and round 2, which saw the new net only through wire
load models (``EST-0027``), left it:

::

   [INFO FLW-0052] round 1: setup 0.100 ns, hold -0.003 ns, 5 slew or capacitance violations
   [INFO FLW-0052] round 2: setup -0.451 ns, hold 0.042 ns, 27 slew or capacitance violations
        0.135    0.858    0.756    3.858 ^ load_slew11701/X (sg13g2_buf_1)

The ECO repairs now use no ``sg13g2_buf_1`` and run up to three rounds; the
same routed database then closed at +0.093 ns:

::

   [INFO FLW-0052] round 2: setup -0.045 ns, hold 0.042 ns, 0 slew or capacitance violations
   [INFO FLW-0052] round 3: setup 0.093 ns, hold 0.042 ns, 0 slew or capacitance violations

Utilisation
-----------

``make utilisation`` on the final database:

::

   open_row_area_um2                  712607
   standard_cell_area_um2             378177
   PASS utilisation: 53.07% (target: 53.0% within one 15.12 um step of height, 51.26% to 54.86%)

The placement check in CI now holds the placed design to 53% less the growth
to routing (47.1% within 1.6 points); the placed partition reads 46.7% by
that check's own measure of open area.

Cells
-----

``make cell-counts-thp_partition``: the logic is 19,096 cells at every stage
(the estimate is 19,000, with ``CMUL_COUNT`` = 3), and routing adds 1,072
clock tree cells, 2,604 repair buffers, 813 hold buffers, 233 port buffers,
8 scan buffers and 59 antenna diodes; ties fall from 3,016 (one per tied
pin after synthesis) to 795 shared ones.

Open
----

The rule report still fails on main-clock trunk wire below Metal4:

::

   FAIL trunk below Metal4: 442 pieces beyond pin access, 2932.96 um of wire

A later trial routed the partition's trunk nets first on Metal4 and Metal5
and kept them fixed (record Trunk routing).

A rerun from placement with an unrelated change to the scan stitching (scan
port buffers beside their ports, now a top-only setting) moved the placement
and gave -0.134 ns at global route, so the route stage refused to start. The
worst path was the same multiplier path as in the ECO finding, launched
0.30 ns late and captured early by the partition's own tree. The partition
keeps less than 0.15 ns of margin at global route on that path.

.. image:: images/partition_53_final.png
   :width: 360

The routed partition on the 53% outline.
