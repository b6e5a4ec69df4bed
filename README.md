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

![Routed top level with four partitions](runs/images/top_closure_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review of the plan in `doc/design_review.rst`.

## Status

Both levels are routed to GDS on the outlines that 53% utilisation gives
(partition 1,617.6 x 1,013.04 um, top 1,950.24 x 4,324.32 um), and the
sign-off command has run on each. The partition is **signed off** (SIGNOFF
PASS). The top is **not signed off**: SIGNOFF OPEN, with one check open, slack, where the AHB read path misses its output budget at `ahb_hrdata[31]` by 0.016 ns (listed in `signoff/pending`); the other 31 checks pass, DRC, LVS, clocks, electrical, IR and the die-area goal among them.

The design as a whole is **not signed off**: the top misses one output path by 0.016 ns, the flat timing misses the same path, the clock script's own bar for slew at every pin of the tree fails on 14 leaf-buffer inputs inside the partitions, and both rule reports fail on main-clock trunk wire below Metal4.

Closed in this pass:

- The top's main clock is a designed structure (plan, section Clocks, gating
  and scan): trunks of its own along the columns and the north strip, a
  trunk to the partitions' pins, taps per group of registers, leaf trees from
  the tree builder, and delay cells that bring every group to one middle
  latency. Port skew fell from 0.611 to 0.299 ns and clock-pin slew
  from 225 to 116 ps (`runs/top_clock_trials.rst`,
  `runs/top_closure.rst`).
- The partition fills 53.1% of its rows (was 59.6%), and `make utilisation`
  fails outside one outline step of 53% (`runs/partition_53_outline.rst`).
- The partitions' timing views no longer count the ports' driving cell into
  their clock arcs (0.29 ns), which had set the top's registers 0.3 ns late
  against the partitions.

Open, each in `signoff/pending`:

- `thp_top:slack` and `flat_timing`: output setup -0.016 ns at
  `ahb_hrdata[31]` from `u_ahb_registers.read_select[21]`. The ECO repairs
  setup to 0.1 ns on the flow's extraction, which read this path 0.13 ns
  better than sign-off; the cause of that gap is not yet found.
- `clock_tree`: 225 ps at the typical corner on 14 inputs of the partitions'
  leaf buffers, against the clock script's own 150 ps bar for every pin of
  the tree. Clock pins (128 ps), insertion delay and flat skew meet.
- `trunk_layers`: main-clock trunk wire below Metal4 beyond pin access, 442
  pieces (2.9 mm) in the partition and 922 pieces (6.8 mm) at the top, where
  the designed tree's delay chains add short trunk nets. The cause is found
  and a fix (trunk cells clear of the Metal4 straps, trunk nets routed first
  on Metal4 and Metal5 and kept) gave 0 pieces in a partition trial
  (`runs/trunk_routing.rst`); it is not yet in the flow.
- The top's route entry limit is -0.25 ns of setup (the first run on the
  designed tree entered at -0.191 ns); the run of record entered at
  -0.010 ns, inside the partition's own -0.1 ns.
- One partition mutant survives both benches (word 4 of the collect register
  loading on every beat, which no beat order allowed by the specification
  shows), and two top mutants (extra strobes with word number 5, which the
  partitions ignore, and a counter's saturation after 2^32 events).

## RTL freeze

The RTL is frozen at commit 30763ee ("Tone bus narrowed to the 8 bits of each
axis that the normalising wrap keeps"). Later commits change the flow, the
constraints' flow mode, the checks and the documents only. The outlines were
sized again from the routed area measured at the freeze (381,605 um2 of
cells in the partition), and the limits now carry the die area of each level
as a goal.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at least 117.5 Mtone/s | 117.51 Mtone/s | partition sign-off (bench workload), 9daf412 |
| west-to-east latency | at most 24 cycles, constant | 22 cycles for every tone | partition sign-off, 9daf412 |
| partition setup, slow corner, max RC, 5% OCV | met at 8.51 ns | +0.113 ns | partition sign-off, 9daf412 |
| partition hold, fast corner, min RC | met | +0.009 ns | partition sign-off, 9daf412 |
| top setup and hold, partitions by their views | met | setup -0.016 ns (output, `ahb_hrdata[31]`), hold +0.019 ns; every other endpoint met | top sign-off, 04d3120 |
| flat setup and hold, both levels, sign-off's parasitics | met | setup -0.016 ns at slow (the same path), hold +0.019 ns at fast; across the partition boundary +1.599 ns and +0.127 ns | flat timing, 04d3120 |
| main-clock insertion delay, flat | at most 5.1 ns | 3.260 ns slow, 2.084 typical, 1.438 fast | clock script, 04d3120 |
| main-clock skew, flat | at most 0.6 ns | 0.565 ns slow, 0.362 typical, 0.244 fast (first pass 1.994, 1.415, 0.923) | clock script, 04d3120 |
| port skew at the port registers | sign-off's bar, 0.5 ns | partition 0.191 ns; top 0.299 ns | sign-off, 04d3120 |
| clock-pin slew, typical corner | at most 150 ps | partition 128 ps; top 116 ps | sign-off, 04d3120 |
| static IR drop | 2% partition, 1% top | partition 0.166% (1.99 mV); top 0.403% (4.84 mV) | sign-off, feed points where the chip's straps cross |
| power, workload run | | partition 31.5 mW; top 160.7 mW with the four partitions | sign-off |
| partition standard-cell utilisation | 53%, within one 15.12 um step (51.3% to 54.9%) | 53.07% routed (378,177 um2 in 712,607 um2 of rows) | utilisation script, 9daf412 |
| partition outline | about 1.6:1, die area goal 1,614,000 to 1,664,000 um2 | 1,617.6 x 1,013.04 um (1.60:1, 1,638,694 um2) | partition sign-off, 9daf412 |
| top outline | partitions stacked north to south, die area goal 8,315,000 to 8,552,000 um2 | 1,950.24 x 4,324.32 um (8,433,462 um2) | top sign-off, 04d3120 |
| channels between partitions | at most 60 um | 30.24 um | top floorplan |
| cells, partition | about 19,000 | 19,096 logic cells; 20,363 synthesised, 24,680 routed | cell counts, 9daf412 |
| cells, top | about 14,000 | 15,450 logic cells; 16,540 synthesised, 24,624 routed | cell counts, 04d3120 |
| cells, all levels | about 90,000 | 91,834 logic cells; 123,344 routed | cell counts |
| SRAM macros | 20 | 20 | both runs |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off |
| bench mutants, partition | 85% all, 70% control | 30 of 30, 19 of 20 | partition sign-off, 9daf412 |
| bench mutants, top | 85% all, 70% control | 28 of 30, 20 of 20 | top sign-off, 04d3120 |
| DRC, LVS, antennas | clean | partition clean; top clean (the partitions as black boxes, passed in their own run) | sign-off |
| rule reports | clean | reserved tracks, padding and TopMetal2 clean at both levels; trunk wire below Metal4 beyond pin access: partition 442 pieces (2.9 mm), top 922 pieces (6.8 mm) | rule reports, 04d3120 |
| scan shift through every chain | every bit | partition 4 x 583 flops; top 20 chains (16 through the partitions), 583 to 750 flops each | scan shift script |
| four-state reset check | no unknown control output | pass (RTL, Icarus; run in CI) | four-state script |

The partition's figures come from its run on the 53% outline
(`runs/partition_53_outline.rst`) at commit 9daf412, and the top's from
`runs/top_closure.rst` at commit 04d3120. `runs/signoff.csv` holds the
recorded figures of the sign-off runs. Hold figures at the fast corner on the
SRAM pins rest on the kit's only fast SRAM view, which is characterised at
-55 C while the corner is -40 C (plan, section Clocks, gating and scan).

## Checks of the project's own

Each has a test that shows it failing on damaged inputs. A check that cannot
run fails. Flat timing and the clock script read the netlists and
parasitics of the last sign-off run of each level.

| command | what it checks | result |
|---|---|---|
| `make four-state` | no control output of the top (and each partition's `line_valid`) is X or Z after reset, with X on every input during reset (Icarus, RTL) | pass (RTL, Icarus; run in CI) |
| `make scan-shift-LEVEL` | a pattern of twice the longest chain through every chain of the final netlist, in shift mode (Verilator) | partition pass; top pass |
| `make rule-reports-LEVEL` | no main-clock trunk wire below Metal4 beyond pin access, no block wire on a reserved Metal5 track, every listed master padded, TopMetal2 by the kit's TM2.bR | trunk layers fail at both levels; the rest pass |
| `make flat-timing` | setup and hold over both levels' netlists with each copy's SPEF from sign-off, in func and shift at every corner (OpenSTA) | fails on setup (-0.016 ns, the AHB read path); hold and the boundary paths meet |
| `make clock-tree` | main-clock insertion delay and skew over all levels at every corner, and the slew at every clock pin and every pin of the tree at every corner and mode | insertion, skew and clock-pin slew meet at every corner; fails on the tree-pin slew at the typical corner (225 ps) |
| `make utilisation` | the partition's routed standard-cell utilisation within one outline step of 53% | pass, 53.07% |
| `make cell-counts-LEVEL` | cells by unit and by origin (repairs, ties, clock tree, diodes) at synthesis, placement and routing | reported |
| `make handoff-check` | the hand-off views agree: pins, directions and widths in the LEF, every Liberty, the netlist and the pin order; the LEF's size; every Liberty loads | pass |
| `make ir-sources-LEVEL` | writes the IR feed points that sign-off reads, which sign-off holds to the committed list | |

No constraint limits the slew on clock paths (`set_max_transition
-clock_path`); clock pins are held to sign-off's 150 ps at the typical
corner, and the clock script reports every corner and mode.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's checks above; about three and a half hours on 8 threads |
| `make handoff` | the hand-off set in `build/handoff/` from the final databases, with its manifest (`make handoff-check` holds it together) |

All outputs go to `build/`. Keep `build/` a link to a cache folder outside the
checkout if several checkouts share a machine.

## Release 1.0

Not yet released: the release bars (`signoff run --release`) need every
check to pass with nothing open, and the items above are open. The hand-off
set can be built from the current databases with `make handoff`; its figures
are those of the commits named in the targets table.
