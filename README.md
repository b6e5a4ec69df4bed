# guangxi-thp: phantom-mode THP downstream precoder

This block is the nonlinear (Tomlinson-Harashima) downstream precoder of one
bonded G.fast group: two pairs and their phantom, three transmit modes, 2,048
tones at 48,000 symbols/s. It takes one tone per cycle from an AXI4-Stream at
117.5 MHz, precodes each tone with its own feedback, gain and feed-forward
terms, and sends three line outputs east after a constant 22 cycles. Four
identical partitions (`thp_partition`, placed as `u_partition0` to
`u_partition3`) each own every fourth tone and hold that tone set's
coefficients in five 512x64 SRAMs. The top level (`thp_top`) holds the
distributor, the merge, the power monitor and an AHB-Lite slave through which
firmware writes coefficients in service. The process is IHP SG13G2.

![Routed top level with four partitions](runs/images/top_first_route_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review of the plan in `doc/design_review.rst`.

## Status

Both levels are routed to GDS and the whole sign-off command has run on each.
The partition is **signed off** (SIGNOFF PASS). The top is **not signed
off**: its first routed pass gives SIGNOFF FAIL on slack and clocks only, both from its clock tree, and passes the other 29 checks, DRC, LVS and IR among them. The RTL is frozen (see below). Open items:

- The top's clock tree. The specification allows 5.1 ns of insertion delay
  and 0.6 ns of skew over all levels; the project's clock script measures
  4.381 ns and 1.994 ns at the slow corner (skew 1.415 ns typical, 0.923 ns
  fast), while the partitions' own trees stay within 0.38 ns. The top's
  tree is the cause: the tree builder's H-tree puts branch buffers over the
  partition column, and legalisation moves them to the west or east column,
  so the tree zigzags across the die up to five times (1.7 mm each). The
  next pass gives the top a trunk of its own per column and builds only the
  leaf trees (``clock_tree_synthesis -clk_nets``).
- The top's timing that the clock tree skews: output setup -0.102 ns at
  `ahb_hrdata[31]` and output hold -0.017 ns at `scan_out[13]`, port skew
  0.611 ns against 0.5 ns, clock-pin slew 225 ps against 150 ps on two pins,
  and a flat setup miss of -0.109 ns on a reset recovery check at the top.
- Main-clock trunks keep 3.0 mm of wire below Metal4 in the partition
  (495 pieces beyond pin access, of 59 mm of trunk wire) and 2.8 mm at the
  top (361 pieces, of 126 mm); the rule report fails on them. The global route keeps the trunks on Metal4 and Metal5; the
  detailed router leaves the guides near pins and beside the SRAMs.
- The partition's routed standard cells fill 59.6% of its rows against the
  53% that sized it (the repairs, the clock tree and the keep-out next to the
  gain SRAM came after the sizing). The outline that 53% gives is recorded
  below as the goal for the next pass.
- One partition mutant survives both benches (word 4 of the collect register
  loading on every beat, which no beat order allowed by the specification
  shows) and two top mutants (extra strobes with word number 5, which the
  partitions ignore, and a counter's saturation after 2^32 events).

## RTL freeze

The RTL is frozen at commit 30763ee ("Tone bus narrowed to the 8 bits of each
axis that the normalising wrap keeps"), the last change that the first full
pass called for: the partition read only bits 7:0 of each 14-bit axis, so 36
of its 84 tone inputs were unread and the distributor held 216 flops that
nothing used. Later commits change the flow, the constraints' flow mode, the
checks and the documents only.

Measured at the freeze, from the partition's final run:

| figure | value |
|---|---|
| partition standard-cell area, routed (no fill, diodes counted) | 381,605 um2 |
| partition rows open to standard cells | 640,148 um2, so 59.6% |
| partition outline that 53% gives (width held by the two SRAMs side by side) | 1,617.6 x 1,013.04 um (3 more steps of 15.12 um in height, 1.60:1, 53.6%) |
| top outline that follows (four partitions at a pitch of 1,043.28 um, 30.24 um channels, 151.2 um north strip) | 1,950.24 x 4,324.32 um |
| partition die area at that outline | 1,638,694 um2 |
| top die area at that outline | 8,433,462 um2 |

The die area can join the limits as a goal at these figures.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 117.5 Mtone/s | 117.509 Mtone/s | partition sign-off, bench workload run |
| west-to-east latency | at most 24 cycles, constant | 22 cycles for every tone | partition sign-off, bench workload run |
| partition setup, slow corner, max RC, 5% OCV, 255 ps uncertainty | met at 8.51 ns | +0.228 ns (func), +25.5 ns (shift) | partition sign-off |
| partition hold, fast corner, min RC | met | +0.013 ns | partition sign-off |
| top setup and hold, the partitions by their views | met | output setup -0.102 ns (`ahb_hrdata[31]`), output hold -0.017 ns (`scan_out[13]`); all other endpoints met | top sign-off |
| flat setup and hold, both levels' netlists and SPEF | met | setup -0.109 ns at slow (a recovery check at the top), hold +0.038 ns at fast; across the partition boundary +0.487 ns and +0.066 ns | flat timing |
| main-clock insertion delay, flat | at most 5.1 ns | 4.381 ns slow, 2.963 typical, 1.928 fast | clock script |
| main-clock skew, flat | at most 0.6 ns | 1.994 ns slow, 1.415 typical, 0.923 fast (partition alone 0.365 ns) | clock script, partition sign-off |
| clock-pin slew at the typical corner | at most 150 ps | partition 51 ps; top 225 ps on 2 pins | sign-off |
| static IR drop | 2% partition, 1% top | partition 0.154% (1.85 mV); top 0.447% (5.36 mV) | sign-off, feed points where the chip's straps cross |
| power, workload run | | partition 31.7 mW; top 163.3 mW with the four partitions | sign-off |
| partition standard-cell utilisation | 53% | 59.6% routed (381,605 um2 in 640,148 um2 of rows) | utilisation script |
| partition outline | about 1.6:1, on the 15.12 um grid in height | 1,617.6 x 967.68 um (1.67:1) | partition final run |
| top outline | partitions stacked north to south | 1,950.24 x 4,142.88 um | top first routed pass |
| channels between partitions | at most 60 um | 30.24 um | top first routed pass |
| cells, partition | about 19,000 | 20,363 synthesised, 24,833 routed | partition final run |
| cells, top | about 14,000 | 16,540 synthesised, 24,502 routed | top first routed pass |
| cells, all levels | about 90,000 | 97,992 synthesised, 123,834 routed | both runs |
| SRAM macros | 20 | 20 | both runs |
| bench mutants, top | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | top sign-off |
| bench mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | partition sign-off |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off |
| DRC, LVS, routing, antennas | clean | partition clean; top clean (the partitions as black boxes, passed in their own run) | sign-off |
| rule reports | clean | reserved tracks and padding clean at both levels; trunk wire below Metal4: 3.0 mm partition, 2.8 mm top | rule reports |
| scan shift through every chain | every bit | partition 4 x 583 flops, 600 bits each; top 20 chains (16 through the partitions), 768 to 934 bits each | scan shift script |
| four-state reset check | no unknown control output | passes (RTL, Icarus) | four-state script |

Figures come from the commit that carries this README and from the run
records in `runs/`: the partition's final run (`runs/partition_closure.rst`)
and the top's first routed pass (`runs/top_first_route.rst`). The partition
was built before the route stage's entry limits became a per-level setting;
its limits did not change. `runs/signoff.csv` holds the figures of the
sign-off runs.

## Checks of the project's own

Each has a test that shows it failing on damaged inputs. A check that cannot
run fails.

| command | what it checks | result |
|---|---|---|
| `make four-state` | no control output of the top (and each partition's `line_valid`) is X or Z after reset, with X on every input during reset (Icarus, RTL) | pass |
| `make scan-shift-LEVEL` | a pattern of twice the longest chain through every chain of the final netlist, in shift mode (Verilator); the chains traced in the netlist must match the scan report | partition pass; top pass |
| `make rule-reports-LEVEL` | no main-clock trunk wire below Metal4 beyond pin access, no block wire on a reserved Metal5 track, every listed master padded | trunk layers fail at both levels; the rest pass |
| `make flat-timing` | setup and hold over both levels' netlists with each copy's SPEF, in func and shift at every corner (OpenSTA) | fails on setup (-0.109 ns); every net annotated |
| `make clock-tree` | main-clock insertion delay and skew over all levels, clock-pin slew, at every corner | fails on skew |
| `make utilisation` | the partition's standard-cell utilisation and the outline that 53% gives | reported |
| `make ir-sources-LEVEL` | writes the IR feed points that sign-off reads, which sign-off holds to the committed list | |

## Building

Tools required on the machine: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Python 3 runs
the reference model and the rule generator.

| command | what it does |
|---|---|
| `make test` | the test command: model self-tests, then `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make place` | both levels from synthesis through placement; stages rerun when the content of their inputs changes |
| `make gds-thp_partition views-thp_partition` | the partition through clock tree, global and detailed routing, ECO, GDS and its views (one corner a session) |
| `make gds-thp_top` | the top the same way, against the partition's routed views |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `make floorplan-check` | holds the placed partition to the floorplan and scan targets, and shows the check failing on damaged inputs |
| `make ci` | what `.ci/run` runs on every landing: test, the four-state check, partition placement, early sign-off (the top against the placed partition abstract), the floorplan check and the flow's failure checks, each with its bad-input test |
| `make rules` | writes the manufacturability rule set again from the installed kit |
| `make signoff` | every level from a clean checkout to GDS, the project's checks above, then the sign-off command on the partition and the top; it takes about three hours on 8 threads |

All outputs go to `build/`. Keep `build/` a link to a cache folder outside the
checkout if several checkouts share a machine.
