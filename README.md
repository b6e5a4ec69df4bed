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

Release 1.0 (see below). Both levels are routed to GDS on the outlines that
53% utilisation gives (partition 1,617.6 x 1,013.04 um, top 1,950.24 x
4,324.32 um), by `make signoff` in a fresh checkout with `build/` empty,
started again in that checkout after each of three fixes to the flow, so
that the last commit's stages were rebuilt wherever an input had changed
(`runs/release_1_0.rst`).

The sign-off command passes at both levels: **SIGNOFF PASS** for
`thp_partition` and for `thp_top`, and `signoff run --release` passes at
both. Flat timing over both levels meets setup and hold. Two of the
project's own checks still fail, so `make signoff` ends failed and these
items stand in `signoff/pending`:

- `trunk_layers`: the top's rule report finds 4 pieces of main-clock trunk
  wire below Metal4 (66 um in all), one on each net from the top's pin
  buffer to a partition's `clk` pin, which lies on Metal3 under the
  partition's Metal4 obstruction. The partition has none.
- `clock_tree`: the clock script's own bar of 150 ps for every pin of the
  tree fails at the typical corner on 12 inputs of the partitions' leaf
  buffers (229 ps at `u_partition3/clkbuf_leaf_4_clk/A`). They hang on one
  level-1 net of the partition's tree that spans about 860 x 430 um from a
  single `sg13g2_buf_8`. No constraint limits clock-path slew; every clock
  pin meets sign-off's 150 ps.

Closed in this release:

- The top's AHB read path. The flow chose the port budgets' reference
  register before any parasitics were read and, with the slow and fast
  corners loaded together, as a compromise between their means; its ECO
  read `ahb_hrdata[31]` 0.13 ns better than sign-off. The flow now reads the
  SDC again on each stage's parasitics, and in its two-corner sessions the
  top's budgets count from each corner's mean arrival, which matched
  one-corner timing at every port to 10 ps.
- Main-clock trunk wire below Metal4: the trunk nets are routed alone on
  Metal4 and Metal5 at the end of global routing and kept, after the tree
  cells step clear of the Metal4 straps. The partition went from 442 pieces
  (2.9 mm) to none.
- Two stops in the ECO: nets whose pins were swapped kept their old routes
  (the ECO now compares pins by name and repairs without pin swaps), and a
  placement estimate before the routed parasitics left the resizer in an
  inconsistent state.

Open, besides the two items above:

- The top's clock-pin slew is 149 ps at the typical corner against sign-off's
  150 ps bar (`hclk`, `u_ahb_registers.u_commit_requester.pending`); it was
  116 ps in the run before.
- The partition's bench leaves four control mutants alive (16 of 20 killed,
  the bar is 70%): word 2, 3 or 4 of the collect register loading on every
  beat, and `u_combine.line_valid` stuck at 1 in one use. The top's leaves
  two of 30 (extra strobes with word number 5, which the partitions ignore,
  and a counter's saturation after 2^32 events). No better test was written
  in this release.
- The top's route entry limit is still -0.25 ns of setup; the release run
  entered routing at +0.051 ns.
- The partition's SDC still takes its port budgets from `at_mean_arrival`
  in the flow's two-corner sessions; it closed with 0.125 ns of setup and
  0.035 ns of hold at sign-off.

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
| throughput | at least 117.5 Mtone/s | 117.51 Mtone/s | partition release sign-off (bench workload), ab0b199 |
| west-to-east latency | at most 24 cycles, constant | 22 cycles for every tone | partition release sign-off, ab0b199 |
| partition setup, slow corner, max RC, 5% OCV | met at 8.51 ns | +0.125 ns | partition release sign-off, ab0b199 |
| partition hold, fast corner, min RC | met | +0.035 ns | partition release sign-off, ab0b199 |
| top setup and hold, partitions by their views | met | setup +0.114 ns, hold +0.045 ns (was -0.016 ns at `ahb_hrdata[31]`) | top release sign-off, ab0b199 |
| flat setup and hold, both levels, sign-off's parasitics | met | setup +0.114 ns at slow, hold +0.035 ns at fast; across the partition boundary +1.023 ns and +0.204 ns | flat timing, release run, ab0b199 |
| main-clock insertion delay, flat | at most 5.1 ns | 3.143 ns slow, 2.021 typical, 1.402 fast | clock script, release run, ab0b199 |
| main-clock skew, flat | at most 0.6 ns | 0.542 ns slow, 0.357 typical, 0.247 fast (first pass 1.994, 1.415, 0.923) | clock script, release run, ab0b199 |
| port skew at the port registers | sign-off's bar, 0.5 ns | partition 0.190 ns; top 0.292 ns | release sign-off, ab0b199 |
| clock-pin slew, typical corner | at most 150 ps | partition 122 ps; top 149 ps (`hclk`, `u_ahb_registers.u_commit_requester.pending`; 116 ps in the run before) | release sign-off, ab0b199 |
| static IR drop | 2% partition, 1% top | partition 0.160% (1.92 mV); top 0.407% (4.88 mV) | release sign-off, ab0b199, feed points where the chip's straps cross |
| power, workload run | | partition 31.4 mW; top 159.7 mW with the four partitions | release sign-off, ab0b199 |
| partition standard-cell utilisation | 53%, within one 15.12 um step (51.3% to 54.9%) | 53.10% routed (378,362 um2 of cells) | utilisation script, ab0b199 |
| partition outline | about 1.6:1, die area goal 1,614,000 to 1,664,000 um2 | 1,617.6 x 1,013.04 um (1.60:1, 1,638,694 um2) | partition release sign-off, ab0b199 |
| top outline | partitions stacked north to south, die area goal 8,315,000 to 8,552,000 um2 | 1,950.24 x 4,324.32 um (8,433,462 um2) | top release sign-off, ab0b199 |
| channels between partitions | at most 60 um | 30.24 um | top floorplan |
| cells, partition | about 19,000 | 19,096 logic cells; 20,363 synthesised, 24,672 routed | release run, ab0b199 |
| cells, top | about 14,000 | 15,450 logic cells; 16,540 synthesised, 24,646 routed | release run, ab0b199 |
| cells, all levels | about 90,000 | 91,834 logic cells; 123,334 routed | release run, ab0b199 |
| SRAM macros | 20 | 20 | both runs |
| line and branch coverage | 90% | 100% and 100% at both levels | release sign-off, ab0b199 |
| bench mutants, partition | 85% all, 70% control | 100% all, 80% control (16 of 20; four control survivors listed below) | partition release sign-off, ab0b199 |
| bench mutants, top | 85% all, 70% control | 28 of 30, 20 of 20 | top release sign-off, ab0b199 |
| DRC, LVS, antennas | clean | partition clean; top clean (the partitions as black boxes, passed in their own run) | release sign-off, ab0b199 |
| rule reports | clean | reserved tracks, padding and TopMetal2 clean at both levels; trunk wire below Metal4 beyond pin access: partition none (was 442 pieces, 2.9 mm), top 4 pieces (66 um, the nets into the partitions' `clk` pins; was 922 pieces, 6.8 mm) | rule reports, release run, ab0b199 |
| scan shift through every chain | every bit | partition 4 x 583 flops; top 20 chains (16 through the partitions), 583 to 750 flops each | scan shift script, release run, ab0b199 |
| four-state reset check | no unknown control output | pass (RTL, Icarus; run in CI) | four-state script |

Every figure above comes from the release run (`runs/release_1_0.rst`),
`make signoff` in a fresh checkout at commit ab0b199, except the four-state
check, which runs on the RTL in CI. `runs/signoff.csv` holds the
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
| `make rule-reports-LEVEL` | no main-clock trunk wire below Metal4 beyond pin access, no block wire on a reserved Metal5 track, every listed master padded, TopMetal2 by the kit's TM2.bR | partition pass; top fails on trunk layers (4 pieces, the nets into the partitions' `clk` pins); the rest pass |
| `make flat-timing` | setup and hold over both levels' netlists with each copy's SPEF from sign-off, in func and shift at every corner (OpenSTA) | pass: setup +0.114 ns, hold +0.035 ns, boundary paths +1.023 and +0.204 ns |
| `make clock-tree` | main-clock insertion delay and skew over all levels at every corner, and the slew at every clock pin and every pin of the tree at every corner and mode | insertion, skew and clock-pin slew meet at every corner; fails on the tree-pin slew at the typical corner (229 ps at 12 inputs of the partitions' leaf buffers) |
| `make utilisation` | the partition's routed standard-cell utilisation within one outline step of 53% | pass, 53.10% |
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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's checks above; about two hours on 8 threads in the release run |
| `make handoff` | the hand-off set in `build/handoff/` from the final databases, with its manifest (`make handoff-check` holds it together) |

All outputs go to `build/`. Keep `build/` a link to a cache folder outside the
checkout if several checkouts share a machine.

## Release 1.0

Release 1.0 is commit ab0b199 for every database and figure. The commits
after it change no input of the flow: they add the documents, the pending
list and the sign-off record renewed on these databases
(`runs/signoff.csv`). From a clean clone, with `build/` empty:

```
make signoff     # both levels to GDS, the sign-off command at each, the project's checks
make handoff     # the hand-off set in build/handoff/, with its manifest
make handoff-check
```

In the release run, `signoff run signoff/thp_partition.toml --release` and
`signoff run signoff/thp_top.toml --release` passed on these databases, the
top after its record was renewed (`runs/release_1_0.rst`). `make signoff`
ends failed on the two project checks listed under Status, so the release
carries them as open items; nothing the sign-off command checks is open.
