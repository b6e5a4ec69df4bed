Trunk routing
=============

The rule report fails both levels on main-clock trunk wire below Metal4
beyond pin access. We looked for the cause on the routed partition of the
first full pass (59.6% outline), where 495 pieces with 2,972 um of wire lay
on Metal2 and Metal3, and tried fixes on copies of its global route. The
partition on the 53% outline has the same fault (442 pieces, 2,933 um).

Cause
-----

* 490 of the 495 pieces touch a trunk pin. 205 pieces (1,924 um) join two to
  five pins of neighbouring tree buffers, and 285 pieces (1,024 um) run 0.5
  to 7 um along Metal3 before they climb.
* The detailed router mostly kept to its guides: 442 pieces lie wholly inside
  the net's own Metal2 and Metal3 guides. With the clock layer range set, the
  global router still gives every trunk pin a one-gcell guide (7.2 um) on
  Metal1 to Metal3, and the detailed router, which has no layer preference,
  joins neighbouring buffers inside them.
* 89 of 1,569 trunk pins have no Metal4 track clear of the 0.8 um Metal4
  supply straps (117 cells at the trunk rule's spacing). They account for 77
  pieces (442 um).
* The SRAMs are no cause of their own: 12% of the pieces lie within 25 um of
  an SRAM, against 9% of the trunk pins.

Trials
------

Partition, 4 threads, from the global route of the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 40 24 10 26

   * - trial
     - trunk below Metal4
     - DRC
     - time
   * - first full pass as routed
     - 495 pieces, 2,972 um
     - 0
     - 913 s at 8 threads
   * - trunk nets routed alone on Metal4 and Metal5
     - 0 um
     - 180 left, all against straps
     - 45 min, iteration limit
   * - trunk cells moved clear of the Metal4 straps, then as above
     - 0
     - 0
     - 144 s
   * - signals routed in the same session after the trunk pass
     - 
     - 
     - stopped: 20% of the first iteration after 41 min
   * - signals in a new session with the trunk wires fixed
     - 0, but the antenna repair took the wires off two trunk nets
     - 0
     - 1,118 s and 501 s of antenna repair
   * - global route stage: trunk cells clear of straps, trunk nets routed
       alone and fixed; route stage: antenna repair leaves trunk nets alone
     - 0 pieces, every trunk net routed
     - 0, no antenna violation
     - global route 232 s, route 1,514 s

In the last trial, trunk wire was 21.46 mm on Metal4 and 37.60 mm on
Metal5, global-route setup +0.103 ns (was -0.079 ns) and hold +0.048 ns, and
the partition's skew estimate 0.385 ns slow and 0.215 ns fast (was 0.380 and
0.188 ns).

Not done
--------

The fix touches the global route and route stages that both levels share,
so it reroutes both levels from the clock tree. It is not in the flow of this
commit, whose runs closed the rest of the partition and the top first. The
ECO, finish and sign-off stages were not run with it, nor any stage of the
top, where the partitions' clock pins on Metal3 have not been tried as
trunk pins. A trunk net that breaks an antenna rule after detailed routing
would no longer be repaired; the route stage's antenna check still reports
it, and the trial had none. The rule report stays failed at both levels
until the fix is in the flow.
