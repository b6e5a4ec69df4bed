=============
Design review
=============

Before design work the plan was checked by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's hazards. Each fault below
was shown with a failing case, and the plan was then fixed. Cases 1 to 14 come
from the first pass. Cases a to e were found later against the fixed plan, and
each of them held. Cases f to l come from a review of the top's designed clock
structure (section Clocks, gating and scan of the plan), which replaced the
stock tree after the first routed pass. Cases m to o come from a review of
the same section after release 1.0, when the partition's clock pin moved to
Metal5 and long branches of its tree got buffers of their own. Cases p to ac
come from a review of the section Spare cells and metal-only ECOs, written
for release 1.1 before it was built. Cases ad to ah come from a review of
the long-branch rule in section Clocks, gating and scan, changed during the
release 1.1 build from a series buffer to a copy of the branch's driver.
Cases ak to ao come from a review of the buffer that each fabric clock gate
at the top now drives, added in the same build. Cases ap to av come from a
review of the top's spare grid by region and of the long-branch rule for a
clock gate, both changed before the release build of release 1.1. Cases aw
to az come from the second release build of release 1.1, whose top failed
sign-off's antenna check and two project checks, case ba from its
third release build, whose clock script failed at one pin, and case bb
from a stricter reading of the kit's antenna deck on the partition's
layout. Cases bc to bf come from the metal-only ECO of release 1.2, and
cases bg to bj from a review of its section in the plan against the
specification, and cases bk and bl from a preview of its release build and
the build itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The fixed four-phase multiplier table collides. At full rate C_10,
       C_20 and the three F_n2 products fall in one phase (five products, three
       multipliers). With one idle cycle after tone 7, partition 0 starts
       tones at T, T+4 and T+9, and at T+9 five products are due. The gain
       multiplier collides at 6-cycle spacing in the same way.
     - serious
     - A free-running modulo-4 phase at the top. The distributor holds each
       tone 0 to 3 cycles to its partition's phase and the merge holds the
       result for 3 minus that. The schedule is one cycle longer, and the
       latency is 22 of 24 cycles.
     - gaps, idle, workload
   * - 2
     - The platform lays Metal5 tracks at 0.48 um while the 15.12 um origin
       grid assumes the LEF's 0.42 um, so a partition's reserved tracks land
       0.24 um off the top's. The first-cut height of 1,012 um was not a whole
       number of rows or of 15.12 um.
     - serious
     - Metal5 tracks remade at 0.42 um at both levels, with the pitch read
       from the LEF by the rule script. Partition heights, channels and
       origins on the 15.12 um grid (now 967.68 um high, channels 30.24 um,
       pitch 66 x 15.12 um).
     - reserved-track rule report, floorplan check in CI
   * - 3
     - A reset of one domain changes crossing data. If ``hresetn`` falls after
       the commit request reaches the main synchronizer and before the
       capture, the main side writes zeros to tone 0 and switches off every
       mode of a tone in service. ``rst_n`` likewise clears the power result
       while ``hclk`` captures it.
     - serious
     - Staging words, commit index and the snapshot and result registers have
       no reset. Only request and acknowledge flops, control state and the
       fabric copies of the two counters, which only the fabric side reads,
       are reset.
     - resets
   * - 4
     - Asynchronous reset assertion moves SRAM pins inside their hold window
       during a write (A_ADDR hold 0.85 ns at the slow corner), and can change
       part of the east port between clock edges.
     - serious
     - Flops that drive SRAM pins or the east port take a reset synchronized
       on assertion and release. Extended to every functional flop by case a.
     - resets
   * - 5
     - Event counters and sticky bits have no valid crossing. A bit-wise
       synchronized count can read 0x0F to 0x10 as 0x1F, and an 8.51 ns pulse
       can be missed by the 10 ns ``hclk``.
     - serious
     - Counters are kept on ``clk`` and copied to ``hclk`` by the snapshot
       handshake. Clears cross by a second handshake.
     - malformed
   * - 6
     - A staging write while a commit is pending in a long main reset either
       holds the bus (HREADYOUT low for the whole reset) or, if dropped with
       OKAY, makes the next commit write stale words.
     - serious
     - Staging and commit writes get ERROR while a commit is pending or the
       main domain is in reset. STATUS shows the pending commit.
     - resets, ahb
   * - 7
     - A 320-bit coefficient bus and the tone bus make about 425 north-south
       wires on Metal2 and Metal4 in a 130 um west column, above its 324
       usable tracks.
     - serious
     - The coefficient port is narrowed to 64-bit beats (80 wires) into a
       320-bit collect register, and the west column is 151.2 um. The two
       broadcast buses take 177 wires of about 377 usable tracks.
     - global route of the first full pass (top)
   * - 8
     - With the platform's 40 um halos and 17.5 um margin, the first-cut
       partition of 1,620 x 1,012 um holds 0.31 mm2 of cells at 53%, 22% short
       of the 0.40 mm2 estimate.
     - serious
     - Halos of 20 um on SRAM sides that face logic, a 10 um margin, and an
       first-cut outline of 1,742.4 x 1,088.64 um. Its first placement came
       to 35.5%, so the outline was derived again from the placed cell area:
       1,617.6 x 967.68 um at 52.3%.
     - placement run record
   * - 9
     - The locked cell ceilings are twice each level's estimate (38,000 and
       28,000), so a netlist far above the planned size passes the size
       check.
     - serious
     - Not changed, because synthesis settings alone move the count by half.
       ``CMUL_COUNT`` is set at the first synthesis to come nearest 19,000
       cells per partition, and every run record gives synthesized and placed
       counts against 19,000 and 14,000.
     - runs table cell counts
   * - 10
     - The throughput goal has 0.008% margin (117.509 against 117.5).
       Measured from the first input beat, a run reads 117.44 and fails.
     - serious
     - The figure counts output beats from the first to the last, inclusive,
       over a full-rate window, with the testbench at 1 ps precision.
     - workload
   * - 11
     - Commits go tone by tone, so a new table for all 2,048 tones takes about
       0.60 ms (29 symbols), and each tone switches at a symbol that firmware
       does not choose.
     - minor
     - Stated in the plan, with the order firmware follows for changes of bit
       loading.
     - commits
   * - 12
     - ``test_mode`` matched no port budget.
     - minor
     - The top's locked limits name ``test_mode`` with the scan ports.
     - sign-off sdc check
   * - 13
     - 64 padded scan flops (about 1,137 um) do not fit in one row under a
       784 um SRAM edge.
     - minor
     - Two or three rows of capture flops under each SRAM.
     - placed and routed SRAM capture timing
   * - 14
     - The SRAM read margin is about 1.1 ns, not 1.3 ns (6.48 ns clock to
       A_DOUT, 5% OCV, 0.34 ns scan-flop setup, 255 ps uncertainty).
     - minor
     - Figure corrected.
     - placed and routed SRAM capture timing
   * - a
     - With only the port and SRAM-pin flops synchronized, an asynchronous
       ``rst_n`` clears the flops that feed them between edges. They then
       capture a mix of cleared and live bits, so an SRAM write can go to a
       partly cleared address with partly cleared data, and a half tone can
       leave the east port with TVALID set.
     - serious
     - Resets synchronized on assertion as well as release in each domain,
       used by every functional flop, with the clear-to-output paths timed.
     - resets
   * - b
     - Folding the coarse gains 2^(e_2 - e_0) into the 12-bit feedback terms
       overran their range (C_20 up to 32, error up to half a grid spacing).
     - serious
     - The normalised form. Each mode is shifted by its bit loading before the
       feedback, and only fine-gain ratios are folded into the terms.
     - vectors
   * - c
     - After a reset in mid-symbol, a partial energy sum was reported as a
       full symbol.
     - serious
     - Sums are discarded until the first symbol start after the reset.
     - power, resets
   * - d
     - A commit could be acknowledged and then lost in a main-domain reset.
     - serious
     - The acknowledge is raised only after the partition's SRAM write, and a
       request still high after ``rst_n`` is served again from the held
       staging data.
     - commits, resets
   * - e
     - Legal input with skipped masked tones lost tones depending on the
       hidden phase counter. Tones 0 and 4 in consecutive cycles gave
       partition 0 two tones one cycle apart, and the second was kept or
       dropped by phase.
     - serious
     - The stream rule (every symbol presents all 2,048 tones, masked ones as
       zero) and a drop rule defined by arrival less than four cycles after
       the partition's last accepted tone.
     - gaps, malformed
   * - f
     - Slow skew keeps only 0.08 ns. A partition's registers span 0.4 ns,
       and the balance leaves each group's middle within half a delay cell
       (0.06 ns) of the target, so two partitions can span 0.52 ns. The
       balance uses placement parasitics, and a shift of 0.08 ns on one
       branch after routing breaks 0.6 ns.
     - medium
     - The flat skew is measured again at every corner on the routed
       design by the clock-tree script, which fails above 0.6 ns. After the
       delay cells, a partition more than half a cell early gets one more,
       and each partition's pin buffer is sized to bring it nearest the
       latest partition. The routed top measured 0.565 ns (record Top
       closure on the designed clock tree), so the margin stays small.
     - ``make clock-tree``, top clock group report
   * - g
     - Nothing controls the fast-corner skew. If cell delays fall to half at
       the fast corner while wires keep 70%, a group near the port padded
       with 2.2 ns of delay cells arrives 0.62 ns before the partitions'
       latest registers.
     - medium
     - The clock group report gives every group's window at the fast
       corner beside the slow one in the same run, and the clock-tree
       script measures slow, typical and fast. The routed top measured
       0.244 ns at the fast corner (record Top closure on the designed
       clock tree).
     - ``make clock-tree``, top clock group report
   * - h
     - Where a gate's delay goes was undefined. Padding the gate's own tap
       to the target and then its groups again adds the delay twice.
     - medium
     - The gate's clock pin is not a group. Only the taps behind the gate's
       output buffer are padded, each for its own registers. Plan text
       fixed.
     - top clock group report
   * - i
     - The trunk rule covers the nets inside delay chains and from a tap to
       the leaf trees. Their pins lie a cell apart on Metal1, and one
       Metal2 jog between them fails the rule report.
     - medium
     - Trunk nets are found by tracing what they drive, and only a via
       stack over one pin within reach counts as pin access. The router
       keeps these nets on Metal4 and Metal5 by the clock layer range.
       Any shape left below Metal4 is counted.
     - rule reports at both levels
   * - j
     - The channel crossing is at least 1,617.6 um (0.28 pF at 0.175
       pF/mm, 0.31 pF between the column centres), with no repeater
       between the column buffers.
     - medium
     - The west buffer drives and the east one receives. The tree
       builder's clock-net repair adds a repeater where the net passes its
       length limit, and in the trial it placed one at the channel's east
       mouth. The clock pins downstream are held to 150 ps of slew.
     - clock-pin slew in the clock-tree script and sign-off
   * - k
     - The net from a partition's pin buffer to its ``clk`` pin is trunk,
       and the pin is on Metal3.
     - low
     - The landing on the pin is pin access (one pin, a via stack to
       Metal4 within reach). The 20 um from the buffer run on Metal4 and
       Metal5.
     - top rule report
   * - l
     - The plan named setup at the slow corner only, while sign-off checks
       setup at slow and fast, and the fast balance can shift.
     - low
     - Plan text fixed: setup and hold at slow and fast.
     - sign-off slack, ``make flat-timing``
   * - m
     - The trigger for a branch buffer, 0.25 ns at the slow corner on
       global-route parasitics, is not derived from the 150 ps bar at the
       typical corner. Release 1.0 paired 0.31 ns there with 229 ps routed,
       so an input read at 0.24 ns could reach about 180 ps, and the check
       runs once, before the trunks are routed and fixed.
     - medium
     - The trigger only picks the branches to buffer. The bar is held by
       the clock-tree script, which fails on any tree pin over 150 ps at
       the typical corner on sign-off's parasitics. In the second build of
       release 1.0 the worst pin of the whole tree read 136 ps there, and
       the worst inside the partitions 134 ps, at the root buffer's input
       (record Release 1.0, second build).
     - ``make clock-tree``
   * - n
     - The top's channel crossing, at least 1,617.6 um from the west
       column's buffer to the east column's, has no slew check of its own;
       at 0.515 ohm/um and 0.175 pF/mm the wire alone gives about 0.21 ns
       of slew at the typical corner.
     - medium
     - The tree builder's clock-net repair puts a repeater on the crossing,
       and every pin of the top's tree is measured by the clock-tree script
       at every corner. In the second build of release 1.0 the worst pin of
       the top's tree read 136 ps at the typical corner, at a delay cell
       behind a clock gate's tap (record Release 1.0, second build).
     - ``make clock-tree``
   * - o
     - The partition's Metal5 clock pin shares its track slots with the
       Metal5 straps; a top strap on the pin's track would block the trunk
       into it.
     - low
     - Held. The pin lies four reserved steps (6.72 um) above a partition
       strap and 8.4 um below the next. The partitions' origins lie on the
       15.12 um grid, so the top's straps fall in the same slots, and they
       end 7 um short of the partition's west edge.
     - top rule report, sign-off routing
   * - p
     - A single grid over each core gives the top at least 52 clusters
       (42 in the columns, 10 in the north strip), 14,600 um2, over 3% of
       the logic cell area, against the plan's "about 30".
     - serious
     - Each level names its standard-cell regions, and each region gets a
       grid of its own, cut into the fewest equal cells no larger than the
       pitch: 20 clusters in the partition and 29 at the top.
     - ``make cell-counts-LEVEL`` (fails outside 1% to 3%)
   * - q
     - The partition's last grid column (x = 1,400 um) leaves an output
       register at the east edge 298 um from a grid point, and the plan did
       not say what the 250 um is measured to.
     - serious
     - Grids per region, as in case p, and the distance is taken from a
       register's centre to a cluster's centre. A partition region cell is
       at most 198 x 189 um.
     - ``make spare-distance-LEVEL``
   * - r
     - The spare area was bounded against the routed standard-cell area,
       while the requirement names the logic cell area (306,641 um2 in the
       partition), which gives a larger share.
     - minor
     - The bound is on the logic cell area, and the cell-count script
       measures it and fails outside 1% to 3%.
     - ``make cell-counts-LEVEL``
   * - s
     - Rebuilding the base at the same thread count is assumed to repeat the
       masks. A tool, kit or script change between releases would move the
       placement, and the patch would land on a layout that was never made.
     - serious
     - The release records a digest of each level's base layers (every
       instance, fill included, with master, place and orientation), and an
       ECO release's rebuild must match it before the patch is applied.
     - ``make fingerprint-LEVEL``, record Release 1.1
   * - t
     - A spare clock gate that an ECO uses clocks its registers a gate
       delay late, on a leaf wire that no tree builder balanced, and the
       partition's registers already use 0.4 of the 0.6 ns skew limit.
     - minor
     - None in the cluster: the idle gate stays off the tree. An ECO that
       uses it is held to the same port-skew and flat skew bars by its own
       sign-off and the clock script.
     - ECO sign-off, ``make clock-tree``
   * - u
     - The stage removes the wires of every net whose pins changed, so a
       patch that touches a trunk net rips a trunk, and the trunk comparison
       fails only after the route.
     - minor
     - The stage stops on any pin change to a main-clock trunk net before it
       routes.
     - record ECO stage qualification
   * - v
     - A fabric-clock fix in the north strip would move a spare flop's clock
       pin to an ``hclk`` leaf in metal, the unbalanced clock wire that the
       plan rejects for ``clk``.
     - minor
     - The second flop of every cluster within 250 um of an ``hclk``
       register is on ``hclk`` from the start (case ar).
     - top spare cluster report, ``make spare-distance-thp_top``
   * - w
     - One free site between two padded neighbours lets their paddings
       overlap, and a padded spare at a row's end can meet a design cell.
     - minor
     - Two sites between padded neighbours, one otherwise, and a tie cell at
       each row's end. The first placement with one site stopped on the
       placer's padding check (DPL-0011 on every ``flop_1``).
     - both rule reports (padding), placement check
   * - x
     - A spare flop used by an ECO is outside the scan chains, so full
       scan no longer holds after such an ECO.
     - minor
     - The ECO stitches the flop into its domain's chain in metal or
       records it as an unscanned register.
     - scan shift script on the ECO's databases
   * - y
     - The cluster has no tie-high, so a spare flop used as a register
       without reset, or any input needing a 1, spends an inverter.
     - minor
     - One ``sg13g2_tiehi`` in each cluster, its output free.
     - ``make spare-distance-LEVEL`` (mix)
   * - z
     - The ECO may add no diode and cannot repair, yet a rerouted net must
       pass the antenna rule.
     - minor
     - One ``sg13g2_antennanp`` in each cluster, tied low until used, and
       the stage fails on an antenna violation.
     - record ECO stage qualification, sign-off antenna
   * - aa
     - The stage stopped only on unresolved names and floating spare
       inputs. A ``disconnect`` that leaves a design input floating, or a
       ``connect`` that gives a net two drivers, passed.
     - minor
     - The stage stops on any input without a net and on any net without
       exactly one driver.
     - record ECO stage qualification
   * - ab
     - The stage left out the rule reports, flat timing and the clock
       script, which the release must pass.
     - minor
     - An ECO release's ``make signoff`` runs the project's checks on the
       patched databases.
     - plan, section Spare cells and metal-only ECOs
   * - ac
     - The spare clock gate with its clock pin tied is a latch with no
       clock; if the timer does not take the tie constants, its inputs are
       unconstrained endpoints and the flow's constraint check fails.
     - minor
     - Held. The placement stage's constraint check passes with the spares
       in place, and sign-off's constrained check passes at both levels.
     - placement constraint check, sign-off constrained
   * - ad
     - The copy moves the long wire up one level: its input pin on the
       driver's input net can be up to 860 um from that net's driver and
       read the 0.26 to 0.31 ns that the far inputs read, and the flow does
       not route the tree again to check it.
     - serious
     - Fixed in the partition. On release 1.1's first release build the
       clock script failed there: the inputs of the three copies read 224
       to 236 ps in every partition. In the second release build they read
       at most 54.8 ps at the typical corner on the flow's SPEF. The stage now copies the branch's whole path from the
       ancestor nearest the group round the SRAMs, places the copies along
       that way, routes the tree globally a second time and stops if any
       tree input exceeds 0.25 ns at the slow corner.
     - ``make clock-tree``, clock branch report, record Clock-tree slew at
       the long-branch copies
   * - ae
     - The copy keeps the branch's depth but not its latency: the long leg
       leaves the driver's net and joins its input net, so near and far
       loads and the driver's siblings all move.
     - medium
     - Plan text no longer claims the balance. The register spread is
       measured flat on the final layout against 0.6 ns.
     - ``make clock-tree``, sign-off port skew
   * - af
     - The series-buffer fallback adds a stage after the balance, the fault
       that made 250 registers 0.3 ns late, and it applies to the root's net,
       which is fed from the port.
     - serious
     - Held: the fallback now applies only where no net above the driver
       can feed a copy, and the clock branch report names each branch's
       form. No branch took it in release 1.1. The flat skew bar stops a
       build in which the fallback breaks the skew.
     - clock branch report, ``make clock-tree``
   * - ag
     - The fanout test could be made per net before any copy is added, so
       two copies onto an input net with seven loads give nine.
     - low
     - Held: the loads are counted again as each copy is added. Sign-off's
       electrical check holds the kit's fanout limit of 8 on clock nets.
     - sign-off electrical
   * - ah
     - Grouping neighbour to neighbour within 150 um can chain inputs over
       1,043 um onto one copy.
     - medium
     - Each input joins a group only within 150 um of the group's nearest
       input, so a group spans at most 300 um. Plan text says so.
     - clock branch report
   * - ai
     - The 0.25 ns slow-corner trigger does not ensure 150 ps at the typical
       corner: at the ratio 0.74, 0.249 ns reads about 184 ps.
     - medium
     - As in case m, the trigger only picks branches; the clock script's
       150 ps bar on the final layout decides.
     - ``make clock-tree``
   * - aj
     - A clock gate that drives a long branch would be copied with its
       ``GATE`` and ``SCE`` pins unconnected.
     - medium
     - Fixed at 9428738. The stage copies a driver only when it is a
       buffer (one signal input ``A`` and the output ``X``); a clock gate or
       any other cell gets a series buffer on its branch (case at). In the
       release 1.1 builds every driver with a long branch was a buffer. A
       floating gate input would fail sign-off's structure check.
     - ``make clock-branch-test`` (the rule on the kit's masters: buffers
       copied, ``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``, an inverter and an
       AND refused; a rule that copies any driver fails it on four
       masters), clock branch report, sign-off structure
   * - ak
     - The buffer goes back beside its gate after the tree builder has
       balanced the fabric tree, so the gated registers' latency moves after
       the balance, and the plan sets no fabric-clock skew limit.
     - medium
     - The buffer is a ``sg13g2_buf_16`` on a net that the builder does not
       build; its stage replaces the gate driving the wire alone, which read
       1.18 ns. The clock script reports the fabric clock's insertion and
       spread at every corner, and sign-off times every fabric path at
       every corner in both modes. A fabric skew limit of its own is not set.
     - sign-off slack, ``make clock-tree`` (figures for ``hclk``)
   * - al
     - The buffer beside the gate drives a wire of up to 0.9 mm to its
       tree's root, which the builder never modelled.
     - medium
     - The wire is a clock net with no register on it, so it is a trunk net:
       routed alone on Metal4 and Metal5 in the trunk pass and fixed, and
       driven by a ``sg13g2_buf_16``. Its slew is held at every tree pin by
       the clock script.
     - top rule report, ``make clock-tree``
   * - am
     - The net from the gate to its buffer could be given to the tree
       builder, which would move or buffer it.
     - low
     - Held: the builder is given only the buffer's output net, and the
       gate-to-buffer net, with no register on it, is a trunk net.
     - top clock-tree stage
   * - an
     - In shift mode every gate is open, and a scan step from an ungated to
       a gated fabric register meets the later clock of the gate and buffer.
     - medium
     - Held: the flow repairs hold with ``scan_enable`` and ``test_mode``
       free, so shift paths are repaired with the rest, and sign-off times
       hold in the shift mode at every corner.
     - sign-off slack (shift)
   * - ao
     - A spare clock gate used by an ECO in the north strip would drive its
       registers directly, as the fabric gates did before.
     - low
     - The cluster's ``sg13g2_buf_4`` serves as the gate's output buffer in
       such a patch. The ECO's own sign-off times the result.
     - ECO sign-off
   * - ap
     - No grid of 30 clusters covers the top within 250 um. The east
       column's corners lie 251.0 um from a cluster on the ideal grid, and
       a two-row cluster's centre can sit up to 1.9 um off its cell's
       centre, so a register there can pass the bar on paper and miss it.
     - medium
     - Reason for none: 31 clusters would cover every point but put the
       top's spares at 3.07% of its logic cell area, over the 3% bar. The
       plan states the uncovered margin, and the check measures every
       register's distance on the final database of each build and fails
       above 250 um.
     - ``make spare-distance-thp_top``, record Release 1.1
   * - aq
     - The top's spare area, 2.97% of its logic cell area, lies 0.03 points
       under the bar; 1.1% less logic area would fail it.
     - medium
     - Plan text gives 2.97% and the margin. The cell-count script fails
       outside 1% to 3% on the routed database of each build.
     - ``make cell-counts-thp_top``
   * - ar
     - The distance check ignores the clock. Only the strip's five
       clusters hold an ``hclk`` flop, and ``hclk`` registers in the west
       column's north end and the strip's corners lie far from any.
     - medium
     - Fixed in the flow. On the first release build's top 215 of the 630 ``hclk``
       sequential cells (``u_ahb_registers`` in the west column from
       y = 3,529 um up and in the strip's corners, and
       ``u_main_reset_flag``) lay over 250 um from a cluster with an
       ``hclk`` flop, the farthest 959.2 um. The place stage now gives the
       second flop of every cluster within 250 um of an ``hclk`` register
       to ``hclk`` (10 of 30 clusters, same cells and area), and the check
       measures each clock's registers against the clusters with a flop on
       that clock, tracing both through the tree to the port. On a scratch
       placement of the top from the release build's grid the farthest
       ``hclk`` register lay 225.3 um from such a cluster. The routed top of
       the second release build is not finished.
     - ``make spare-distance-thp_top`` (per clock), ``make
       spare-distance-test`` (case ``hclk_flops_on_clk``)
   * - as
     - On an ECO release a used spare has a loaded output or an input off
       its tie, and the distance check would fail it.
     - minor
     - Held. The check counts a spare with a pin on a design net as in use
       and judges only its place; distance is measured to every cluster,
       used or not, so it overstates the spares left after an ECO.
     - ``make spare-distance-LEVEL`` (spare cells in use)
   * - at
     - A clock gate that drives a long branch falls back to a series
       buffer, the form that made 250 registers 0.3 ns late, although a
       copy with the original's enables would serve.
     - serious
     - Fixed. A copy takes every input of its original on the same net
       except its clock input, which is fed from the copy above it. The
       rule went in with the second release build of both levels, since
       any edit of the stage changed the top's database (its detailed
       placer mirrored 11,108 cells against 11,107 in a scratch rerun).
       ``make clock-branch-test`` checks the copy of a buffer and of a
       clock gate on a small block, and fails on the first release 1.1
       rule.
     - clock branch report, ``make clock-branch-test``
   * - au
     - The clock slew of the tree is held only at the typical corner at
       150 ps.
     - low
     - Held. The SDC sets no clock-path transition limit; sign-off holds
       clock pins to 150 ps at the typical corner, and the clock script
       reads every tree pin at every corner and mode and fails above
       150 ps at the typical corner.
     - ``make clock-tree``, sign-off clock slew
   * - av
     - A spare clock gate used by an ECO has no latency or slew budget: it
       sits off the tree, and a metal-only patch puts a ``_1`` gate and up
       to 250 um of wire ahead of its registers.
     - medium
     - Reason for none: the ECO's own sign-off judges clock-pin slew and
       skew at the port registers, and the flat clock script the skew, on
       the patched layout; a patch that fails them needs the cluster's
       ``sg13g2_buf_4`` after the gate (case ao) or a nearer cluster.
     - ECO sign-off, ``make clock-tree``
   * - aw
     - The ``hclk`` spare flops of case ar put fabric-clock sinks in the
       west and east columns, far from the north strip that holds most
       ``hclk`` registers, and the tree builder clusters sparse sinks
       without regard to the partitions between them.
     - serious
     - Fixed. On the top placed with the new clocks the tree builder left
       ``hclk`` leaf buffers up to 800 um from their registers, and their
       clock pins read 175 to 315 ps at the typical corner on global-route
       parasitics (``spare_23_flop_1`` the worst). The top's clock-tree
       stage moves a leaf buffer that stands over 200 um from its
       registers' centre halfway there along the way round the partitions
       (29 buffers); in the second release build the clock script still
       found the AHB count clock gate's input at 168 ps, behind a leaf
       buffer 1.0 mm away, and two delay-chain inputs at 158 and 167 ps,
       behind a gate's buffer that drove 1.3 mm of wire. The stage now
       cuts any gate buffer's or leaf-tree net whose load lies over 800 um
       away round the partitions with repeaters (seven in the third build);
       the ``hclk`` tree's worst pin reads 111 ps and no delay-chain input
       is over the bar. The third build's one pin over it is case ba.
     - ``make clock-tree``, record Release 1.1, second and third release
       builds
   * - ax
     - A trunk net is routed in detail in the global-route stage, after that
       stage's antenna repair, which sees only global routes, and the route
       and ECO stages hold trunk nets special while they repair antennas.
       Nothing repairs a trunk wire that reaches a gate on Metal4 alone.
     - serious
     - Fixed. The second release build's top failed sign-off's antenna
       check on ``gated_clock_1_net``: 310 um of Metal4 hung on the first
       ``sg13g2_buf_2`` of a delay chain (ratio 294, rule 200). Every input
       on a trunk net is now sized for the Metal4 it can carry: the delay
       chains start on an ``sg13g2_buf_8`` (3.4 times the gate area), as the
       taps do; the trunk buffers are ``sg13g2_buf_16``. In the third build
       the largest Metal4 ratio of any trunk input after the global-route
       stage is 100.5 (check_antennas on each of 1,143 trunk nets, on a
       scratch run of the same placement), and sign-off's antenna check
       passes the top. A repair stage that gave such an input a diode and
       routed its net again never got the diode onto the gate's Metal4 run
       (record Release 1.1, second release build) and was removed.
     - sign-off antenna check, record Release 1.1, third release build
   * - ay
     - The north-west corner of ``u_partition0`` is the only way between
       the north strip and the west column. Every net between the two, and
       the ``g_stage`` clock gates' level-2 buffers that the tree builder
       puts there, meet at that corner.
     - minor (run time), serious for a metal-only ECO there
     - Not fixed. With the new ``hclk`` spare nets through the corner, the
       top's detailed route took 107 minutes (26 in release 1.1) and all
       50 violations left after its fifth iteration lay within 25 um of the
       corner; the ECO stage's reroutes took most of its 115 minutes there.
       In the third release build, with the clock repeaters of case aw, the
       route took 57 minutes and the ECO stage 62, still with 48 violations
       left after the seventh iteration; in the fourth, 42 and 31 minutes
       with 25 left (where they lay was not recorded). A keep-out of 40 um
       round the corner, in the column and in the strip, was tried on a
       scratch run of the same placement: the global route took 34
       minutes (25 without)
       and then stopped in its first repair reroute on ``GRT-0183`` (heap
       underflow in 3D maze routing) on a delay-chain clock net, so it was
       not taken. ``hclk`` for the column's spare flops from a branch that
       does not come from the north strip remains the other candidate.
     - record Release 1.1, second release build (section Where the router
       stuck), third and fourth release builds
   * - az
     - Spare cells are placed FIRM before the design's cells and the
       spare-distance check requires every spare fixed, but a later stage
       can change a spare's placement status.
     - minor
     - Fixed. The global-route stage's antenna repair holds each gate that
       it protects in place while it legalises the diodes and then leaves
       that gate PLACED: ``spare_23_flop_1``, whose clock pin got the diode
       ``ANTENNA_84``, came out PLACED in the second release build. The
       stage now gives every cell back the status it had before the repair
       (``FLW-0048``: 1 cell at the top, none in the partition, whose
       global-route database stayed byte-identical), and
       ``make spare-distance-thp_top`` passes on the third build.
     - ``make spare-distance-thp_top``, record Release 1.1, third release
       build
   * - ba
     - The top's clock-tree stage trims each partition to the latest one by
       sizing its pin buffer down, on the ground that the buffer drives one
       input 20 um away. The input is the partition's ``clk`` pin, behind
       which the partition's own wire runs to its root buffer, and the
       abstract hides that wire.
     - medium
     - Fixed in 8035a89. In the third release build the trim chose
       ``sg13g2_buf_8`` for ``u_partition1`` and the clock script read
       154 ps at ``u_partition1/clkbuf_0_clk/A`` at the typical corner
       (145 ps in the second build, with two buffers trimmed so). The pin
       buffers now stay ``sg13g2_buf_16`` and the trim is by delay cells
       alone: every partition meets the latest one within 0.031 ns at the
       slow corner (0.011 ns with the size trim). In the fourth release
       build that pin reads 116 ps and the worst pin of the tree 130 ps.
     - ``make clock-tree``, record Release 1.1, third and fourth release
       builds
   * - bb
     - The flow's antenna repair and check take an SRAM input's gate area
       from the SRAM's LEF and leave out the macro's own metal on the pin
       (its ANTENNAPARTIALMETALAREA, up to 14 um2 or 70 ratio points). A
       long route on the pin's layer, whose driver joins only through the
       layer above, can then break the rule at that layer's etch unseen.
       In release 1.1 a copy of the kit's deck that counts at each layer
       only the diffusion joined at or below it read five SRAM0 inputs at
       201.9 to 255.8 against 200, each net crossing the north-west
       keep-out in one run of 178 to 192 um on the pin's layer.
     - serious (manufacturing)
     - Fixed in release 1.2 in metal: four nets routed again, three with a
       Metal4 jumper beside the pin, and the SRAM0 strip's spare diode on
       ``A_WEN``, whose driver joins only through Metal5. The flow now
       reads the SRAM's LEF with each gate area lowered by the pin's own
       metal over 200, the metal-ECO stage sets the same models on a
       routed database, and the route, ECO and metal-ECO stages stop on an
       antenna violation left after repair. Sign-off's antenna check
       leaves the macro's metal out, so the stricter deck stands in
       (``make antenna-layers-LEVEL``).
     - ``make antenna-layers-LEVEL`` (fails on release 1.1's partition,
       passes on both ECO layouts), records Release 1.2, partition and top
   * - bc
     - Sign-off's DRC with the kit's density rules fails on release 1.1 at
       both levels, which hold no fill: global Activ 29.98% against 35%
       (AFil.g), global Metal1 to Metal5 29.6% or less against 35% (Mn.j),
       Metal2 to Metal5 in 800 um windows (MnFil.h), TopMetal1 7.78% against
       25% (TM1.c) and TopMetal2 0% (TM2.c).
     - serious (manufacturing)
     - Not met in release 1.2. Activ is a base layer, TopMetal1 carries the
       grid and is frozen, and TopMetal2 is the chip's, so no metal-only
       change can meet AFil.g, TM1.c or TM2.c. A fill step for Metal1 to
       Metal5 on the GDS alone met Mn.j and MnFil.h on Metal1 to Metal4, but
       Metal5, kept off the reserved tracks and the SRAMs, reached 29.18%.
       Sign-off extracts from the database, so the fill's coupling is not
       timed: an estimate with the fill taken as grounded cost the top's
       worst path 0.10 ns and the partition's 0.52 ns, past both margins.
       The layout rules state the density rules for the chip, to be met
       before tape-out. Fill with timing that sees it waits for a
       full-layer release.
     - density probe of sign-off's DRC on release 1.1 and on filled
       copies, record Release 1.2, top
   * - bd
     - The top's gates on nets that leave a partition or enter from a port
       read over 200 under the stricter reading while ``check_antennas``
       passes them: ``hold15998/A`` 201.7 on ``ahb_hwdata[20]``, a port net
       with no diffusion in the block (the kit's own deck flags it too),
       ``place13982/A`` 201.0 with 2.20 um2 of ``u_partition2``'s Metal3
       that the abstract does not show, and ``place14468/A`` 200.4. The
       check counts routed metal from Via1 up, not a cell's own Metal1 pin.
       The 220 that earlier notes let stand is the sign-off command's
       guidance, not the kit's.
     - minor (manufacturing)
     - Fixed in release 1.2: a spare diode on ``ahb_hwdata[20]`` and the
       other two nets routed again with the stage's jumper repair. The
       stand-in reads the whole top, partitions included, against 200.
     - ``make antenna-layers-thp_top``, record Release 1.2, top
   * - be
     - The flow's port budgets took the mean clock arrival with the late
       derate on both sides, so an output's setup was timed against a
       capture clock 5% late where sign-off derates its reference register
       early: on release 1.1's top the flow read ``ahb_hrdata[19]`` at
       +0.112 ns and sign-off at +0.015 ns.
     - minor
     - Outputs take the early derate for setup and the late one for hold
       in the flow's mode, inputs as before. On the same database the flow
       now reads -0.049 ns there, 0.06 ns on the safe side.
     - record Release 1.2, top (section Trials)
   * - bf
     - The partition's abstract, which the top's flow reads, obstructs
       Metal1 to Metal5 only up to 1,001.92 um of the partition's
       1,013.04 um height, and the top's router uses the band above inside
       the partitions' outlines (a top Metal3 wire at y 4,165.04 um inside
       ``u_partition0``). Sign-off's DRC at the top takes the partition as a
       black box, so a top wire there against the partition's own metal
       would go unseen.
     - minor
     - Not changed in release 1.2, whose top routes as release 1.1's did.
       The top's DRC with the partitions read flat, on a copy filled for
       the density probe, found nothing in the band but fill spacing, so
       no top wire meets the partition's metal there. The next full-layer
       build writes the abstract's obstructions over the whole outline.
       The top's own LEF, which the chip reads, obstructs its whole
       outline.
     - flat DRC of a filled top copy, record Release 1.2, top
   * - bg
     - The RTL and bench change of release 1.2 was made in ``rtl/`` and
       ``tb/`` alone, where an ECO release must carry it as a patch that
       make applies to a copy, so the release's sources could drift from
       the change that the top's patch implements.
     - serious
     - ``eco/release_1_2_rtl.patch``, written by ``make eco-rtl-patch``
       against release 1.1's sources, is applied by ``make signoff`` to a
       copy of the base's ``rtl/`` and ``tb/`` and held equal to the
       project's, and the top's resynthesis reads the patched copy.
       ``rtl/`` keeps the change for the next full-layer build.
     - ``make release-rtl`` (fails on a patch with the ID changed, passes
       on the committed one)
   * - bh
     - Firmware that polled an earlier commit leaves COMMIT_DONE set. If
       it then enables bit 2, ``irq`` rises at once and the first commit by
       interrupt is taken as landed 170 or 180 ns before its SRAM write is
       confirmed. No coefficient is corrupted, since a staging write then
       gets ERROR.
     - minor
     - The integration notes clear COMMIT_DONE (a write of 0x4) before the
       enable is set.
     - integration notes, section Coefficient commit
   * - bi
     - With bits 31:8 of ID constant and bits 7:0 zero for a full-layer
       release, the next full-layer build would read as release 1.1.
     - minor
     - Bits 15:8 are BASE_REVISION, raised by the next full-layer release,
       whose RTL sets METAL_REVISION back to 0.
     - interface notes, section Registers
   * - bj
     - The plan offered a spare tie-high as a constant 1. In the base its
       output has no net, and sign-off's ``frozen`` check counts it as a
       cell added once it has one (top trial t5, ``cells_added: 1``).
     - minor
     - A metal ECO takes a constant 1 from a design tie-high nearby, as the
       top's patch does with ``net109``. The plan's table says so.
     - record Release 1.2, top (trials t5 and t6)
   * - bk
     - An ECO release rebuilds its base from the release commit and must
       meet the recorded fingerprint. From the same inputs on 8 threads the
       detailed placer's mirroring step does not always repeat. A preview
       build mirrored three east-column buffers of the top's placement
       (``wire14975`` to ``wire14977``, MX for R180), and in release 1.2's
       build the top's clock-tree stage mirrored five buffers otherwise in
       three of four runs (``DPL-0020`` 11,290 instances against 11,289).
       Either is a different mask.
     - serious
     - Release 1.1's scripts are frozen. ``make signoff`` holds each stage
       of the rebuilt base from placement on to release 1.1's database
       (``eco/release_1_1_stages.txt``) and builds a stage again, up to six
       times, where its inputs match and its database does not; different
       inputs stop the build at once. ``optimize_mirroring`` alone, on
       release 1.1's placed top in a fresh session, gave the same
       orientations twice at 1 thread and twice at 8, so the variation
       comes from the state that the stage's session leaves behind, not
       from the thread count. The next full-layer build should mirror in a
       session of its own or not at all, and show two builds alike.
     - ``make base-stages-test`` (nine cases); record Release 1.2, release
       build (the clock-tree stage built four times)
   * - bl
     - The integration notes' pin table was last written before release
       1.1 and no check held it to the hand-off. Against release 1.1's
       pin order file, which release 1.2 keeps, 186 of its rows named
       other pins: the east edge's ``m_axis`` outputs, the AHB address and
       read-data pins and the scan ports stand in another order. A chip
       team reading the notes would have placed its wiring for pins that
       are not there.
     - serious
     - The table is written again from release 1.2's hand-off (``make
       pin-order-table``), and ``make handoff-check`` now fails when the
       table differs from the one that the hand-off's pin order file
       gives.
     - ``make handoff-check`` (failed on the old table, 186 lines, and
       passes on the new); ``make handoff-test``, case ``pin_table_stale``
