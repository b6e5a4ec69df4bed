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

![Routed top level with four partitions, release 1.1 fourth release build](runs/images/top_release_1_1_fourth_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review of the plan in `doc/design_review.rst`.

## Building

Tools required on the machine: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Python 3 runs
the reference model and the rule generator. `.ci/run` installs the Debian
packages that the tests need.

The environment names the kit (`PDK_ROOT`), the flow (`FLOW_HOME`) and a
Python with the klayout module (`PYTHON_EXE`, which the hand-off scripts
use). `NUM_CORES` sets the flow's threads and `SIGNOFF_J` the sign-off
command's jobs, both 8 unless given. Release 1.2's `make signoff` runs
every flow stage on 8 threads whatever `NUM_CORES` says, since release
1.1's databases repeat only there. All outputs go to `build/`. Keep
`build/` a link to a cache folder outside the checkout if several
checkouts share a machine.

`make test` took 7 minutes 26 seconds at `NUM_CORES=4 SIGNOFF_J=4` in a
fresh clone at c4a8de5 with an empty `HOME`. Each level ends in `SIGNOFF
PARTIAL (not signed off)` with four checks passed and exits 0: the lock
check reads not applicable in a clone that holds no lock to compare
against, and the layout checks are left to `make signoff`.

| command | what it does |
|---|---|
| `make test` | the test command: model self-tests, then `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make place PARTITION_VIEW_DIR=abstract` | both levels from synthesis through placement, the top against the placed partition's abstract; without the setting the top's synthesis waits for the routed partition's views, which routes the partition first (half an hour to an hour on 8 threads) |
| `make gds-thp_partition views-thp_partition` | the partition through clock tree, global and detailed routing, ECO, GDS and its views (one corner a session) |
| `make gds-thp_top` | the top the same way, against the partition's routed views |
| `make early PARTITION_VIEW_DIR=abstract` | `signoff run --early` on the placed partition and the top's netlist against the placed partition's abstract (without the setting, against the routed partition's views) |
| `make floorplan-check` | holds the placed partition to the floorplan and scan targets, and shows the check failing on damaged inputs |
| `make ci` | what `.ci/run` runs on every landing: test, the four-state check, the clock-branch and base-stage tests, partition placement, early sign-off (the top against the placed partition abstract), the floorplan check and the flow's failure checks, each with its bad-input test |
| `make rules` | writes the manufacturability rule set again from the installed kit |
| `make signoff` | release 1.2 (section Release 1.2): release 1.1 rebuilt from 8a7070d under `build/base` with each stage held to release 1.1's database, signed off by its own `make signoff`, both levels' base fingerprints held to `eco/release_1_1_base.txt`, the RTL patch checked, both metal-only patches applied and signed off (`signoff/thp_partition_eco.toml`, `signoff/thp_top_eco.toml`), then the project's checks on the patched databases; verdicts in `build/project_checks.txt`, run time in `build/signoff_time.txt` |
| `make handoff` | the hand-off set in `build/handoff/` from release 1.2's patched databases, with its manifest. Run it after `make signoff` in the same `build/`: on its own it builds the base and both patches without signing anything off |
| `make handoff-check` | the hand-off set's own check (section Checks of the project's own); it writes the set first if `make handoff` has not |
| `make handoff HANDOFF_TOP=build/thp_top HANDOFF_PARTITION=build/thp_partition` | the hand-off set from a full-layer build (`make full-signoff`); no other folders are supported |
| `make full-signoff` | the next full-layer build: every level from a clean checkout to GDS with the changed RTL, the sign-off command at each level, then the project's checks; release 1.1's build took 3 hours 24 minutes on 8 threads |
| `make metal-eco ECO_LEVEL=... ECO_PATCH=... ECO_BASE=... ECO_BUILD=...` | a metal-only patch applied to a routed database, with its GDS, netlist, parasitics, scan report and views in a build folder of its own |
| `make release-stage-digests RELEASE_STAGE_SOURCE=DIR` | writes `eco/release_1_1_stages.txt`, the digests of release 1.1's stage databases in a build folder, which `make signoff` holds the rebuilt base to |
| `make antenna-layers-LEVEL` | the antenna stand-in: the kit's antenna deck, rewritten at run time to count at each layer only the diffusion joined at or below it, on the level's GDS (`ANTENNA_GDS` for another), judged against the kit's rule of 200 |
| `make eco-picture-LEVEL` | an ECO's changed nets over its routed database, as a picture |
| `make metal-fill-LEVEL` | Metal1 to Metal5 fill on a level's GDS alone (`FILL_BUILD` for an ECO folder), not part of `make signoff` (design review case bc); `make metal-fill-test` shows it stopping on damaged inputs |
| `make eco-rtl-patch` | writes `eco/release_1_2_rtl.patch`, the RTL and bench of release 1.2 against release 1.1's |

## Status

Release 1.2, metal revision 1 of release 1.1, is signed off. It adds the
COMMIT_DONE interrupt (IRQ_STATUS and IRQ_ENABLE bit 2) and the metal
revision in the ID register (0x54480101) at the top, and repairs SRAM0's
five input antennas in the partition (design review case bb), both in
metal alone on release 1.1's base layers. Its release build
(`runs/release_1_2_build.rst`) is `make signoff` in a fresh clone at
c4a8de5 with `build/` empty and 8 threads. It rebuilt release 1.1 under
`build/base` byte for byte, the top's clock-tree stage at its fourth run
(case bk), and signed it off again. Both patched levels then gave SIGNOFF
PASS, and every project check passed:

- `signoff/thp_partition_eco.toml`: SIGNOFF PASS (31 checks), and
  `--release` passes. Cells added, removed, resized and moved 0, 6 nets
  rerouted. Setup +0.099 ns, hold +0.033 ns, as the base.
- `signoff/thp_top_eco.toml`: SIGNOFF PASS (32 checks) against the top
  resynthesised from the changed RTL (equiv 2,869 of 2,869 registers), and
  `--release` passes. No cell changed, 97 nets rerouted. Setup +0.014 ns
  (`ahb_hrdata[14]`), hold +0.028 ns. The changed ports `ahb_hrdata[0]`,
  `ahb_hrdata[2]` and `irq` read +0.553, +0.067 and +3.837 ns of setup.
- The antenna stand-in (`make antenna-layers-LEVEL`) reads no marker on
  either patched layout, against 52 and 80 on release 1.1's.
- The bench's new checks failed on release 1.1's RTL in four runs and pass
  on the changed RTL, with coverage and mutants at their bars
  (`runs/release_1_2_commit_done_bench.rst`).
- `make handoff` and `make handoff-check` pass on the build's patched
  databases (21 files), with release 1.1's pin order. The integration
  notes' pin table, last written before release 1.1, named other pins in
  186 rows; it is written again, and `make handoff-check` now holds it to
  the hand-off (design review case bl).

The kit's density rules are not met (design review case bc): release 1.1
has no fill, Activ and TopMetal1 cannot change in a metal revision, and
metal fill that sign-off does not time would cost more than the setup
margins.

Release 1.1 is signed off. Its fourth release build
(`runs/release_1_1_fourth_build.rst`), `make signoff` in a fresh clone at
8a7070d with `build/` empty and 8 threads, gives SIGNOFF PASS at both levels and passes every project check;
`signoff run --release` passes at both levels, and the hand-off checks
pass.

- The partition: SIGNOFF PASS (30 checks), the third build's databases
  byte for byte. Setup +0.099 ns, hold +0.034 ns.
- The top: SIGNOFF PASS (31 checks) against the recorded figures. Setup
  +0.015 ns (the AHB output `ahb_hrdata[19]`), hold +0.028 ns, clock-pin
  slew 120.3 ps, port skew 0.339 ns, IR drop 0.399%, 165.6 mW.
- `make clock-tree` passes: the worst tree pin reads 130 ps at the typical
  corner, and `u_partition1/clkbuf_0_clk/A`, 154 ps in the third build,
  116 ps, now that every partition pin buffer stays `sg13g2_buf_16`
  (design review case ba). Flat timing: setup +0.015 ns, hold +0.028 ns.

Closed in release 1.2:

- The integration notes' pin table (case bl) is written again from release
  1.2's hand-off, whose pin order is release 1.1's, and `make
  handoff-check` holds it to the hand-off's pin order file. The old table
  named other pins in 186 rows.
- SRAM0's input antennas (case bb), in metal on release 1.1's partition:
  four nets routed again, three with a Metal4 jumper beside the pin, and
  the SRAM0 strip's spare diode on `A_WEN`. The flow reads the SRAM's LEF
  with each gate area lowered by the pin's own metal over 200, so its check
  and repair see these pins in the next full-layer build, and the route,
  ECO and metal-ECO stages stop on an antenna violation left after repair.
- The top's three gates over 200 under the same reading (case bd): a spare
  diode on `ahb_hwdata[20]`, whose net holds no diffusion in the block, and
  two nets routed again. The 220 that release 1.1's notes let stand is the
  sign-off command's guidance, not the kit's, whose rule is 200.
- The flow's port budgets at the top now derate the mean clock arrival as
  sign-off derates its reference register on each side of the check (case
  be): the flow reads `ahb_hrdata[19]` of release 1.1 at -0.049 ns where
  sign-off reads +0.015 ns, on the safe side, where it read +0.112 ns.

Closed in release 1.1:

- Spare cells. 20 clusters in each partition and 30 at the top, 18 cells
  each (two scan flops with reset, a clock gate, ten gates, a tie-high, an
  antenna diode and four tie-lows), placed and fixed before the design's
  cells. Every register lies within 187.7 um of a cluster in the partition
  and within 241.7 um at the top, and the spares take 1.92% and 2.96% of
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
  and flat at the 40 ns period (`make scan-timing`). In the fourth release
  build every scan-enable and clock-gate test-enable pin of the design is
  reached, with at least +19.322 ns of setup and +0.424 ns of hold for
  `scan_enable`, and the capture paths hold by +0.028 ns. The spares'
  pins are tied and on no chain, and are counted apart.
- The partition's worst path of release 1.0, SRAM0's read into its capture
  register, widened its margin to +0.453 ns at sign-off in the third and
  fourth release builds (+0.094 ns in release 1.0).
  No cluster lies within 35.12 um of an SRAM's pin edge.
- What no run analyses is stated below and in the integration notes, with
  an own estimate of average current density in the supply straps, their
  vias and the main-clock wires.
- The trunk antenna of the second build (case ax): every input on a trunk
  net is sized for the Metal4 it can carry, the delay chains starting on an
  `sg13g2_buf_8`; the top passes sign-off's antenna check, and the repair
  stage written before is removed.
- The spare flop left PLACED by the global-route stage's antenna repair
  (case az): every cell takes back its status after the repair, and
  `make spare-distance-thp_top` passes.
- The global-route report reads the SDC again with its parasitics, as the
  route stage's entry check does (+0.052 ns at the third build's top,
  where the second build's report read -0.126 ns).
- Clock-tree slew. In release 1.1 each partition's long-branch copies
  read 224 to 236 ps at the typical corner and the top's `hclk` root
  buffer input 156 ps, against 150 ps. The partition met the bar from its
  second build, the top's gate buffers and leaf nets that reach over
  800 um got repeaters in the third (case aw), and the partitions' pin
  buffers stay `sg13g2_buf_16` in the fourth (case ba): the worst tree pin
  reads 130 ps.

Open:

- The base rebuild does not always repeat on the same inputs and threads
  (case bk). The detailed placer's mirroring step drew buffers otherwise
  in a preview's top placement and in three of four runs of the release
  build's top clock-tree stage. `make signoff` now holds each base stage
  from placement on to release 1.1's database and runs a stage again, up
  to six times, where its inputs match and its database does not. The
  release build ran that comparison from a script outside the repository
  (commit 9690bda carries it), and no clean build has yet run with it
  inside `make signoff`. The next full-layer build should mirror in a
  session of its own or not at all.
- The kit's density rules (case bc). Release 1.1 has no fill. Activ
  (AFil.g, 29.98% against 35%) is a base layer, TopMetal1 (TM1.c) carries
  the frozen grid and TopMetal2 (TM2.c) is the chip's, so a metal revision
  cannot meet them. A fill step for Metal1 to Metal5 on the GDS alone
  (`scripts/metal_fill.py`, not in the release flow) met the Metal1 to
  Metal4 rules, but Metal5 stayed at 29.18%, and an estimate of its coupling,
  which sign-off does not extract, cost the top's worst path 0.10 ns and the
  partition's 0.52 ns. The layout rules state density for the chip, before
  tape-out. Fill that timing sees waits for a full-layer release.
- The top's setup margin at sign-off is +0.014 ns in release 1.2's build
  (`ahb_hrdata[14]`) and +0.015 ns in release 1.1 (`ahb_hrdata[19]`). The
  router moved wires beside the patch's new ones, which cost
  `ahb_hrdata[14]` 8 ps on a path that the patch does not change.
- The route stage now stops on an antenna violation left after its repair.
  Release 1.1's top left one there, which its ECO stage cleared, so the
  next full-layer build can stop at the top's route stage.
- After release 1.2, 240 `hclk` registers of the north strip's west half
  lie farther than 250 um from a free `hclk` spare flop; clusters 11 and 27
  keep theirs.
- The north-west corner of `u_partition0` (case ay) is still where the
  top's router works longest: 25 violations were left after its seventh
  iteration in release 1.1's fourth build (48 in the third). A 40 um
  keep-out round the corner stopped the global router on `GRT-0183` in a
  scratch run and was not taken.
- The partition's worst setup path since its second build is a
  multiplier register at +0.099 ns (+0.265 ns, the SRAM0 read path, in
  release 1.1), launched from a register at the end of a tree branch that
  wanders nine buffers south-west under the gain SRAM. The SRAM0 read
  path widened to +0.453 ns.
- The partition's SDC keeps its port budgets at the register that
  `at_mean_arrival` names in the flow's sessions. The top's fixed-number
  form was tried: OpenSTA holds one input delay a port and edge, so the
  slow corner's hold counted from the fast corner's mean, the flow's hold
  repair chased 0.8 ns of false hold on the coefficient port, and setup fell
  to -0.264 ns after global routing (`runs/partition_port_budgets.rst`).
  Exact budgets at every corner need one SDC mode per corner in the flow.
- Mutant survivors. In the partition's control draw four survive the
  design's own bench, which drives the partition through the top (16 of
  20, the bar 14); the partition's own bench catches three of them. At the
  top two of 30 survive. Read against the RTL, none can be caught by a
  bench at its level: two show only on bus values that the top never
  produces, one only on an output that the top leaves unread, one needs a
  beat inside the write cycle that the protocol forbids, one sends a
  sixth beat that no partition collects, and one needs over 4.29e9
  counted events (`runs/release_1_1_fourth_build.rst`, section Mutant
  survivors).

## RTL freeze

The RTL is frozen at commit 30763ee ("Tone bus narrowed to the 8 bits of each
axis that the normalising wrap keeps") for releases 1.0 and 1.1; the
commits after it up to release 1.1 (8a7070d) change the flow, the
constraints' flow mode, the checks and the documents only. Release 1.2's
RTL and bench change, the COMMIT_DONE interrupt and the ID register, is
commit 4f67b87, and `eco/release_1_2_rtl.patch` carries it against release
1.1's sources. The outlines were
sized again from the routed area measured at the freeze (381,605 um2 of
cells in the partition), and the limits now carry the die area of each level
as a goal.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at least 117.5 Mtone/s | 117.51 Mtone/s | partition and top ECO sign-off (bench workload), release 1.2 build, c4a8de5 |
| west-to-east latency | at most 24 cycles, constant | 22 cycles for every tone | partition and top ECO sign-off, release 1.2 build, c4a8de5 |
| partition setup, slow corner, max RC, 5% OCV | met at 8.51 ns | +0.099 ns (a multiplier register, `stage_sum_q[17]`; +0.094 ns in release 1.0) | partition ECO sign-off, release 1.2 build, c4a8de5 |
| partition hold, fast corner, min RC | met | +0.033 ns (+0.034 ns in release 1.1) | partition ECO sign-off, release 1.2 build, c4a8de5 |
| top setup and hold, partitions by their views | met | setup +0.014 ns (`u_ahb_registers.power[57]` to `ahb_hrdata[14]`; +0.015 ns in release 1.1), hold +0.028 ns; changed ports `ahb_hrdata[0]` +0.553 ns, `ahb_hrdata[2]` +0.067 ns, `irq` +3.837 ns | top ECO sign-off and its parasitics, release 1.2 build, c4a8de5 |
| flat setup and hold, both levels, sign-off's parasitics | met | setup +0.014 ns at slow, hold +0.028 ns at fast; across the partition boundary +1.437 ns and +0.199 ns | flat timing, release 1.2 build, c4a8de5 |
| scan enable and test-mode capture at 40 ns, per level and flat | met, 25% port budgets | scan enable: setup +19.320 ns, hold +0.423 ns, every scan-enable and clock-gate test-enable pin reached (spares, tied, counted apart); capture: setup +24.110 ns, hold +0.028 ns | scan timing script, release 1.2 build, c4a8de5 |
| main-clock insertion delay, flat | at most 5.1 ns | 3.202 ns slow, 1.994 typical, 1.358 fast | clock script, release 1.2 build, c4a8de5 |
| main-clock skew, flat | at most 0.6 ns | 0.459 ns slow, 0.235 typical, 0.132 fast; partition register skew 0.241 ns (sign-off) | clock script, partition ECO sign-off, release 1.2 build, c4a8de5 |
| port skew at the port registers | sign-off's bar, 0.5 ns | partition 0.107 ns; top 0.339 ns | ECO sign-off, release 1.2 build, c4a8de5 |
| clock-pin slew, typical corner | at most 150 ps | partition 105.2 ps; top 120.5 ps | ECO sign-off, release 1.2 build, c4a8de5 |
| slew at every pin of the main-clock tree, typical corner (the clock script's own bar) | at most 150 ps | 130 ps at `wire15781/A`; `hclk` tree 104 ps, `hclk` clock pins 120 ps | clock script, release 1.2 build, c4a8de5 |
| static IR drop | 2% partition, 1% top | partition 0.151% (1.81 mV); top 0.399% (4.78 mV) | ECO sign-off, feed points where the chip's straps cross, release 1.2 build, c4a8de5 |
| power, workload run | | partition 32.0 mW; top 165.6 mW with the four partitions | ECO sign-off, release 1.2 build, c4a8de5 |
| average current density, supply straps, vias and main-clock wires | within the kit's DC limits (own estimate) | largest ratio 0.253 partition, 0.486 top | current-density script, release 1.2 build, c4a8de5 |
| partition standard-cell utilisation | 53%, within one 15.12 um step (51.29% to 54.83%) | 53.80% routed with the spares (383,404 um2 of cells) | utilisation script, release 1.2 build, c4a8de5 |
| spare cells, every register within 250 um of a cluster | at most 250 um | partition 187.7 um; top 241.7 um (`clk`), 241.5 um (`hclk`), clusters counted by place | spare-distance script, release 1.2 build, c4a8de5 |
| spare area | 1% to 3% of the logic cell area | free spares: partition 1.92% (359 cells, 5,873 um2), top 2.85% (517 cells, 8,486 um2); in use, counted as logic: 1 and 23 | cell-count script, release 1.2 build, c4a8de5 (release 1.1: 1.92% and 2.96%) |
| metal-only ECO, release 1.2 | no cell added, removed, resized or moved; sign-off passes | partition: 0 cells changed, 6 nets rerouted, SIGNOFF PASS; top: 0 cells changed, 97 nets rerouted, SIGNOFF PASS, equiv 2,869 of 2,869 registers against the resynthesised top; `--release` passes at both | ECO sign-off, release 1.2 build, c4a8de5 |
| antennas, each layer counting only the diffusion joined at or below it (stand-in) | at most 200, the kit's rule | release 1.2: none at either level; release 1.1: 52 markers (partition), 80 (top), worst 255.8 | antenna stand-in, release 1.2 build, c4a8de5; release 1.1 fourth build, 8a7070d |
| partition outline | about 1.6:1, die area goal 1,614,000 to 1,664,000 um2 | 1,617.6 x 1,013.04 um (1.60:1, 1,638,694 um2) | partition ECO sign-off, release 1.2 build, c4a8de5 |
| top outline | partitions stacked north to south, die area goal 8,315,000 to 8,552,000 um2 | 1,950.24 x 4,324.32 um (8,433,462 um2) | top ECO sign-off, release 1.2 build, c4a8de5 |
| channels between partitions | at most 60 um | 30.24 um | top floorplan, release 1.1 fourth build, 8a7070d (base layers unchanged in release 1.2) |
| cells, partition | about 19,000 | 19,096 logic cells; 20,363 synthesised, 24,963 routed (360 spares, 1 in use) | cell-count script, release 1.2 build, c4a8de5 |
| cells, top | about 14,000 | 15,504 logic cells, 16,557 synthesised, in the netlist resynthesised from release 1.2's RTL (15,450 and 16,540 in release 1.1); 25,647 routed (540 spares, 23 in use) | top ECO sign-off, cell-count script, release 1.2 build, c4a8de5 |
| cells, all levels | about 90,000 | 91,888 logic cells; 4 x 24,963 partition cells and 25,647 top cells routed | top ECO sign-off, release 1.2 build, c4a8de5 |
| SRAM macros | 20 | 20 (5 in each partition) | partition ECO sign-off (macros), release 1.2 build, c4a8de5 |
| line and branch coverage | 90% | 100% and 100% at both levels | ECO sign-off, release 1.2 build, c4a8de5 |
| bench mutants, partition | 85% all, 70% control | 100% all, 95% control (19 of 20; 16 of 20 by the design's bench alone, which binds at a release) | partition ECO sign-off, release 1.2 build, c4a8de5 |
| bench mutants, top | 85% all, 70% control | 28 of 30, 20 of 20 | top ECO sign-off, release 1.2 build, c4a8de5 |
| DRC, LVS, antennas | clean | clean at both levels (the top with the partitions as black boxes, passed in their own run); DRC without the density rules (design review case bc) | ECO sign-off, release 1.2 build, c4a8de5 |
| rule reports | clean | clean at both levels | rule reports, release 1.2 build, c4a8de5 |
| scan shift through every chain | every bit | partition 4 x 583 flops, top 20 chains (`hclk` 620 flops, 618 in release 1.1); no free spare on a chain | scan shift script, release 1.2 build, c4a8de5 |
| four-state reset check | no unknown control output | pass | four-state script on the RTL, release 1.2 build, c4a8de5 (RTL of 4f67b87) |

Every figure comes from release 1.2's release build
(`runs/release_1_2_build.rst`), a clean `make signoff` at commit c4a8de5,
except where the last column names release 1.1's fourth release build
(`runs/release_1_1_fourth_build.rst`, commit 8a7070d), whose base layers
release 1.2 keeps. `runs/signoff.csv` holds the
recorded figures of the sign-off runs. Hold figures at the fast corner on
the SRAM pins rest on the kit's only fast SRAM view, which is
characterised at -55 C while the corner is -40 C (plan, section Clocks,
gating and scan).

## Checks of the project's own

Each has a test that shows it failing on damaged inputs. A check that cannot
run fails. Flat timing and the clock script read the netlists and
parasitics of the last sign-off run of each level. The commands below read
a full-layer build's folders (`build/LEVEL`, `build/signoff/LEVEL`). After
release 1.2's `make signoff` the same checks run on the patched databases
under the names `make release-CHECK` (for example `make release-flat-timing`
or `make release-scan-shift-thp_top`), which `make signoff` runs in turn
and which build nothing first.

| command | what it checks | result |
|---|---|---|
| `make four-state` | no control output of the top (and each partition's `line_valid`) is X or Z after reset, with X on every input during reset (Icarus, RTL) | pass (RTL, Icarus; run in CI) |
| `make scan-shift-LEVEL` | a pattern of twice the longest chain through every chain of the final netlist, in shift mode (Verilator) | pass at both levels (release 1.2 build; the top's `hclk` chain 620 flops) |
| `make rule-reports-LEVEL` | no main-clock trunk wire below Metal4 beyond pin access, no block wire on a reserved Metal5 track, every listed master padded, TopMetal2 by the kit's TM2.bR | pass at both levels (release 1.2 build) |
| `make flat-timing` | setup and hold over both levels' netlists with each copy's SPEF from sign-off, in func and shift at every corner (OpenSTA) | pass (release 1.2 build): setup +0.014 ns, hold +0.028 ns, boundary paths +1.437 and +0.199 ns; its test (`make flat-timing-test`) passes |
| `make clock-tree` | main-clock insertion delay and skew over all levels at every corner, and the slew at every clock pin and every pin of the tree at every corner and mode | pass (release 1.2 build): insertion 3.202 ns and skew 0.459 ns (slow); worst tree pin 130 ps at the typical corner |
| `make utilisation` | the partition's routed standard-cell utilisation within one outline step of 53% | pass, 53.80% with the spares (release 1.2 build) |
| `make cell-counts-LEVEL` | cells by unit and by origin (repairs, ties, clock tree, diodes, spares) at synthesis, placement and routing, and the spare area within 1% to 3% of the logic cell area | pass: free spares 1.92% (partition), 2.85% (top) (release 1.2 build) |
| `make spare-distance-LEVEL` | every register within 250 um of a spare cluster with a flop on the register's own clock, both traced through the tree to their port; every spare of its master, fixed, tied and unloaded | pass, per clock: farthest register 187.7 um (partition), 241.7 um on `clk` and 241.5 um on `hclk` (top) (release 1.2 build) |
| `make scan-timing` | `scan_enable` to every scan flop and clock gate with `test_mode` live or held, and the test-mode capture paths, at 40 ns, per level and flat, at the slow and fast corners (OpenSTA); spares, tied and on no chain, are counted apart | pass (release 1.2 build): scan enable setup +19.320 ns, hold +0.423 ns; capture hold +0.028 ns |
| `make current-density-LEVEL` | average current in the supply straps, their vias and the main-clock wires against the technology LEF's DC limits, at the workload's power | pass: largest ratio 0.253 (partition), 0.486 (top) (release 1.2 build) |
| `make clock-branch-test` | the clock-tree stage's copy of a long branch's cells takes every input of its original on the same net (a buffer and a clock gate), and a two-output cell is refused | pass |
| `make handoff-check` | the hand-off views agree: pins, directions and widths in the LEF, every Liberty, the netlist and the pin order; the LEF's size; every Liberty loads; the integration notes' pin table is the one the pin order file gives; the spare instances of each level in its netlist and every SPEF | pass (release 1.2 build: 21 files; 360 and 540 spares; the pin table after it was written again, design review case bl) |
| `make ir-sources-LEVEL` | writes the IR feed points that sign-off reads, which sign-off holds to the committed list | |
| `make fingerprint-LEVEL` | writes a digest of the level's base layers, which an ECO release's rebuilt base must match | partition 57,084 instances, sha256 44d7b524...; top 121,121 instances, sha256 6e6db3ac... (release 1.1, fourth build; full digests in `runs/release_1_1_fourth_build.rst`); the release 1.2 build's base matches |
| `make base-stages-test` | the release build's comparison of each rebuilt base stage with release 1.1's database: a stage equal at once, equal after reruns, never equal, with other inputs, a failing stage, and damaged digest lists | pass, 9 cases |
| `make antenna-layers-LEVEL` | the stricter reading of the kit's antenna deck (each layer counting only the diffusion joined at or below it, a macro pin's own metal included) on a level's GDS, every marker named by gate, against 200; stands in where sign-off's antenna check leaves the macro's metal out | fails on release 1.1 (52 markers in the partition, 80 at the top), passes on both release 1.2 layouts (release 1.2 build) |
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

## Release 1.2

Release 1.2 is metal revision 1 of release 1.1: release 1.1's base layers
(cells, fill, places and orientations at both levels) with new metal. The
partition's patch is `eco/thp_partition_antenna.patch` and the top's
`eco/thp_top_commit_done.patch`, applied by the metal-ECO stage; the RTL
and bench change is in `rtl/` and `tb/`, and `eco/release_1_2_rtl.patch`
carries it against release 1.1's sources, which the build applies to a copy
and holds equal to `rtl/` and `tb/`. The plan's section on release 1.2
lists the spares used. From a clean clone, with `build/` empty:

```
make signoff     # release 1.1 rebuilt and signed off, both patches, their sign-off, the project's checks
make handoff     # the hand-off set in build/handoff/ from the patched databases
make handoff-check
```

Release 1.2's figures come from its release build
(`runs/release_1_2_build.rst`): this `make signoff` in a fresh clone at
c4a8de5 with `build/` empty, 8 threads, which took 4 hours 12 minutes
with the base top's clock-tree stage run four times (case bk), then
`signoff run --release` on both ECO configurations in folders of their own
and `make handoff handoff-check` in the same checkout. Its patched
databases equal the final trials' byte for byte
(`runs/release_1_2_partition_eco.rst`, `runs/release_1_2_top_eco.rst`).
The commits after c4a8de5 add the base stage comparison (9690bda), the
pin table check of the hand-off with the table written again (d008cbb,
case bl),
and the documents. None of them changes an input of a stage, of a
sign-off run or of a project check that the build ran.

Release 1.1 itself stays buildable from its commit:
`git archive 8a7070d | tar -x -C DIR`, then `make signoff` in DIR, which
is what release 1.2's `make signoff` does under `build/base`.

## Release 1.1

Release 1.1's figures come from its fourth release build
(`runs/release_1_1_fourth_build.rst`): `make signoff` in a fresh clone at
8a7070d with `build/` empty, 8 threads, which gave SIGNOFF PASS at both
levels and passed every project check. The commit that records the build
changes documents and empties the project's own row in the pending list,
neither an input of a stage or of the sign-off runs. In a clean clone,
with `build/` empty:

```
git checkout 8a7070d
make signoff     # both levels to GDS, the sign-off command at each, the project's checks
make handoff     # the hand-off set in build/handoff/, with its manifest
make handoff-check
```

In the release checkout at 8a7070d `signoff run --release` passed at both
levels, and `make handoff`, `make handoff-check` and `make handoff-test`
passed (21 files, the spares in every netlist and SPEF).

The first release build (`runs/release_1_1.rst`, databases of 3d59098),
the second (`runs/release_1_1_second_build.rst`) and the third
(`runs/release_1_1_third_build.rst`, databases of f05fcf5) are kept as
records. The third differs from the fourth only in the top's clock-tree
stage and the stages after it.

## Release 1.0

Release 1.0 was first built at commit ab0b199 (`runs/release_1_0.rst`) with
two project checks failing. Its second build, from which release 1.0's
figures come, is commit df11869 for every database. The commits after it change no
input of the flow: they add the documents, the emptied pending list and the
sign-off records of both levels, renewed on these databases
(`runs/signoff.csv`). In
a clean clone, with `build/` empty:

```
git checkout df11869
make signoff     # both levels to GDS, the sign-off command at each, the project's checks
make handoff     # the hand-off set in build/handoff/, with its manifest
make handoff-check
```

In the second build `signoff run signoff/thp_partition.toml --release` and,
after the top's record was renewed, `signoff run signoff/thp_top.toml
--release` passed on these databases. `make handoff` and `make handoff-check`
passed in the same checkout (21 files), and the pin order is unchanged.
