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

![Routed top level with four partitions, release 1.1](runs/images/top_release_1_1_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review of the plan in `doc/design_review.rst`.

## Status

Release 1.1 is not signed off. Its `make signoff`, in a fresh clone with
`build/` empty, gave SIGNOFF PASS for `thp_partition` (30 checks) and
`thp_top` (31, the sign-off record among them), `signoff run --release`
passed at both levels, and every project check passed but the clock
script's: at the typical corner it reads up to 236 ps at 12 pins of each
partition's tree and 156 ps at the top's `hclk` root buffer input, over
its 150 ps bar (`signoff/pending`, and below). Because of that failure
the flat-timing test misses one of its 14 cases, a damaged `hclk` slew
that the good inputs already show. Every database of that
build is the one a clean run at commit 3d59098 gives
(`runs/release_1_1.rst`), and every figure in the tables below comes from
it.

The flow at the head of `main` repairs the clock tree at both levels and
gives the `hclk` registers spare flops on their own clock. Its second
release build (`runs/release_1_1_second_build.rst`) is complete and is not
signed off either:

- The partition passes the sign-off command (30 checks) and every project
  check that reads it: setup +0.099 ns, hold +0.034 ns, register skew
  0.240 ns, port skew 0.107 ns, clock-pin slew 104.8 ps. Its long-branch
  copies, 236 ps in release 1.1, are no longer over the clock script's bar.
- The top fails the sign-off command's antenna check: about 130 um of
  Metal4 on the trunk net `gated_clock_1_net` hangs on a delay buffer's
  input (ratio 294, rule 200). Its record check fails too, as it does on
  any new build until the record is renewed. Every other check passes:
  setup +0.149 ns, hold +0.031 ns, clock-pin slew 93.8 ps (149.8 ps in
  release 1.1).
- `make clock-tree` fails by 17 and 18 ps at three tree pins at the
  typical corner (167 ps at `clock_delay_gated_clock_tap_50_1_0/A`,
  168 ps at the AHB count clock gate's input), and
  `make spare-distance-thp_top` fails because one spare flop,
  `spare_23_flop_1`, is no longer fixed after the global-route stage.
  Every other project check passes.
- The top's detailed route took 107 minutes and its ECO stage 115; the
  router's last violations all lay at the north-west corner of
  `u_partition0`, the only way between the north strip and the west
  column (design review, case ay).

A stage that gives a trunk input over the antenna rule a diode under the
net's own Metal4 wire and routes that net again is written
(`make antenna-LEVEL`, design review case ax), but it is not in the
flow's chain: on the second build's top it either left routing violations
around the diode or, routed clean, joined the diode to the net away from
the gate's Metal4 run, which kept the ratio at 294. At the partition it passes the ECO database through, and the
partition's final database and views stay byte for byte the same.

Closed in release 1.1:

- Spare cells. 20 clusters in each partition and 30 at the top, 18 cells
  each (two scan flops with reset, a clock gate, ten gates, a tie-high, an
  antenna diode and four tie-lows), placed and fixed before the design's
  cells. Every register lies within 187.7 um of a cluster in the partition
  and within 241.5 um at the top, and the spares take 1.92% and 2.96% of
  the logic cell area (`runs/images/spare_map_partition.png`,
  `runs/images/spare_map_top.png`). The top's grid runs its columns to the
  core's north edge and holds the north strip between them: the first
  grid, with the strip across the whole core, left registers there 260.5 um
  from a cluster.
- Metal-only ECO stage (`make metal-eco`): a text patch on the routed
  database, the changed nets routed again, trunk wires compared, no cell
  added, moved or resized. Qualified on a copy of release 1.1's routed top:
  a neutral patch passed sign-off's `frozen`, equiv, routing, DRC (its
  density rules not run), LVS and slack, and a patch that resizes one cell
  failed `frozen` (`runs/metal_eco_qualification.rst`). The ECO's sign-off
  configuration now names the partition's own sign-off report, without
  which its LVS could not take the partition as a black box.
- The lost trunk wire in the ECO (`FLW-0033`). After a detailed route the
  router stays loaded in the session, and the next incremental global route
  renews pin access around each moved or resized cell, which takes the wire
  off every net on those pins. Trunk nets are now held special while the
  incremental route ends; the wire copy, now shared with the global-route
  stage, stays as a guard.
- Both levels enter detailed routing under the same rule: within 0.1 ns
  of setup, where the top had allowed 0.25 ns, and within 0.05 ns of hold.
- Nets made by the clock-tree stages carry names apart from their
  instances, so the ECO's parasitics reader warns no more (`STA-1652`: 936
  and 1,001 warnings in release 1.0), and any reader warning now stops a
  stage.
- The flow's -0.037 ns of hold at the top's slow corner in release 1.0 is
  a false miss: `scan_in[17]` to `u_distributor.hold_data[140]`, whose
  fixed `-min` budget in the flow's two-corner session counts from the fast
  corner's mean clock arrival at the slow corner too. Sign-off read
  +1.571 ns there.
- `scan_enable` and the test-mode capture paths are timed at both levels
  and flat at the 40 ns period (`make scan-timing`). On release 1.1 every
  scan-enable and clock-gate test-enable pin of the design is reached, with
  at least +21.046 ns of setup and +0.401 ns of hold for `scan_enable`, and
  the capture paths hold by +0.016 ns. The spares' pins are tied and on no
  chain, and are counted apart.
- The partition's worst path, SRAM0's read into its capture register,
  widened its margin to +0.265 ns at sign-off (+0.094 ns in release 1.0).
  No cluster lies within 35.12 um of an SRAM's pin edge.
- What no run analyses is stated below and in the integration notes, with
  an own estimate of average current density in the supply straps, their
  vias and the main-clock wires.

Open:

- Clock-tree slew. In release 1.1 each partition's long-branch copies
  read 224 to 236 ps at the typical corner and the top's `hclk` root
  buffer input 156 ps; the bar is 150 ps. The flow now copies a branch's
  whole path round the SRAMs (design review, cases ad and at), and the
  partition of the second build meets the bar. Its top misses it at three
  other pins, by 17 and 18 ps (Status, above;
  `runs/release_1_1_second_build.rst`).
- Spare flops on `hclk`. The flow gives the second flop of every cluster
  within 250 um of an `hclk` register to `hclk` (case ar), and moves a
  fabric leaf buffer that the tree builder leaves far from its registers
  (case aw); the top's clock-pin slew fell to 93.8 ps. One of those flops
  is no longer fixed after the global-route stage (case az), and its nets
  helped crowd the corner where the top's router stuck (case ay).
- The trunk antenna (case ax): the top of the second build fails
  sign-off's antenna check, and the stage written for it does not yet
  route clean (above; `runs/release_1_1_second_build.rst`).
- The stricter antenna deck (the kit's deck counting, for each layer, only
  diffusion joined at or below it) reads five gates inside SRAM0's layout
  at 202 to 256 in the partition, on the SRAM's control pins, and two top
  gates at 200.1 and 200.2; the sign-off command passes both levels there.
  Which count is right for those SRAM pins is not settled.
- The flow's global-route report reads setup without reading the SDC again
  after its last estimate, so its port budgets count from an earlier
  clock arrival: -0.126 ns there in the second build, while the same
  database with the SDC read again gives +0.043 ns, which the route stage's
  entry check uses.
- The partition's worst setup path in the second build is a multiplier
  register at +0.099 ns (+0.265 ns, the SRAM0 read path, in release 1.1),
  launched from a register at the end of a tree branch that wanders nine
  buffers south-west under the gain SRAM. The SRAM0 read path widened to
  +0.453 ns.
- Margins that a later change can use up, in release 1.1: the top's clock-pin slew is
  149.8 ps against sign-off's 150 ps (`u_ahb_registers.commit_index[5]`,
  typical corner), and its spares are 2.96% of the logic cell area
  against a 3% bar.
- The partition's SDC keeps its port budgets at the register that
  `at_mean_arrival` names in the flow's sessions. The top's fixed-number
  form was tried: OpenSTA holds one input delay a port and edge, so the
  slow corner's hold counted from the fast corner's mean, the flow's hold
  repair chased 0.8 ns of false hold on the coefficient port, and setup fell
  to -0.264 ns after global routing (`runs/partition_port_budgets.rst`).
  Exact budgets at every corner need one SDC mode per corner in the flow.
- The mutant survivors of release 1.0 remain: in the partition's control
  draw four survive the design's own bench (16 of 20, the bar 14), and at
  the top two of 30. A probe found no test that can catch any of them
  (`runs/release_1_0_second_build.rst`).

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
| throughput | at least 117.5 Mtone/s | 117.51 Mtone/s | partition and top sign-off (bench workload), release 1.1, 3d59098 |
| west-to-east latency | at most 24 cycles, constant | 22 cycles for every tone | partition and top sign-off, release 1.1, 3d59098 |
| partition setup, slow corner, max RC, 5% OCV | met at 8.51 ns | +0.265 ns (SRAM0 read to its capture register; +0.094 ns in release 1.0) | partition sign-off, release 1.1, 3d59098 |
| partition hold, fast corner, min RC | met | +0.020 ns | partition sign-off, release 1.1, 3d59098 |
| top setup and hold, partitions by their views | met | setup +0.158 ns, hold +0.016 ns | top sign-off, release 1.1, 3d59098 |
| flat setup and hold, both levels, sign-off's parasitics | met | setup +0.158 ns at slow, hold +0.016 ns at fast; across the partition boundary +1.594 ns and +0.213 ns | flat timing, release 1.1, 3d59098 |
| scan enable and test-mode capture at 40 ns, per level and flat | met, 25% port budgets | scan enable: setup +21.046 ns, hold +0.401 ns, every scan-enable and clock-gate test-enable pin reached (spares, tied, counted apart); capture: setup +24.258 ns, hold +0.016 ns | scan timing script, release 1.1, 3d59098 |
| main-clock insertion delay, flat | at most 5.1 ns | 3.102 ns slow, 1.973 typical, 1.364 fast | clock script, release 1.1, 3d59098 |
| main-clock skew, flat | at most 0.6 ns | 0.437 ns slow, 0.276 typical, 0.192 fast; partition register skew 0.332 ns (sign-off) | clock script, partition sign-off, release 1.1, 3d59098 |
| port skew at the port registers | sign-off's bar, 0.5 ns | partition 0.171 ns; top 0.358 ns (`hclk`) | sign-off, release 1.1, 3d59098 |
| clock-pin slew, typical corner | at most 150 ps | partition 112 ps; top 149.8 ps (`u_ahb_registers.commit_index[5]`) | sign-off, release 1.1, 3d59098 |
| slew at every pin of the main-clock tree, typical corner (the clock script's own bar) | at most 150 ps | **fails**: 236 ps at the input of each partition's long-branch copies (12 pins of each partition over), 156 ps at the top's `hclk` root buffer input | clock script, release 1.1, 3d59098 |
| static IR drop | 2% partition, 1% top | partition 0.150% (1.80 mV); top 0.406% (4.87 mV) | sign-off, feed points where the chip's straps cross, release 1.1, 3d59098 |
| power, workload run | | partition 31.8 mW; top 162.7 mW with the four partitions | sign-off, release 1.1, 3d59098 |
| average current density, supply straps, vias and main-clock wires | within the kit's DC limits (own estimate) | largest ratio 0.253 partition, 0.300 top | current-density script, release 1.1, 3d59098 |
| partition standard-cell utilisation | 53%, within one 15.12 um step (51.3% to 54.8%) | 53.97% routed with the spares (384,613 um2 of cells) | utilisation script, release 1.1, 3d59098 |
| spare cells, every register within 250 um of a cluster | at most 250 um | partition 187.7 um; top 241.5 um | spare-distance script, release 1.1, 3d59098 |
| spare area | 1% to 3% of the logic cell area | partition 1.92% (20 clusters, 5,879 um2); top 2.96% (30 clusters, 8,818 um2) | cell-count script, release 1.1, 3d59098 |
| metal-only ECO stage | a neutral patch passes frozen, equiv, routing, DRC, LVS and slack; a resize fails frozen | neutral patch: frozen, equiv, routing, DRC, LVS and slack pass (DRC without its density rules); resize: frozen fails on `base_layers` | ECO stage qualification on release 1.1's top |
| partition outline | about 1.6:1, die area goal 1,614,000 to 1,664,000 um2 | 1,617.6 x 1,013.04 um (1.60:1, 1,638,694 um2) | partition sign-off, release 1.1, 3d59098 |
| top outline | partitions stacked north to south, die area goal 8,315,000 to 8,552,000 um2 | 1,950.24 x 4,324.32 um (8,433,462 um2) | top sign-off, release 1.1, 3d59098 |
| channels between partitions | at most 60 um | 30.24 um | top floorplan |
| cells, partition | about 19,000 | 19,096 logic cells; 20,363 synthesised, 25,039 routed (360 spares) | release 1.1, 3d59098 |
| cells, top | about 14,000 | 15,450 logic cells; 16,540 synthesised, 25,364 routed (540 spares) | release 1.1, 3d59098 |
| cells, all levels | about 90,000 | 91,834 logic cells; 4 x 25,039 partition cells and 25,364 top cells routed | top sign-off, release 1.1, 3d59098 |
| SRAM macros | 20 | 20 | both levels |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off, release 1.1, 3d59098 |
| bench mutants, partition | 85% all, 70% control | 100% all, 95% control (19 of 20; 16 of 20 by the design's bench alone, which binds at a release) | partition sign-off, release 1.1, 3d59098 |
| bench mutants, top | 85% all, 70% control | 28 of 30, 20 of 20 | top sign-off, release 1.1, 3d59098 |
| DRC, LVS, antennas | clean | clean at both levels (the top with the partitions as black boxes, passed in their own run) | sign-off, release 1.1, 3d59098 |
| rule reports | clean | clean at both levels | rule reports, release 1.1, 3d59098 |
| scan shift through every chain | every bit | partition 4 x 583 flops, top 20 chains; no spare on a chain | scan shift script, release 1.1, 3d59098 |
| four-state reset check | no unknown control output | pass (RTL, Icarus; run in CI and in the build) | four-state script |

Every figure comes from release 1.1's release build (`runs/release_1_1.rst`),
whose databases a clean run at commit 3d59098 gives, except the ECO
stage's, which come from its qualification runs
(`runs/metal_eco_qualification.rst`), and the four-state check, which runs
on the RTL. `runs/signoff.csv` holds the recorded figures of the sign-off
runs. Hold figures at the fast corner on the SRAM pins rest on the kit's
only fast SRAM view, which is characterised at -55 C while the corner is
-40 C (plan, section Clocks, gating and scan).

## Checks of the project's own

Each has a test that shows it failing on damaged inputs. A check that cannot
run fails. Flat timing and the clock script read the netlists and
parasitics of the last sign-off run of each level.

| command | what it checks | result |
|---|---|---|
| `make four-state` | no control output of the top (and each partition's `line_valid`) is X or Z after reset, with X on every input during reset (Icarus, RTL) | pass (RTL, Icarus; run in CI) |
| `make scan-shift-LEVEL` | a pattern of twice the longest chain through every chain of the final netlist, in shift mode (Verilator) | pass at both levels (release 1.1) |
| `make rule-reports-LEVEL` | no main-clock trunk wire below Metal4 beyond pin access, no block wire on a reserved Metal5 track, every listed master padded, TopMetal2 by the kit's TM2.bR | pass at both levels (release 1.1) |
| `make flat-timing` | setup and hold over both levels' netlists with each copy's SPEF from sign-off, in func and shift at every corner (OpenSTA) | pass (release 1.1): setup +0.158 ns, hold +0.016 ns, boundary paths +1.594 and +0.213 ns; its test (`make flat-timing-test`) misses its `top_clock_slew` case, whose line the good inputs give too while `make clock-tree` fails |
| `make clock-tree` | main-clock insertion delay and skew over all levels at every corner, and the slew at every clock pin and every pin of the tree at every corner and mode | **fails** (release 1.1): insertion 3.102 ns and skew 0.437 ns (slow) pass; tree pins at 236 ps (`clk`, 12 in each partition) and 156 ps (`hclk`) at the typical corner, over 150 ps |
| `make utilisation` | the partition's routed standard-cell utilisation within one outline step of 53% | pass, 53.97% with the spares (release 1.1) |
| `make cell-counts-LEVEL` | cells by unit and by origin (repairs, ties, clock tree, diodes, spares) at synthesis, placement and routing, and the spare area within 1% to 3% of the logic cell area | pass: partition 1.92%, top 2.96% (release 1.1) |
| `make spare-distance-LEVEL` | every register within 250 um of a spare cluster with a flop on the register's own clock, both traced through the tree to their port; every spare of its master, fixed, tied and unloaded | pass: farthest register 187.7 um (partition), 241.5 um (top) (release 1.1, clock-blind); per clock, partition 187.7 um (second build) |
| `make scan-timing` | `scan_enable` to every scan flop and clock gate with `test_mode` live or held, and the test-mode capture paths, at 40 ns, per level and flat, at the slow and fast corners (OpenSTA); spares, tied and on no chain, are counted apart | pass (release 1.1): scan enable setup +21.046 ns, hold +0.401 ns; capture hold +0.016 ns |
| `make current-density-LEVEL` | average current in the supply straps, their vias and the main-clock wires against the technology LEF's DC limits, at the workload's power | pass: largest ratio 0.253 (partition), 0.300 (top) (release 1.1) |
| `make clock-branch-test` | the clock-tree stage's copy of a long branch's cells takes every input of its original on the same net (a buffer and a clock gate), and a two-output cell is refused | pass |
| `make handoff-check` | the hand-off views agree: pins, directions and widths in the LEF, every Liberty, the netlist and the pin order; the LEF's size; every Liberty loads; the spare instances of each level in its netlist and every SPEF | pass (release 1.1: 21 files; 360 and 540 spares) |
| `make ir-sources-LEVEL` | writes the IR feed points that sign-off reads, which sign-off holds to the committed list | |
| `make fingerprint-LEVEL` | writes a digest of the level's base layers, which an ECO release's rebuilt base must match | partition 57,083 instances, sha256 1981054d...; top 121,418 instances, sha256 b668267f... (release 1.1; full digests in `runs/release_1_1.rst`) |
| `make spare-map-LEVEL` | draws the spare clusters over the level's macros and registers | `runs/images/spare_map_*.png` |

No constraint limits the slew on clock paths (`set_max_transition
-clock_path`); clock pins are held to sign-off's 150 ps at the typical
corner, and the clock script reports every corner and mode.

## What no run here analyses

Sign-off times every mode and corner in its own session with extracted
parasitics and 5% OCV, holds slew, capacitance and fanout, and judges the
grid's static IR drop. No run of this project analyses the following; the
chip team must.

| effect | analysed here | what the chip team runs |
|---|---|---|
| crosstalk delay | no: the coupling capacitance in the SPEF is read as load to ground | SI-aware timing at every corner and mode, with the chip's wires on the reserved Metal5 tracks and its TopMetal2 over the block |
| crosstalk noise | no | glitch analysis, above all on the resets, `scan_enable`, `test_mode`, the clock nets and the nets between the clock domains |
| electromigration, signal wires | no | average, rms and peak current on every signal net at the chip's activity and junction temperature |
| electromigration, clock wires | average current of every main-clock net, estimated (`make current-density-LEVEL`) | rms and peak current at the chip's clock frequency and temperature |
| electromigration, supply | average current of the straps and vias, estimated (`make current-density-LEVEL`) | grid EM with the chip's TopMetal2 straps and TopVia2 at the feed points, at worst power and temperature |
| dynamic IR drop | no; the block holds no decap cells, since the kit's break its M1.b rule | vector-based or vectorless dynamic drop, and decap near the block |

The kit gives DC average current limits only, for 105 C, so the estimate is
no EM sign-off. The integration notes give its method (section Analyses
left to the chip).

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
| `make ci` | what `.ci/run` runs on every landing: test, the four-state check, the clock-branch test, partition placement, early sign-off (the top against the placed partition abstract), the floorplan check and the flow's failure checks, each with its bad-input test |
| `make rules` | writes the manufacturability rule set again from the installed kit |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's checks above; about two hours on 8 threads in the release run |
| `make handoff` | the hand-off set in `build/handoff/` from the final databases, with its manifest (`make handoff-check` holds it together) |
| `make metal-eco ECO_LEVEL=... ECO_PATCH=... ECO_BASE=... ECO_BUILD=...` | a metal-only patch applied to a routed database, with its GDS, netlist, parasitics and views in a build folder of its own; `signoff/thp_top_eco.toml` signs it off against its base |

All outputs go to `build/`. Keep `build/` a link to a cache folder outside the
checkout if several checkouts share a machine.

## Release 1.1

Release 1.1's figures come from its release build (`runs/release_1_1.rst`):
`make signoff` in a fresh clone at 9428738 with `build/` empty, into which
the two commits of the top's spare grid were pulled before the top's first
stage. In the release checkout at commit 3d59098 every stage of both
levels is up to date by content, so every database is the one a clean run
at 3d59098 gives. The commits after it change the documents, the records,
the sign-off record and pending list, and checks and tests that read the
finished build; none is an input of a level stage. From a clean clone,
with `build/` empty:

```
make signoff     # both levels to GDS, the sign-off command at each, the project's checks
make handoff     # the hand-off set in build/handoff/, with its manifest
make handoff-check
```

In the release checkout `signoff run --release` passed at both levels, and
`make handoff`, `make handoff-check` and `make handoff-test` passed
(21 files, the spares in every netlist and SPEF). The clock script fails
(Status, above), so release 1.1 is not signed off.

The commits after 3d59098 from a4310cc on change the place and clock-tree
stages of both levels, so `make signoff` at the head of `main` builds the
second release build (`runs/release_1_1_second_build.rst`), not release
1.1's databases. To rebuild release 1.1 itself, check out 3d59098.

## Release 1.0

Release 1.0 was first built at commit ab0b199 (`runs/release_1_0.rst`) with
two project checks failing. Its second build, from which release 1.0's
figures come, is commit df11869 for every database. The commits after it change no
input of the flow: they add the documents, the emptied pending list and the
sign-off records of both levels, renewed on these databases
(`runs/signoff.csv`). From
a clean clone, with `build/` empty:

```
make signoff     # both levels to GDS, the sign-off command at each, the project's checks
make handoff     # the hand-off set in build/handoff/, with its manifest
make handoff-check
```

In the second build `signoff run signoff/thp_partition.toml --release` and,
after the top's record was renewed, `signoff run signoff/thp_top.toml
--release` passed on these databases. `make handoff` and `make handoff-check`
passed in the same checkout (21 files), and the pin order is unchanged.
