Top clock structure: trials
===========================

The first routed pass of the top missed the flat main-clock skew by far
(1.994 ns at the slow corner against 0.6 ns). The stock tree builder, given
the whole top, split the area in halves and put its branch buffers over the
partitions; legalising moved them back into the columns, so the tree crossed
the die up to five times. We replaced it by the structure now in the plan
(section Clocks, gating and scan): trunks of our own along the west and east
columns and the north strip, a separate trunk to the partitions' pins, taps
per group of registers, leaf trees from the tree builder on the tap nets
alone, and delay cells that bring every group to one middle latency.

The structure was judged on the clock tree stage and the global route, on
copies of the first pass's placed top (trials 1 to 3, the old 967.68 um
partition), and then in one full run on the 53% partition (trial 4). All
trials ran at 4 threads except trial 4 (8).

Trials
------

Skew figures at the clock tree stage are the script's own estimate on
placement parasitics, over the top's register groups and the partitions'
registers from their slow timing view.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - trial
     - skew slow (ns)
     - skew fast (ns)
     - global route setup / hold (ns)
     - finding
   * - 1: trunks, one tap per gate
     - 0.488
     - 0.211
     - +0.106 / +0.048
     - the power monitor's gate drives registers over the north strip and
       the east column; its group spread 0.25 ns
   * - 2: gated registers grouped like the rest behind a strong buffer on
       the gate
     - 0.441
     - 0.184
     - +0.084 / +0.049
     - every top group within 3.243 to 3.361 ns; 416 delay cells
   * - 3: leaf trees with ``sg13g2_buf_8`` every 75 um
     - 0.441
     - 0.184
     - not run
     - no fanout over 8 (trial 4 had 15 buffers at 16 to 32)
   * - 4: full run to GDS, 53% partition
     - 0.480
     - 0.202
     - +0.097 / +0.057
     - see below

Trial 4
-------

Sign-off on trial 4 (slack, clocks, electrical and layout groups, DRC and
the function checks left out) passed port skew and clock slew, which the
first pass had failed:

::

   port_skew/func/slow_1p08V_125C/clk  0.16521 ns (at most 0.5) ... 0 of 183 port registers over
   slew/func/typ_1p20V_25C             93.669 ps (at most 150) ... 0 of 2867 pins over
   output_hold/func/fast_1p32V_m40C    0.16168 ns ... u_partition3/scan_out[1] to scan_out[13]
   output_setup/func/slow_1p08V_125C   -0.019964 ns ... u_ahb_registers.read_select[21]$_DFF_PN0_/Q to ahb_hrdata[19]
   fanout/func/slow_1p08V_125C         15 pins over; worst clkbuf_0_clock_tap_12/X 32 (at most 8)

Three faults were left, each fixed at its cause for the next run:

* Leaf-tree fanout. With the first pass's tree settings (``sg13g2_buf_16``
  every 250 um) the branch points of a 320 um tree got no buffer, and the
  first buffer of each tap drove 16 to 32 others. The top now uses the
  partition's settings (trial 3).
* The AHB read path missed its output budget by 0.020 ns through a chain of
  ``sg13g2_buf_1`` fanout buffers on ``read_select``, which the flow's own
  extraction had read at +0.038 ns. The top's ECO now repairs setup to
  0.1 ns.
* Scan output buffers stood at the chains' ends, and ``scan_out[19]`` was
  driven over 4 mm of wire (2.24 ns of slew at the port after three ECO
  rounds; the repairs leave nets that reach a port alone). The top now
  places its scan port buffers beside the ports.

The flat clock measurement of trial 4 on sign-off's parasitics
(``make clock-tree``) gave 0.835 ns of skew at the slow corner:

::

   FIGURE clk_thp_top 2249 sinks, 3.051 to 3.389 ns
   FIGURE clk_u_partition3 2337 sinks, 2.554 to 2.987 ns
   FIGURE clk_u_partition3_port_ns 1.022

The partitions' registers sat 0.3 ns earlier than the balance had assumed.
The partition's timing view counted the SDC's driving cell on its clock port
(``sg13g2_buf_4`` into the root buffer, 0.29 ns) into its clock-tree arcs:
from an ideal edge its own netlist gives 1.51 to 1.95 ns, the view said 1.81
to 2.25 ns. The views are now written from the SDC without
``set_driving_cell``, and their arcs read 1.52 to 1.98 ns.

.. image:: images/top_trial_clock_nets.png
   :width: 240

Clock nets of trial 4: the two west trunks, the crossing through the channel
between ``u_partition1`` and ``u_partition2``, the east trunk and the north
branch.

Not run on these trials: DRC, LVS, the function checks and the rule reports.
