Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates on cells and nets and the SDC's uncertainty;
before the clock tree it uses ideal clocks and placement parasitics, from
the partition timing closure on with 1.12 times the nominal wire RC, and at
sign-off with extracted maximum RC. Hold is at the fast corner once a clock
tree exists. Area is
the placed standard-cell area without fill, decap or taps. Overflow is global
routing overflow where a trial was run. DRC is not run before routing.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 8 8 8 10 8 14

   * - record
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - First placement on the first-cut outlines
     - thp_partition
     - placement
     - +0.451
     - 0
     - -0.681
     - 0 (trial)
     - not run
     - 345,621
   * - First placement on the first-cut outlines
     - thp_top
     - placement
     - -0.171
     - -0.171
     - +0.286
     - 13,536 (trial)
     - not run
     - 357,684
   * - Placement on the re-derived outlines
     - thp_partition
     - placement
     - +0.261
     - 0
     - -0.679
     - 0 (trial, WNS -1.75)
     - not run
     - 338,411
   * - Placement on the re-derived outlines
     - thp_top
     - placement
     - +0.442
     - 0
     - +0.286
     - 0 (trial)
     - not run
     - 344,016
   * - Partition trial through routing and sign-off
     - thp_partition
     - sign-off (FAIL)
     - -1.120
     - -26.28
     - -0.008
     - 0
     - 0
     - 382,960
   * - Partition: RC scaling alone (global-route trial)
     - thp_partition
     - global route
     - -0.082
     - 
     - +0.047
     - 0
     - not run
     - 
   * - Partition: keep-outs in both west strips (trial)
     - thp_partition
     - clock tree
     - -0.803
     - 
     - 
     - not run
     - not run
     - 
   * - Partition: north strip keep-out (trial)
     - thp_partition
     - global route
     - +0.005
     - 
     - +0.042
     - 0
     - not run
     - 385,809
   * - Partition timing closure through routing (final run)
     - thp_partition
     - sign-off (PASS)
     - +0.228
     - 0
     - +0.013
     - 0
     - 0
     - 381,605
   * - Top level through routing and sign-off, first pass
     - thp_top
     - sign-off (FAIL)
     - -0.102
     - -0.102
     - -0.017
     - 0
     - 0
     - 422,997
   * - Top clock trial 1: own trunks, one tap per gate
     - thp_top
     - global route
     - +0.106
     - 0
     - +0.048
     - 0
     - not run
     - 
   * - Top clock trial 2: gated groups behind a buffer on each gate
     - thp_top
     - global route
     - +0.084
     - 0
     - +0.049
     - 0
     - not run
     - 
   * - Top clock trial 4: full run on the 53% partition
     - thp_top
     - sign-off, part (FAIL)
     - -0.020
     - -0.020
     - +0.012
     - 0
     - not run
     - 412,943
   * - Partition on the 53% outline
     - thp_partition
     - sign-off (PASS)
     - +0.113
     - 0
     - +0.009
     - 0
     - 0
     - 378,180
   * - Top closure on the designed clock tree
     - thp_top
     - sign-off (OPEN, slack)
     - -0.016
     - -0.016
     - +0.019
     - 0
     - 0
     - 412,703
   * - Release run from a clean checkout (Release run)
     - thp_partition
     - sign-off (PASS, release)
     - +0.125
     - 0
     - +0.035
     - 0
     - 0
     - 378,362
   * - Release run from a clean checkout (Release run)
     - thp_top
     - sign-off (PASS, release)
     - +0.114
     - 0
     - +0.045
     - 0
     - 0
     - 412,032
   * - Release 1.0, second build from a clean checkout (Release 1.0, second build)
     - thp_partition
     - sign-off (PASS, release)
     - +0.094
     - 0
     - +0.036
     - 0
     - 0
     - 376,982
   * - Release 1.0, second build from a clean checkout (Release 1.0, second build)
     - thp_top
     - sign-off (PASS after the record)
     - +0.160
     - 0
     - +0.048
     - 0
     - 0
     - 412,018
   * - Partition port budgets in the flow (fixed budgets trial)
     - thp_partition
     - route entry (FLW-0030)
     - -0.264
     - -0.635
     - -0.308 (slow, false)
     - 0
     - 
     - 341,706 placed
   * - Release 1.1, first build (Release 1.1)
     - thp_partition
     - sign-off (PASS, register skew 0.703 ns)
     - +0.137
     - 0
     - +0.030
     - 0
     - 0
     - 387,590
   * - Release 1.1, first build (Release 1.1)
     - thp_top
     - detailed routing, stopped for the clock-tree fix
     - +0.072
     - 0
     - +0.055
     - 0
     - 
     - 423,312 (global route)
   * - Release 1.1, second build (Release 1.1)
     - thp_partition
     - sign-off (PASS, release)
     - +0.265
     - 0
     - +0.020
     - 0
     - 0
     - 384,613
   * - Release 1.1, second build (Release 1.1)
     - thp_top
     - route entry (FLW-0030, hold)
     - -0.063
     - -0.013
     - -0.245
     - 0
     - 
     - 
   * - Release 1.1, third build (Release 1.1)
     - thp_top
     - route entry (FLW-0030, hold)
     - +0.001
     - 0
     - -0.013
     - 0
     - 
     - 
   * - Release 1.1, fourth build (Release 1.1)
     - thp_top
     - ECO, routing its second round (running when recorded)
     - +0.124
     - 0
     - +0.041
     - 0
     - 
     - 
   * - Release 1.1, release build (Release 1.1)
     - thp_partition
     - sign-off (PASS, release)
     - +0.265
     - 0
     - +0.020
     - 0
     - 0
     - 384,613
   * - Release 1.1, release build (Release 1.1)
     - thp_top
     - sign-off (PASS, release)
     - +0.158
     - 0
     - +0.016
     - 0
     - 0
     - 423,125
   * - Metal-only ECO stage qualification, neutral patch
     - thp_top
     - ECO sign-off (frozen, equiv, routing, DRC, LVS, slack)
     - +0.158
     - 0
     - +0.016
     - 
     - 0
     - 423,125
   * - Metal-only ECO stage qualification, resize patch
     - thp_top
     - ECO sign-off (frozen fails, as it must)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Clock-tree slew at the long-branch copies (four trials, and one at the top)
     - thp_partition, thp_top
     - clock tree (trials, global-route parasitics)
     - 
     - 
     - 
     - 
     - not run
     - 
   * - Release 1.1, second release build: development partition (6 threads)
     - thp_partition
     - views (sign-off without GDS)
     - +0.099
     - 0
     - +0.034
     - 0
     - not run
     - 383,404
   * - Release 1.1, second release build
     - thp_partition
     - sign-off, SIGNOFF PASS
     - +0.099
     - 0
     - +0.034
     - 0
     - 0
     - 383,404
   * - Release 1.1, second release build, top at 0b6cd00 (stopped: fabric tree up to 315 ps)
     - thp_top
     - detailed route (stopped)
     - +0.041 (global route)
     - 0
     - +0.035
     - 0
     - 
     - 
   * - Release 1.1, second release build, top at b72b752
     - thp_top
     - sign-off, SIGNOFF FAIL (antenna, record)
     - +0.149
     - 0
     - +0.031
     - 0
     - 0
     - 430,223 (routed)
   * - Release 1.1, third release build (the second build's partition databases)
     - thp_partition
     - sign-off, SIGNOFF PASS
     - +0.099
     - 0
     - +0.034
     - 0
     - 0
     - 383,404
   * - Release 1.1, third release build
     - thp_top
     - sign-off, SIGNOFF PASS (--release, record renewed); clock script fails at one pin
     - +0.040
     - 0
     - +0.039
     - 0
     - 0
     - 432,103 (routed)
   * - Release 1.1, third release build: corner keep-out on the same placement (scratch)
     - thp_top
     - global route (stopped: GRT-0183)
     - 
     - 
     - 
     - 
     - not run
     - 
   * - Release 1.1, fourth release build (the third build's partition databases)
     - thp_partition
     - sign-off, SIGNOFF PASS (--release)
     - +0.099
     - 0
     - +0.034
     - 0
     - 0
     - 383,404
   * - Release 1.1, fourth release build
     - thp_top
     - sign-off, SIGNOFF PASS (--release); every project check passes
     - +0.015
     - 0
     - +0.028
     - 0
     - 0
     - 431,838 (routed)
   * - Release 1.2, partition (trial t1: reroute of all five nets)
     - thp_partition
     - metal ECO (stopped: FLW-0124, A_WEN at 456 against 200)
     - 
     - 
     - 
     - 
     - not run
     - 383,404
   * - Release 1.2, partition (final trial)
     - thp_partition
     - metal ECO, sign-off SIGNOFF PASS (--release)
     - +0.099
     - 0
     - +0.033
     - 0
     - 0
     - 383,404
   * - Release 1.2, top (trials t1 to t4)
     - thp_top
     - metal ECO (stopped: FLW-0124, one or two antenna violations)
     - 
     - 
     - 
     - 
     - 0 (router)
     - 431,838
   * - Release 1.2, top (trial t5)
     - thp_top
     - sign-off, SIGNOFF FAIL (goals: cells_added 1)
     - +0.014
     - 0
     - +0.028
     - 0
     - 0
     - 431,838
   * - Release 1.2, top (trial t6)
     - thp_top
     - sign-off, SIGNOFF PASS (--release)
     - +0.014
     - 0
     - +0.028
     - 0
     - 0
     - 431,838
   * - Release 1.2, release build
     - thp_partition
     - release 1.1 rebuilt, metal ECO, sign-off SIGNOFF PASS (--release)
     - +0.099
     - 0
     - +0.033
     - 0
     - 0
     - 383,404
   * - Release 1.2, release build
     - thp_top
     - release 1.1 rebuilt, metal ECO, sign-off SIGNOFF PASS (--release)
     - +0.014
     - 0
     - +0.028
     - 0
     - 0
     - 431,838

The release build of release 1.1, as routed: the partition, and the top
with its four partitions (record Release 1.1).

.. image:: images/partition_release_1_1_final.png

.. image:: images/top_release_1_1_final.png

The second release build of release 1.1, as routed: the partition, and the
top with its four partitions (record Release 1.1, second release build).

.. image:: images/partition_release_1_1_second_final.png

.. image:: images/top_release_1_1_second_final.png

The third release build of release 1.1, as routed: the top with its four
partitions (record Release 1.1, third release build). Its partition is the
second build's, byte for byte.

.. image:: images/top_release_1_1_third_final.png

The fourth release build of release 1.1, as routed: the top with its four
partitions (record Release 1.1, fourth release build). Its partition is the
third build's, byte for byte.

.. image:: images/top_release_1_1_fourth_final.png

The changed nets of release 1.2's trials: the partition's five SRAM0
inputs under SRAM0 (record Release 1.2, partition), and the top's north-west
corner with the new flags, the read data and the antenna repairs (record
Release 1.2, top, trial t6).

.. image:: images/eco_1_2_partition_changed_nets.png

.. image:: images/eco_1_2_top_changed_nets.png

The changed nets of release 1.2's release build over their whole extent:
the top, with the patch in the north-west corner and the long nets routed
again down the west column, and the partition (record Release 1.2, release
build).

.. image:: images/eco_1_2_build_top_changed_nets.png

.. image:: images/eco_1_2_build_partition_changed_nets.png
