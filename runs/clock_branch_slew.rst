Clock-tree slew at the long-branch copies
=========================================

The clock script failed on release 1.1's release build: at the typical
corner the inputs of the three driver copies that the partition's
clock-tree stage adds for long branches read 224 to 236 ps on sign-off's
parasitics, against 150 ps, in each of the four partitions. Each copy
stands among its far loads in the channel between SRAM4 and SRAM0
(y = 600 to 809 um), and is fed from its original's input net, which is
driven by an ``sg13g2_buf_8`` (``clkbuf_4_5_0_clk_regs``) in the channel
below SRAM4, at (484.8, 306.2) um. That net crosses SRAM4 and runs up to
450 um along the channel to reach the copies, so the long wire that the
copies took off the branch now lies on their input net.

We tried four changes to the clock-tree stage in scratch folders, each
from the release build's placed partition at 6 threads, and measured
every clock input pin at the typical corner on global-route parasitics.
On the release build's own clock-tree database this measure reads the
copies' inputs at 246 to 262 ps, about 10% above sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - clock-tree stage
     - copies' inputs
     - worst far load of a copy
     - register arrivals
   * - release 1.1: copy among the far loads
     - 246 to 262 ps
     - 35 ps
     - 1.217 to 1.456 ns
   * - copy halfway between driver and loads
     - 55 to 116 ps
     - 276 to 314 ps (a register at 503 ps)
     - 1.228 to 1.661 ns
   * - as released, the input net's driver sized up to ``sg13g2_buf_16``
     - 216 to 228 ps
     - 34 ps
     - 1.215 to 1.414 ns
   * - as released, a repeater halfway ahead of each copy
     - 154 to 309 ps
     - 34 ps
     - 1.232 to 1.546 ns
   * - as released, a repeater at the corner of the L in the driver's
       channel ahead of each copy
     - 60 to 238 ps (a register at 390 ps)
     - 31 ps
     - 1.215 to 1.568 ns

The halfway points fall inside SRAM4. Detailed placement moved the
halfway copies and repeaters into the channel below it (y = 381.8 um), so
the long crossing stayed on whichever net came after them. A stronger
driver takes only 13% off, because the wire's own resistance and
capacitance dominate. A repeater at the corner of the L in the driver's
channel mended one branch (60 ps) but not the others, and disturbed a
leaf net nearby (390 ps at ``u_store.f02[18]``). No fixed rule for the
repeater's place met 150 ps at every pin. The next build must place it
from the net's own global route, where the routed net leaves the driver's
channel, and check every tree pin against 150 ps on a second global
route inside the stage, while keeping the register spread, which the
repeaters widened by 90 to 110 ps.

At the top, the ``hclk`` root buffer ``clkbuf_0_hclk`` stands 963 um west
of the ``hclk`` pin and is fed by the port's own net, so its input reads
156 ps. In a trial of the top's clock-tree stage a ``sg13g2_buf_16``
halfway along that net, in the north strip, took the root's input from
158 to 39 ps on the same measure, and read 108 ps at its own input. That
repeater is the planned fix.

None of these trials went into the flow. Their scripts are not kept; each
is a few lines in the long-branch step of the clock-tree stage.

Fix: the branch's path copied round the SRAM
--------------------------------------------

The tree itself explains the wire. The far group's driver,
``clkbuf_5_10_0_clk_regs`` at (450.7, 340.2) um, sits at the end of a chain
that leaves the level-1 buffer ``clkbuf_1_0_0_clk_regs`` at the gain SRAM's
east end, (814.6, 506.5) um, and wanders 600 um south-west through six
buffers. The loads lie in the strip north of the gain SRAM, so their wire
came back round the SRAM's east end: the global route of the copies' input
net ran 1.5 mm, from y = 340 um along x = 817 um up to y = 730 um and west
to x = 37 um.

The stage now copies the whole path from the ancestor nearest the group,
measured on a 10 um grid that steps round the SRAMs, their halos and the
hard blockages, and places the copies along that way, as the plan's section
"Clocks, gating and scan" states. For each of the three groups in the strip the feed is
``clknet_1_0_0_clk_regs``, seven cells are copied, and the way is 670 to
1,130 um. The stage's second global route found no tree input over 0.25 ns
at the slow corner. Scratch clock-tree stage on the release build's placed
partition, 6 threads, typical corner on global-route parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 first build
     - path copied
   * - copies' inputs
     - 246 to 262 ps
     - 22 to 59 ps
   * - worst load of a copy
     - 35 ps
     - 38 ps
   * - register arrivals
     - 1.217 to 1.456 ns
     - 1.253 to 1.447 ns
   * - stage slack, setup slow / hold slow / hold fast
     - +0.299 / +0.054 / +0.047 ns
     - +0.299 / +0.066 / +0.045 ns

Two pins still read over 150 ps on this measure, ``clkbuf_0_clk/A`` at
224 ps and ``delaybuf_26_clk/A`` at 181 ps. Both are on the clock port's
net, which the partition's SDC drives with ``sg13g2_buf_4``; at the top the
port is driven by the top's tree, and the clock script reads them flat.

Routed, the partition of release 1.1's second release build (record
Release 1.1, second release build) reads at most 104.8 ps at any tree pin
at the typical corner on the flow's SPEF, a register's clock pin, and the
copies' inputs at most 54.8 ps; the same session on the first release
build's partition gives 235.9 ps at ``clock_branch_1/A``, the clock script's
figure. The flat clock script waits for that build's top.
