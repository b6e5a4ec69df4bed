Top level through routing and sign-off, first pass
===================================================

The top was taken from synthesis to GDS against the routed partition's views
(LEF, Liberty written one corner a session, netlist and SPEF), on 8 threads.
Two changes came from the first attempts, both judged at the clock tree or
global routing:

* With the stock tree builder the partitions' clock pins took delay chains
  near the root, and the registers beside the root came out 1.4 ns later than
  the rest: skew 1.6 ns among the top's registers and an insertion delay of
  5.9 ns at the slow corner. The top now builds its registers' tree with the
  partitions' clock pins held off, gives each partition a buffered path of
  its own and centres the partitions' trees, from their timing views, on the
  registers. A further pass that raised early leaf nets into a window was
  tried and dropped: after legalisation it left 1.5 ns of fast-corner hold
  skew between scan neighbours and global routing stopped at -0.436 ns hold.
* The flow's own mode timed ``test_mode`` and ``scan_enable`` at 8.51 ns, and
  the reset bypass to the farthest partition read -1.9 ns. Both are static in
  every mode that sign-off times, so the flow mode leaves their setup out.

The route stage was allowed to start at -2 ns setup and -1 ns hold for this
level, so that every check runs on a routed top; global routing came to
-0.210 ns and +0.020 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS slow (ns)
     - hold fast (ns)
     - overflow, DRC
     - cell area (um2)
   * - placement
     - 194 s
     - -0.211 / -0.211 (ideal clocks)
     - +0.296
     - -
     - 
   * - clock tree
     - 93 s
     - -0.533 / -0.533
     - +0.047
     - -
     - 
   * - global route
     - 255 s
     - -0.210 / -0.385
     - +0.020
     - 0 overflow (26.2% of resources)
     - 421,908
   * - detailed route (extracted)
     - 1,143 s
     - +0.035 / 0
     - -0.012
     - 0 violations
     - 
   * - ECO, two rounds (extracted)
     - 1,464 s
     - +0.029 / 0
     - +0.038
     - 0 violations, 0 antenna
     - 422,997

The ECO's rounds changed 73 and 28 cells. 968 antenna diodes sit beside the
partitions' pins and the gates that they drive.

Clock tree, flat over both levels
---------------------------------

Measured by the project's clock script on the final netlists and each
copy's SPEF (``u_partition0`` shown; the four copies differ by under 0.1 ns):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ns)
     - skew (ns)
     - top registers (ns)
     - partition registers (ns)
     - worst clock-pin slew (ps)
   * - slow
     - 4.381
     - 1.994
     - 2.597 to 4.381
     - 2.511 to 2.886
     - 296
   * - typical
     - 2.963
     - 1.415
     - 1.687 to 2.963
     - 1.606 to 1.857
     - 225
   * - fast
     - 1.928
     - 0.923
     - 1.107 to 1.928
     - 1.046 to 1.212
     - 144

The partitions' own trees come out where the top placed them; the spread is
the top's own tree. The cause is the top's own tree: its
H-tree puts branch buffers over the partition column, legalisation moves them
to the west or east column, and a path from the clock port to a register in
the west column beside the port crosses the die five times (1.7 mm each). The
next pass gives each column a trunk of its own and builds only the leaf
trees (``clock_tree_synthesis -clk_nets``).

.. image:: images/top_first_route_final.png

Sign-off
--------

``signoff run signoff/thp_top.toml --record``: SIGNOFF FAIL, 29 checks
passed, slack and clocks failed. DRC (1,264 s), LVS, routing, antennas, IR
(0.447%, 5.36 mV at the chip strap feed points), power (163.3 mW), equiv,
crossings, structure, gatesim, bench, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - check
     - items and figures
   * - slack
     - output setup -0.102 ns at ``ahb_hrdata[31]`` from
       ``u_ahb_registers.read_select[6]`` (func, slow); output hold -0.017 ns
       at ``scan_out[13]`` from ``u_partition3/scan_out[1]`` (func and shift,
       fast)
   * - clocks
     - port skew 0.611 ns against 0.5 ns at 33 of 184 port registers; clock-pin
       slew 225 ps against 150 ps at the typical corner on 2 pins
       (``u_merge.delay_user[28]``)

A first finish wrote nets with the names of their delay cells, which is
illegal Verilog: gate simulation stopped on it and ten nets had no
parasitics. The finish stage now renames such nets, and this sign-off run is
on the renamed database.

Flat timing over both levels (the project's script): setup -0.109 ns at the
slow corner (a recovery check from the main reset synchronizer at the top),
hold +0.038 ns at the fast corner, and +0.487 ns setup and +0.066 ns hold on
the paths across the partition boundary. Scan shift passes all 20 chains.

Not run
-------

Flat timing and the clock script read the flow's own extraction (scaled by
1.12 and 0.88), not sign-off's parasitics.
