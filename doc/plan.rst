=============
THP precoder
=============

Design
======

The block is the downstream Tomlinson-Harashima precoder (THP) for one bonded
G.fast group: two pairs and their phantom, so three transmit modes and three
line outputs, over 2,048 tones at 48,000 symbols/s (98.304 M tones/s). It runs
on a main clock ``clk`` of 117.5 MHz (8.51 ns) and takes at most one tone per
cycle, which gives 117.5 M tones/s.

Four identical partitions (``thp_partition``, placed as ``u_partition0`` to
``u_partition3``) each own the tones whose index modulo 4 equals their number,
and address them by index bits 10:2. A partition therefore sees at most one
tone in four cycles, and its three complex multipliers are busy on every cycle
at full rate. Each partition keeps its 512 tones' coefficients in five 512x64
SRAMs. The top level (``thp_top``) holds the shared logic: the input
distributor, the output merge, the power monitor, the coefficient update path
and the AHB-Lite slave on the fabric clock ``hclk``. This is the lane and bank
organisation of "Data-Level Parallelism in Vector, SIMD, and GPU
Architectures", sections 4.2.4 (multiple lanes) and 4.2.7 (memory banks), with
the tone index as the element number.

For each tone the partition reduces the modes in order 0, 1, 2. Each mode is
shifted into a common fixed-point range, has the feedback of the modes
already reduced subtracted, and is reduced modulo its interval. The reduced
modes are scaled by their fine gains and combined by the feed-forward matrix
into the three line outputs.

.. list-table:: Names
   :header-rows: 1
   :widths: 25 75

   * - item
     - name
   * - levels
     - ``thp_top``, ``thp_partition`` (hardened, placed four times)
   * - clocks
     - ``clk`` 8.51 ns and ``hclk`` 10 ns, asynchronous to each other, both
       40 ns in scan shift
   * - resets
     - ``rst_n`` (main domain), ``hresetn`` (fabric domain), active low
   * - modes
     - ``func``, ``shift``
   * - parameter
     - ``CMUL_COUNT``, complex multipliers per partition (3 or 4)

The process is IHP SG13G2. Signals use Metal1 to Metal5, the power grid uses
Metal5 and TopMetal1, and TopMetal2 is left to the chip.

Stream
======

The input and output are AXI4-Stream without TREADY. The port formats are
given in the interface specification. The stream rule is:

* every symbol presents all 2,048 tones in increasing order 0 to 2047;
* masked tones are sent as zeros, and their bit loading is 0 in the store;
* TUSER bit 11 (symbol start) is set on tone 0 and on no other tone;
* TVALID may be low for any number of cycles anywhere.

Under this rule two tones of one partition are at least four cycles apart, so
no tone is dropped. The drop rule covers input that breaks the stream rule. A
beat is dropped when it arrives 1, 2 or 3 cycles after the last accepted beat
of the same partition. A dropped beat is counted in DROP_COUNT and produces no
output. The rule depends only on arrival times, not on the phase counter
described under Pipeline, so a testbench can predict every drop.

A sequence error is counted in SEQUENCE_COUNT for a valid beat whose tone index
is not the previous valid beat's index plus one (modulo 2,048), or whose start
bit differs from (index = 0). A beat counts once even if it breaks both rules.
The first valid beat after ``rst_n`` is checked for the start bit only. A beat
with a sequence error is still precoded unless the drop rule drops it.

A tone sampled at the input port on clock edge n is sampled by the next block
on edge n + 22, whatever the gaps, and the output order is the input order.
The testbench prints ``FIGURE latency_cycles`` and ``FIGURE throughput_mtps``
from its workload run. Throughput is output beats x 1000 divided by (cycles
from the first to the last output beat, inclusive, x 8.51 ns). At full rate
this is 1000 / 8.51 = 117.509, against 117.5 needed. Counting from the first
input beat would add 22 cycles to the window and fail the goal for any run
shorter than about 290,000 beats, so the window starts at the first output
beat.

Arithmetic
==========

Formats
-------

All arithmetic is on integers. I and Q are handled separately except in complex
products. ``>>>`` is an arithmetic right shift (floor),
wrap16(x) = ((x + 2^15) mod 2^16) - 2^15 and sat16(x) clamps x to
[-32768, 32767].

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - quantity
     - bits (I, Q)
     - format
     - notes
   * - U_k
     - 14, 14
     - signed integer
     - input point of mode k, on the odd integers of its grid
   * - C_10, C_20, C_21
     - 12, 12
     - Q2.10 signed
     - feedback terms, value C / 2^10 in [-2, 2)
   * - F_nk
     - 10, 10
     - Q1.9 signed
     - feed-forward terms (line n, mode k), value F / 2^9 in [-1, 1)
   * - G_k
     - 12
     - Q1.11 unsigned
     - fine gain, value G / 2^11 in [0, 2)
   * - B_k
     - 4
     - unsigned
     - bit loading, 1 to 14 on, 0 and 15 switch the mode off on the tone
   * - UN_k, V_k
     - 16, 16
     - Q14.2 signed
     - normalised input and reduced value, value V / 4 in [-8192, 8192)
   * - W_k
     - 16, 16
     - signed integer
     - gained value, magnitude at most 16,380
   * - X_n
     - 16, 16
     - signed integer
     - line output, saturated

The interval exponent is e_k = ceil(B_k / 2) + 1, so B = 1 or 2 gives 2 and
B = 13 or 14 gives 8. The mapper puts the points of mode k on the odd integers
of a square of 2^(e_k - 1) levels per axis (for odd B_k this square bounds the
cross constellation), so the modulo interval of mode k is 2^e_k input LSBs.

Steps
-----

Every mode is shifted left by s_k = 16 - e_k (8 to 14) into a Q14.2 word. This
maps the interval of every mode onto the full 16-bit range, so the modulo
reduction is the 16-bit wrap itself::

    UN_k   = wrap16(U_k * 2^s_k)

    P(C, V).I = (CI*VI - CQ*VQ + 2^9) >>> 10        rounded half up to Q14.2
    P(C, V).Q = (CI*VQ + CQ*VI + 2^9) >>> 10

    V_0 = UN_0
    V_1 = wrap16(UN_1 - P(C_10, V_0))
    V_2 = wrap16(UN_2 - P(C_20, V_0) - P(C_21, V_1))

    W_k = (G_k * V_k + 2^12) >>> 13                 per axis, rounded half up

    X_n.I = sat16((sum over k of (FI_nk*WI_k - FQ_nk*WQ_k) + 2^8) >>> 9)
    X_n.Q = sat16((sum over k of (FI_nk*WQ_k + FQ_nk*WI_k) + 2^8) >>> 9)

A mode that is off (B_k = 0 or 15) has V_k = 0, so it feeds zero into later
feedback and contributes nothing to the outputs.

The wrap is applied once to the whole expression. Because wrapping commutes
with addition and multiplication, only the low 16 bits of each product P
matter, and those depend only on the low 26 bits of the sum of the two partial
products, so the feedback multipliers may drop the upper bits. W_k cannot
overflow: (4095 x 32767 + 2^12) >>> 13 = 16,380. The feed-forward sum is kept
exact before its one rounding. Its magnitude is at most 6 x 512 x 16,380, which
fits 27 signed bits. After the shift by 9 it can reach 98,280, so the output
saturates.

Normalised form and the scale-first form
----------------------------------------

The transmitter is usually drawn with the gain applied first. Let L be the
lower-triangular channel factor, rho_kj = l_kj / l_kk, g_k the fine gain and
gamma_k = g_k 2^(14 - e_k) the full gain of mode k, and let M_m(a) be the
residue of a modulo m centred on zero. The scale-first form computes

.. math::

   w_k = M_{g_k 2^{14}}\Big(\gamma_k u_k - \sum_{j<k} \rho_{kj} w_j\Big)

since the interval gamma_k 2^(e_k) equals g_k 2^14. For any s > 0,
M_m(a) / s = M_(m/s)(a / s). Dividing by g_k and writing v_k = w_k / g_k gives

.. math::

   v_k = M_{2^{14}}\Big(2^{14-e_k} u_k - \sum_{j<k} \rho_{kj}\frac{g_j}{g_k} v_j\Big),
   \qquad w_k = g_k v_k

The first term is the shift by s_k into Q14.2 (two of its bits are fraction
bits), M over 2^14 is the 16-bit wrap, and c_kj = rho_kj g_j / g_k is the
folded feedback term that firmware stores as C_kj = round(c_kj 2^10). In exact
arithmetic both forms transmit the same w_k, so they differ only by rounding.
The coarse scale 2^(14 - e_k) cancels, and only ratios of fine gains enter
c_kj. Without the shift the term would be rho_kj (g_j / g_k) 2^(e_k - e_j),
up to 64 times larger, which a 12-bit term cannot hold at useful resolution.
Firmware must keep both parts of c_kj inside [-2, 2) and clips them there.

Error bound
-----------

Rounding C_kj to Q2.10 leaves at most 2^-11 on each part, and each axis of V
is at most 2^13 in Q14.2 value units. One feedback product is therefore off by
at most 2 x 2^13 x 2^-11 = 8 units per axis, plus 1/8 unit for rounding the
product. Mode 1 has one such product and mode 2 has two, so the feedback error
is at most 8.1 and 16.3 units. The grid spacing of mode k in these units is
2 x 2^(14 - e_k) = 2^(15 - e_k), which is 128 for B_k = 13 or 14 and 256 for
B_k = 11 or 12. In the densest mode the worst case is 1/16 of a spacing for
mode 1 and 1/8 for mode 2 (1/32 and 1/16 at B_k = 12), against a decision
threshold at 1/2. The gain and output roundings come after the reduction and
change only the transmitted amplitude, by at most half an LSB each.

Coefficient store
=================

A tone's coefficient set has 320 bits, which firmware writes as staging words
STAGE0 to STAGE9 (word w is set bits 32w+31:32w). Coefficient SRAM s (0 to 3)
holds set bits 64s+63:64s, and the gain SRAM (SRAM 4) holds bits 319:256. Each
SRAM sits behind the wrapper ``sram_512x64``, with the BIST pins tied off and
A_DLY tied to 1 as the datasheet asks.

.. list-table:: Coefficient word (set bits 255:0, SRAMs 0 to 3)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - layout
   * - 23:0
     - C_10
     - I in 11:0, Q in 23:12 (relative)
   * - 47:24
     - C_20
     - same
   * - 71:48
     - C_21
     - same
   * - 91:72
     - F_00
     - I in 9:0, Q in 19:10 (relative)
   * - 111:92, 131:112
     - F_01, F_02
     - same
   * - 151:132, 171:152, 191:172
     - F_10, F_11, F_12
     - same
   * - 211:192, 231:212, 251:232
     - F_20, F_21, F_22
     - same
   * - 255:252
     - reserved
     - stored, ignored

.. list-table:: Gain word (set bits 319:256, SRAM 4)
   :header-rows: 1
   :widths: 20 20 60

   * - bits of SRAM 4
     - field
     - layout
   * - 15:0
     - mode 0
     - G_0 in 11:0, B_0 in 15:12
   * - 31:16
     - mode 1
     - G_1 in 11:0, B_1 in 15:12
   * - 47:32
     - mode 2
     - G_2 in 11:0, B_2 in 15:12
   * - 63:48
     - reserved
     - stored, ignored

Commit
------

Firmware writes the ten staging words and then COMMIT with the tone index. The
fabric side sets COMMIT_PENDING and raises a four-phase request, and holds the
staging words and index unchanged until the acknowledge returns. On the
synchronized request the main side captures the 320 bits and the index, then
sends five 64-bit beats on consecutive cycles over the beat bus to the owning
partition (``coef_word`` 0 to 4, beat w carrying set bits 64w+63:64w). The
partition collects them and writes all five SRAMs in the next cycle. If that
cycle carries a tone read of the same partition, the read goes first and the
write follows one cycle later, which is always free because reads are at least
four cycles apart.

The main side raises the acknowledge only after the partition's write has been
done, at a fixed count of cycles after the fifth beat that covers a deferred
write. The partition returns no signal. Gains, bit loadings and feedback and
feed-forward terms of a tone therefore change together, and every symbol is
precoded with a tone's whole old set or its whole new set.

If the request falls before the acknowledge (a fabric reset), the main side
withdraws the commit. It sends the fifth beat, which starts the SRAM write,
only while it still sees the request high, and it raises no acknowledge for a
withdrawn commit. The tone therefore gets the whole set or keeps its old one,
and a request raised after the reset cannot take a stale acknowledge.

COMMIT_PENDING is set at the ``hclk`` edge that ends the COMMIT's data
phase. From there a commit takes one ``hclk`` cycle to raise the request, 17
to 26 ns through the two clk synchronizer stages to the capture, 14 clk
cycles (119 ns) from the capture to the acknowledge, and 20 to 30 ns for the
acknowledge to clear COMMIT_PENDING. COMMIT_PENDING therefore falls 17 or 18
``hclk`` cycles (170 or 180 ns) after the end of the COMMIT's data phase,
never earlier. Staging writes are refused while COMMIT_PENDING is set, and a
write whose address phase ends at the edge where it falls still sees it at
1, so the eleven bus writes of the next tone end their COMMIT's data phase
12 ``hclk`` cycles after the fall at the earliest. A tone takes at least
290 ns, and a new table for all 2,048 tones about 0.60 ms, or 29 symbols of
20.8 us. Each tone switches at a symbol that firmware does not choose.

For a change of bit loading, firmware commits a raised B_k before the far-end
receiver switches to the denser constellation, and a lowered B_k after it has
switched.

Pipeline
========

Reservation table
-----------------

Tones of one partition start a multiple of four cycles apart, so the partition
runs a fixed four-phase reservation table. Cycle 0 is the first cycle with the
tone in the partition's port register. The SRAMs are read in cycle 0 and their
outputs captured at the end of cycle 1, so the coefficients are in registers
from cycle 2. Every multiplier has two register stages: a product issued in
cycle c (operands in registers, first stage working) is in its product register
in cycle c + 2. This table is binding. Units within one phase may be permuted.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 27

   * - product
     - operands ready
     - issue cycle
     - phase (c mod 4)
     - unit
   * - C_10 x V_0, C_20 x V_0
     - 2
     - 2
     - 2
     - complex 0, 1
   * - G_0 x V_0
     - 2
     - 2
     - 2
     - gain
   * - F_00, F_10, F_20 x W_0
     - 4
     - 4
     - 0
     - complex 0, 1, 2
   * - C_21 x V_1
     - 5
     - 5
     - 1
     - complex 0
   * - G_1 x V_1
     - 5
     - 5
     - 1
     - gain
   * - G_2 x V_2
     - 8
     - 8
     - 0
     - gain
   * - F_01, F_11 x W_1
     - 7
     - 9
     - 1
     - complex 1, 2
   * - F_21 x W_1
     - 7
     - 10
     - 2
     - complex 2
   * - F_02, F_12, F_22 x W_2
     - 10
     - 11
     - 3
     - complex 0, 1, 2

Per phase the complex units carry F_n0 in phase 0, C_21, F_01 and F_11 in phase
1, C_10, C_20 and F_21 in phase 2, and F_n2 in phase 3. All three complex units
are busy in every phase and the gain unit in three phases of four, so products
of different tones do not meet on a unit. V_1 is formed in cycle 4 and
registered for cycle 5, and V_2 in cycle 7 for cycle 8. The F_n1 products wait
two or three cycles and the F_n2 products one cycle for a free slot. Each X_n
adds F_n0 (ready in cycle 6), F_n1 (11 or 12) and F_n2 (13), is rounded and
saturated in cycle 13, registered for cycle 14 and loaded into the output
register for cycle 15. The normalising shift of U_0 may sit in the first
multiplier stage. With ``CMUL_COUNT`` = 3 a separate real-by-complex multiplier
takes the gain column. With 4, the fourth complex multiplier takes it, with
bit-identical results.

Phase alignment
---------------

With gaps in TVALID, two tones of one partition can arrive 5, 6 or 7 cycles
apart, which would break the table. A free-running modulo-4 counter at the top
(cleared by ``rst_n``) gives each partition an entry phase. The four
phases differ, because the tone bus carries one tone per cycle. The distributor
holds each tone for w = 0 to 3 cycles so that it enters its partition on that
partition's phase, and the merge holds the result for 3 - w cycles, so the
latency is the same for every tone. A tone arriving 4 or more cycles after the
partition's last accepted tone finds the hold register empty and enters at
least 4 cycles after that tone, which is why the drop rule does not depend on
the counter.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - stage
     - cycles
     - level
   * - input register at the west pins
     - 1
     - top
   * - distributor bus register (tone data, index bits 10:2, one valid per
       partition)
     - 1
     - top
   * - phase alignment (w in the distributor, 3 - w in the merge)
     - 3
     - top
   * - partition port register
     - 1
     - partition
   * - SRAM read and capture
     - 2
     - partition
   * - C_10 and C_20 products
     - 2
     - partition
   * - subtract and reduce mode 1
     - 1
     - partition
   * - C_21 product
     - 2
     - partition
   * - subtract and reduce mode 2
     - 1
     - partition
   * - gain of mode 2
     - 2
     - partition
   * - last feed-forward products, one cycle late for a free slot
     - 3
     - partition
   * - sum, round, saturate
     - 1
     - partition
   * - partition output register
     - 1
     - partition
   * - output register at the east pins, fed by the one-hot merge
     - 1
     - top
   * - total
     - 22
     -

The partition takes 16 cycles from its port register to its output register,
and the top adds 6. The limit is 24, so 2 cycles remain for repeater stages or
a deeper multiplier. One 12 by 16 bit product with its compression fills most
of a cycle at the slow corner, so every multiply has two register stages.

Resets
======

Both resets are active low and may be asserted at any time, in any order. Both
clocks must run while either reset is asserted. In each domain a reset
synchronizer (``reset_synchronizer``) turns the raw reset into one that asserts
and releases just after a clock edge of the domain (two flops, no asynchronous
clear). That synchronized reset drives the asynchronous clear of every
functional flop of the domain, and only the synchronizer flops see the
raw reset. No flop can then change between clock edges when a raw reset falls,
so an SRAM write or an output beat is either completed or not started. The
paths from the synchronizer's last flop through the clear arcs are timed like
data paths, including the hold check at the SRAM pins (A_ADDR hold is 0.85 ns
at the slow corner) and the output budget at the east port. The partition's
``rst_n`` pin is driven from a flop of the main-domain synchronized reset. In
``test_mode`` the synchronizers are bypassed.

The fabric side sees the main domain's reset through a synchronizer on
``hclk`` that asserts at once and releases at the second ``hclk`` edge after
``rst_n`` rises. Its output is registered once more before it reaches the AHB
response logic, to keep an asynchronous edge out of the response flops. That
register is MAIN_RESET in STATUS. It is set at the first ``hclk`` edge after
``rst_n`` falls and cleared at the third edge after ``rst_n`` rises, and the
slave decides ERROR from its value in the address phase. The first refused
kind of access that is served after a main reset therefore has its address
phase ending at the fourth ``hclk`` edge after ``rst_n`` rises. ``hresetn``
also sets the register, which then follows the main domain again from the
third ``hclk`` edge after ``hresetn`` rises.

Registers that hold data for a crossing (staging words, commit index, the
snapshot and power result registers on both sides) have no reset, except the
fabric copies of DROP_COUNT and SEQUENCE_COUNT, which ``hresetn`` clears.
Only those copies, the request and acknowledge flops and the control state
are reset, so a reset on one side cannot change data that the other side is
capturing: the copies are read by the fabric side alone.

``rst_n`` alone
  clears the main domain: top and partition pipelines, distributor, merge, the
  phase counter, power sums, counters, the main side of the three handshakes,
  and the partitions' collect registers and write requests. SRAM contents are
  kept. Tones in flight are lost and no partial beat leaves the east port. The
  power monitor discards its sums until the first symbol start after the
  reset. A commit that was captured but not yet acknowledged is performed
  again from the held staging data after the reset, because its request is
  still high.
  The fabric domain keeps running, and while MAIN_RESET is set it refuses
  staging and commit writes, power reads and every COUNTER_CLEAR write with
  ERROR.

``hresetn`` alone
  clears the fabric domain: the AHB slave, IRQ enable and status, the pending
  flags, the result-valid flag, OVERRUN_COUNT, the fabric copies of
  DROP_COUNT and SEQUENCE_COUNT and the fabric side of the three handshakes.
  The main domain keeps precoding with the stored coefficients. A commit in
  progress completes with its data or not at all, and COMMIT_PENDING reads 0
  afterwards.

Both together
  give the union of the two. A commit in progress completes with its data or
  not at all.

The minimum lengths are set so that a reset of minimum length leaves each
handshake in a state from which the other side finishes correctly. Under
``rst_n`` the commit and clear requests stay high and are served again, so
only the snapshot handshake sets a length there. Both resets have the same
minimum:

* ``rst_n`` must be low for at least 4 ``hclk`` cycles (40 ns). The main side's
  snapshot request falls at most 3 clk edges (25.5 ns) after ``rst_n`` falls,
  and the fabric side finishes any copy it has started within 2 ``hclk``
  cycles after that, so by 45.5 ns. The main side leaves reset at the second
  clk edge after ``rst_n`` rises, at 48.5 ns or later, and its acknowledge
  synchronizer, held at busy until then, first samples at the next edge, at
  57 ns or later. By then any copy is complete and its acknowledge high, so
  the main side waits for the handshake to finish before it reloads the
  snapshot register. 40 ns also spans at least four clk edges, so the
  synchronizer cannot miss the reset.
* ``hresetn`` must be low for at least 4 ``hclk`` cycles (40 ns). The
  fabric's commit and clear requests fall at most 3 ``hclk`` edges (30 ns)
  after ``hresetn`` falls. A new request can rise only after a bus write,
  whose address phase comes at the third ``hclk`` edge after the release or
  later, so at least 30 ns after ``hresetn`` rises. The request is therefore
  low for at least 40 ns, which spans four clk edges. The main side sees it
  fall, withdraws the commit or clear it was serving and raises no
  acknowledge for it, before a new request can reach it. An acknowledge that
  was already high falls once the main side sees the request low, and the
  fabric side's acknowledge synchronizer, held at busy through the reset,
  waits for that.

Clocks, gating and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - func
     - shift
     - limits
   * - ``clk``
     - 8.51 ns
     - 40 ns
     - setup uncertainty 255 ps (3%), hold 50 ps, insertion delay at most
       5.1 ns, skew at most 0.6 ns measured flat over all levels
   * - ``hclk``
     - 10 ns
     - 40 ns
     - setup uncertainty 0.3 ns, hold 50 ps

No constraint limits the slew on clock paths (``set_max_transition
-clock_path``). Clock pins are held to sign-off's 150 ps at the typical
corner, and the clock-tree script reports the slew at every clock pin and
every pin of the tree at each corner and mode.

The kit ships the SRAM's fast view at 1.32 V and -55 C only, while the fast
corner is 1.32 V and -40 C. It is the only fast view of the macro, so it is
used. Hold at the fast corner on paths into the SRAMs (address, data and
enables) and from A_DOUT to the capture registers rests on it, in the
partition's sign-off and in flat timing. At -55 C the macro is slightly
faster than at -40 C, so hold from A_DOUT is checked against an earlier data
arrival than the corner gives.

Setup and hold are checked at the slow (1.08 V, 125 C) and fast corners,
with 5% OCV. ``clk`` enters on the west edge next to the
distributor, at mid-height of the partition stack, and each partition's
``clk`` pin is on its west edge. The partition's own tree takes 2.0 to 2.4 ns
at the slow corner, so the top's registers are clocked at about
1.1 + 2.2 = 3.3 ns, the middle of the partitions' registers behind a path of
about 1.1 ns to the farthest pin. That leaves 1.6 ns of the 5.1 ns limit.
Main-clock trunks, from the root to the last buffer before the flops, use
Metal4 and Metal5 only. They are routed at the end of global routing, alone
and on those two layers, and their wires are then fixed, so that the signal
route and every later repair leave them as they are. A tree cell whose pin
has no Metal4 track clear of the supply straps first steps to the nearest
free sites. The partition's ``clk`` pin is on Metal5, so the nets from the
top's pin buffers to it are trunk nets as well and reach it without leaving
the trunk layers. On Metal3, under the partition's Metal4 obstruction, each
of them kept 12 to 16 um of Metal3 (release 1.0). ``hclk`` serves the north
strip alone.

The tree builder would give the SRAMs a tree of their own, clocked well ahead
of the flops, which costs the SRAM read path its margin. The SRAM clock pins
are therefore taken off the clock net while the tree is built. Each then gets
a buffer of its own beside its pin, driven from the net that feeds the nearest
leaf buffer of the ungated tree, so the SRAM is clocked at the flops' depth.
After the tree is built, a leaf net whose registers span more than 100 um is
split in two.

A tree net can still reach buffers far apart, round an SRAM. In release 1.0
one level-1 net of the partition spanned 860 x 430 um from one
``sg13g2_buf_8``, and its three far inputs saw up to 229 ps of slew at the
typical corner. Placement estimates did not single them out, so the partition
routes the tree globally once, after the split, and finds every tree input
whose slew at the slow corner exceeds 0.25 ns on those parasitics. On the
routed partition of release 1.0 the three failing inputs read 0.26 to
0.31 ns there, and the next one 0.24 ns (0.12 ns at the typical corner,
routed). The far inputs of one net, in groups within 150 um of the group's
nearest input, get a copy of their path through the tree, so that the branch
keeps its depth:

* The stage walks up from the net's driver through its ancestors and, for
  each net above them, measures the way from that net's driver to the group's
  centre on a 10 um grid that steps round the SRAMs, their halos and the hard
  placement blockages.
* The feed is the net whose driver lies nearest to the group on that grid,
  taken over a nearer net only where it shortens the way by more than 50 um,
  and only with fewer than eight loads.
* Every cell from the feed down to the driver is copied. The copies stand in
  order along the way, and the last, the driver's copy, stands at the group's
  centre and takes the group's inputs.
* A copy takes every input of its original on the same net except its clock
  input, so a clock gate's copy gates with the original's enables. A driver
  with more than one output is not copied.

The tree builder had clustered the registers of the strip north of the gain
SRAM with those south of it, so their branch left the tree south of the SRAM
and came round its east end. Copied from the driver's input net alone, the
first form of release 1.1, each copy stood among its far loads and its input
lay on a 1.5 mm wire round the SRAM (224 to 236 ps at the typical corner on
sign-off's parasitics). With the path copied from the level-1 net at the
SRAM's east end, seven cells a branch, no copy's input reads over 60 ps on
global-route parasitics at the typical corner. A buffer in series halfway
along the branch, the form of release 1.0, added a stage after the tree
builder's balance and made 250 registers of the partition's west half up to
0.3 ns late. It remains only where no net above the driver can feed a
copy, because each has eight loads, is the clock port's or lies behind a
cell that cannot be copied. The stage then routes the tree globally a second
time and stops if any tree input still exceeds 0.25 ns at the slow corner.
The clock branch report gives, for each far input, its slew, the feed, the
number of cells copied and the length of the way. Every pin of the tree is
held to 150 ps at the typical corner by the clock script on the final
layout, and the register spread by its flat skew bar.

The top's registers lie in the west and east columns and the north strip,
around the partitions. The stock tree builder, given the whole top, split
that area in halves, put its branch buffers over the partitions, and
legalising moved them back to the columns, so the first routed tree crossed
the die up to five times (flat skew 1.99 ns at the slow corner). The top's
main clock is therefore built by its own script, from objects found by query:

* a root buffer (``sg13g2_buf_16``) beside the clock port drives two trunks of
  ``sg13g2_buf_16`` at 400 um steps along the west column, one for the
  partitions and one, behind a register root, for the top's registers;
* the registers' west trunk has a branch along the north strip, and feeds a
  trunk along the east column through the channel nearest the port, where a
  buffer in the west column drives the channel wire and one in the east
  column receives it (the tree builder's clock-net repair adds a repeater
  where the wire passes its length limit);
* each group of the top's registers, at most 160 clock pins within 320 um
  along a column or the strip, has a tap buffer at its centre, fed from the
  nearest trunk buffer;
* a clock gate has a tap of its own and one strong buffer on its output,
  which drives a tap for each group of its registers, grouped alike. The
  gate's clock pin is not a group: only the taps behind it are balanced;
* each partition's ``clk`` pin has a buffer 20 um west of it, fed from the
  nearest buffer of the partitions' trunk;
* the tree builder then builds leaf trees below the taps, and is given only
  the tap nets and the ``hclk`` nets, so it leaves the trunk alone;
* each ``hclk`` clock gate drives one strong buffer beside it, which drives
  the root of the gate's leaf tree. The tree builder moves the driver of
  each net that it builds towards the net's sinks, so the buffer is put back
  beside its gate afterwards. Without the buffer, a staging-word gate of the
  second release 1.1 build drove 0.156 pF of wire by itself and clocked its
  registers 1 ns after the ungated ``hclk`` registers;
* where the ``hclk`` port net has loads more than one trunk step (400 um)
  from the pin, they move to a ``sg13g2_buf_16`` halfway towards them in the
  north strip. On release 1.1's first placement the tree's root stood
  960 um from the pin and its input read 156 ps at the typical corner;
* a leaf buffer that the tree builder left more than 200 um from the centre
  of its registers moves halfway there along the way round the partitions,
  with its dummy loads. The tree builder clusters the sparse ``hclk`` sinks of
  the north strip and both columns without regard to the partitions, and
  left leaf buffers of the fabric tree up to 800 um from their registers;
* a gate's strong buffer, and a leaf-tree net, with a load further than
  800 um from its driver on the way round the partitions gets an
  ``sg13g2_buf_16`` (``sg13g2_buf_8`` on a leaf-tree net) halfway to its
  farthest load, which takes every load nearer to it than to the driver,
  and both nets are cut again while they reach too far. In the second
  release 1.1 build a gate's buffer drove 1.3 mm of wire to four delay
  chains and a fabric leaf buffer drove a clock gate 1.0 mm away, and those
  inputs read 158 to 168 ps at the typical corner;
* delay cells (``sg13g2_buf_2``, about 0.12 ns each at the slow corner,
  the first of each chain an ``sg13g2_buf_8`` for its antenna gate area) go
  ahead of each tap and each partition's pin buffer, until the middle latency
  of every group at the slow corner equals the latest group's, to within
  half a cell. A partition's group runs from its pin arrival plus the earliest
  to its pin arrival plus the latest clock-tree arc of its slow timing view.
  Delay that every register group needs goes ahead of the register root
  instead, where the paths between the top's registers share it.

The balance is made at the slow corner. At the fast corner the delay cells,
the trunk and the partitions' trees all shrink, but by different factors, so
the fast skew is measured and not set. The flat skew over both levels is
measured at the slow, typical and fast corners by the clock-tree script, on
sign-off's parasitics.

The crossings are the commit handshake (data held, request synchronized), the
snapshot handshake from ``clk`` to ``hclk`` (power result, counters and the
new-result flag), the clear handshake from ``hclk`` to ``clk``, and the
resets. The two-flop synchronizer (``synchronizer``) carries only the
handshakes' requests and acknowledges. Counters are kept on ``clk`` and reach
``hclk`` only as snapshots. Each crossing path is bounded to one period of
the capturing clock (8.51 ns into ``clk``, 10 ns into ``hclk``) with
``set_max_delay -ignore_clock_latency``, so that data settles before its
request has passed the two synchronizer stages, and gets
``set_false_path -hold``. No clock groups are used.

Wide registers that load rarely are clocked through ``clock_gate``
(``sg13g2_slgcp_1``): the staging words, snapshot and result registers, the
commit capture register, the partitions' collect registers and the SRAM
capture registers, which load at most once in four cycles. The gate's test
enable is ``scan_enable`` or ``test_mode``.

Every flop is a scan flop. There are 20 chains of about 1,000 flops, each in
one clock domain: 4 in each partition (``scan_in[4p+3:4p]`` for partition p)
and 4 at the top (``scan_in[18:16]`` on ``clk``, ``scan_in[19]`` on ``hclk``).
A load takes about 1,000 x 40 ns = 40 us. In ``shift`` mode ``scan_enable`` and
``test_mode`` are 1, and in ``func`` mode both are 0. No chain ends on the
first stage of a synchronizer.

Floorplan
=========

Partition
---------

The outline is 1,617.6 x 1,013.04 um. The height is 268 rows of 3.78 um,
which is 67 x 15.12 um. 15.12 um is the smallest length that is a whole number
of rows (4) and of groups of four Metal5 tracks at 0.42 um (9 groups of
1.68 um), so partitions placed on that grid keep their rows and reserved
tracks in line with the top. Metal5 runs east to west, so the width need only
be whole sites (3,370 sites of 0.48 um). The shape is 1.60:1.

The first cut was 1,742.4 x 1,088.64 um, sized before any synthesis. Its first
placement held 345,621 um2 of cells in 973,649 um2 of open area (35.5%), so we
derived the outline again from that cell area, as planned. Two SRAMs side by
side need 1,574 um of core width, so the outline shrank mostly in height, to
1,617.6 x 967.68 um. That outline was sized from placed cells, and the first
full pass routed 381,605 um2 of cells on it, 59.6% of its rows, because the
clock tree, the repairs and the hold buffers add about an eighth to the placed
area. At RTL freeze the outline was sized again from that routed area, three
steps taller, and the routed partition filled 53.1% of its rows, 53.97%
with the spare cells of release 1.1.

The routed standard-cell utilisation must lie within one outline step of 53%.
A step of 15.12 um in height adds or removes four rows of 1,597.44 um
(24,153 um2) and leaves the SRAMs and their keep-outs as they are, so the rows
may differ by at most 24,153 um2 from the area that gives exactly 53%. With
378,177 um2 of cells this is a band of 51.3% to 54.9%. ``make utilisation``
works the band out again from each database and fails outside it. The placed
design, checked in CI, is held to 53% less the growth to routing
(53 / 1.125 = 47.1%), with the same one-step band of 1.6 points.

The SRAM is 784.48 x 191.34 um (150,102 um2), and the five take 750,512 um2.
The core margin is 10 um rounded up to whole sites and rows (10.08 um east and
west, 11.34 um north and south). Macro edges lie on row boundaries, and rows
are cut 20 um around each SRAM, which costs area only on sides that face
logic. The SRAMs sit as follows:

* two side by side along the north edge from the west end of the core, pins
  facing south (R0), 5.12 um apart (ten sites, rounded to the site grid);
* two along the south edge, mirrored to face north (MX);
* the gain SRAM at the west end of the central band, centred in height, pins
  facing south;
* the datapath in the east half of the band, between the SRAM pin rows and the
  output pins on the east edge, and in the strip south of the gain SRAM.

The gain SRAM splits the west half of the band into a north and a south strip,
and a net between them must go round the SRAM's east end. In the first routed
trials the placer spread one multiplier over both strips, with a net of
0.46 pF between its gates and its registers. The north strip is therefore a
placement keep-out except for 31.5 um of rows under SRAM0's pin edge (its
capture registers, two rows, and its ties) and the west 50 um (the coefficient
port). On the 53% outline the band is 45.36 um taller, and the keep-out
grows with it to 101,000 um2 of rows (734.5 x 137.8 um). We kept its rule:
the strips north and south of the gain SRAM are both 22.7 um taller, so the
multiplier could again spread over both. The placer's target density stays
0.68 rather than 0.60, and the datapath fills the east half and the south
strip, which meet without a wall.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - core
     - (1,617.6 - 2 x 10.08) x (1,013.04 - 2 x 11.34)
       = 1,597.44 x 990.36 = 1,582,041 um2
   * - SRAMs
     - 5 x 150,102 = 750,512 um2
   * - keep-out (each SRAM grown by 20 um and clipped to the core, less the
       SRAMs, counted in whole rows)
     - 118,921 um2
   * - open to standard cells
     - 1,582,041 - 750,512 - 118,921 = 712,607 um2
   * - cell area at 53%
     - 0.53 x 712,607 = 377,682 um2
   * - placed cell area
     - 336,047 um2, so 47.2%
   * - routed cell area (fill and decap not counted, antenna diodes and
       spares counted)
     - 384,613 um2, so 53.97% (release 1.1; 378,177 um2 and 53.1% before
       the spares)

The central band is (808.92 - 20) - (202.68 + 20) = 566.24 um high between
the halos, and the strip east of each edge pair is 23.36 um wide inside the
core. We count utilisation as the standard-cell area (no fill or decap) over
the rows open to standard cells. Padding (one 0.48 um site on each side of
cells with four or more signal pins) is not counted in the cell area. The
figures are from the partition's run on this outline (run record Partition on
the 53% outline).

We register the read data of each SRAM next to its pins. Clock to A_DOUT is
6.48 ns at the slow corner, or 6.48 x 1.05 = 6.80 ns with OCV. After a scan
flop's setup of 0.34 ns and the 255 ps uncertainty,
8.51 - 6.80 - 0.34 - 0.255 = 1.11 ns is left for the wire from A_DOUT to the
capture flop. The 64 capture flops of an SRAM (``sg13g2_sdfrbpq_1``, 16.8 um
plus two 0.48 um pads, so 17.76 um) need 64 x 17.76 = 1,137 um of row, and
784.48 / 17.76 = 44 fit under the pin edge, so they take two rows (three where
the clock gate and buffers need room).

Top
---

The four partitions are stacked north to south in one column, all in R0, with
channels of 30.24 um (2 x 15.12 um, limit 60 um). The partition pitch is
1,013.04 + 30.24 = 1,043.28 um = 69 x 15.12 um.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - width
     - west column 151.2 + partition 1,617.6 + east column 181.44 = 1,950.24 um
   * - height
     - south channel 30.24 + 3 x 1,043.28 + partition 1,013.04 + north strip
       151.2 = 4,324.32 um (286 x 15.12 um)
   * - partition origins
     - x = 151.2 um, y = 3,160.08, 2,116.80, 1,073.52 and 30.24 um for
       ``u_partition0`` to ``u_partition3`` (209, 140, 71 and 2 x 15.12 um)

The west column holds the distributor at mid-height of the stack (its
stream pins within 250 um of y = 2,162.16 um, beside the channel between
``u_partition1`` and ``u_partition2`` at y = 2,101.68 um), the clock trunks, and the two broadcast buses to the
partitions' west edges: the tone bus (48 data, 9 index and 4 valid wires, 61 in
all) and the coefficient beat bus (64 data, 9 index, 3 word and 4 strobe wires,
80 in all). The tone bus carries only the low 8 bits of each axis, because the
normalising shift of at least 8 bits wraps the rest away. Only Metal2 and
Metal4 run north to south there. The 141 bus wires
use under half of the about 377 usable tracks of 151.2 um (324 usable in 130 um
after the routing adjustments the kit needs). Each bus runs up to 2.0 mm from
the distributor to the far end of an outer partition. At about 0.175 pF/mm
(0.7 pF for 4 mm), a net over about 1.7 mm exceeds the 0.3 pF limit and gets a
repeater.

The east column holds the merge and the power monitor at mid-height, with at
most two partitions' line buses (2 x 97 = 194 wires) side by side. It is
12 x 15.12 = 181.44 um wide: global routing trials with 10 and 11 steps
overflowed at the merge (548 and 51 times), and 12 steps left none. The north strip holds the AHB slave, the staging
registers and the crossings. Scan pins are on the south edge.

Cell count
----------

The requirements estimate 19,000 cells a partition, 14,000 at the top and
about 90,000 as placed in all. ``make cell-counts-LEVEL`` counts the cells of
each unit at synthesis (the floorplan's database, after ABC's buffers are
removed and with one tie cell per tied pin), placement and routing, and the
cells that the flow adds by their origin. Gates whose names carry no unit are
counted with the unit of the registers they feed.

.. list-table:: Partition cells (record Release 1.1)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - unit or origin
     - synthesised
     - placed
     - routed
     - routed um2
   * - ``u_schedule`` (three complex multipliers and the gain multiplier)
     - 14,021
     - 14,021
     - 14,021
     - 168,511
   * - ``u_combine``
     - 3,291
     - 3,292
     - 3,292
     - 64,865
   * - ``u_store``
     - 878
     - 878
     - 878
     - 54,207
   * - ``u_precoder``
     - 833
     - 832
     - 832
     - 14,446
   * - partition top and ``u_port_gate``
     - 73
     - 73
     - 73
     - 4,612
   * - clock tree
     - 0
     - 0
     - 1,105
     - 26,964
   * - repair, hold, port and scan buffers
     - 0
     - 2,698
     - 3,610
     - 38,945
   * - tie cells
     - 3,016
     - 805
     - 805
     - 5,842
   * - antenna diodes
     - 0
     - 0
     - 63
     - 343
   * - spare cells (20 clusters)
     - 0
     - 360
     - 360
     - 5,879
   * - total
     - 22,112
     - 22,959
     - 25,039
     - 384,613

The partition's logic is 19,096 cells at every stage, on the estimate with
``CMUL_COUNT`` = 3. Synthesis writes 20,363 cells, 1,265 of them ABC buffers
that the floorplan removes. The flow adds 5,943 cells (20% of the routed
area): the clock tree, buffers from the repairs after placement, the tree and
routing, hold buffers, antenna diodes and the 360 spare cells, while the tie
cells are shared eight to a cell within 20 um.

The top's logic is 15,450 cells, 10% over its estimate, of which the power
monitor alone takes 9,127 (the three lines' energy sums and cross products).
Four partitions and the top give 4 x 19,096 + 15,450 = 91,834 logic cells
against the estimate of 90,000; the routed count, 123,344 (4 x 24,680 + 24,624), adds the
cells of the flow listed above. Neither level was padded or cut to meet an
estimate.

Power grid and layout rules
===========================

The grid has Metal1 rails, Metal5 straps and TopMetal1 straps. Narrow Metal4
straps connect the rails to the Metal5 straps, which run parallel to the rails.
The block's supply pins are its TopMetal1 straps. The SRAMs' VDD!, VDDARRAY!
and VSS! pins run north to south on Metal4, so the Metal5 straps cross each
SRAM and connect to them.

The platform lays Metal5 tracks at 0.48 um, but the technology LEF pitch is
0.42 um, so both levels remake the Metal5 tracks at 0.42 um from the origin.
One track in four (at y = 1.68 m um from the level's origin, m an integer) is
kept free of block wires over the whole outline for the chip's routes. The rule
script reads the pitch from the LEF. A Metal5 strap must fit between two
reserved tracks 1.68 um apart. A wire on a reserved track is 0.20 um wide, and
a strap wider than 0.39 um needs 0.24 um of spacing, so a strap is at most
1.68 - 0.20 - 2 x 0.24 = 1.00 um wide, centred midway between reserved tracks.
Main-clock trunks on Metal5 also keep off the reserved tracks. The
partition's ``clk`` pin takes the track midway between two reserved tracks,
where a wire of the trunk rule keeps its double spacing from both, four
reserved steps (6.72 um) above a Metal5 strap.

The static IR drop limit of 3% per rail is split into 2% in the partition
(24 mV of 1.2 V) and 1% at the top (12 mV). The partition is measured with its
TopMetal1 pins held at the supply and the top with its own, so a partition cell
sees at most the sum of the two.

The three layout rules are generated by a script from the installed kit, and a
rule report at each level holds the layout to them:

* main-clock trunks on Metal4 and Metal5 only;
* one site of padding on each side of every cell master with four or more
  signal pins, given to the placer for every placement and legalisation;
* one Metal5 track in four free of block wires, as above.

Antennas. The global-route stage puts a diode beside each partition input
and each gate that a partition output drives, and repairs antennas on the
global routes before the trunks are routed in detail on Metal4 and Metal5;
the route and ECO stages repair antennas after each detailed route, with
the trunk nets held special so that the repair leaves their wires alone.
No repair therefore reaches a trunk wire, so every input on a trunk net is
sized to carry the Metal4 that the column and strip trunks can hang on it:
the trunk buffers are ``sg13g2_buf_16`` (gate area 1.451 um2), the taps and
the delay chains' first cells ``sg13g2_buf_8`` (0.725 um2), which take up
to about 700 um of Metal4 at the rule's ratio of 200. Only a chain's later
cells, beside their first, are ``sg13g2_buf_2``. The antenna repair holds
the gates it protects in place and leaves them PLACED, so the global-route
stage gives every cell back the placement status it had before the repair.

Spare cells and metal-only ECOs
===============================

Once the base layers of a mask set are committed, a logic fix must be made
in metal alone. Each level therefore carries clusters of spare cells,
placed and fixed with the design, which a metal-only ECO wires into the
logic. The mix is sized for a small control fix, such as a missed
qualifier, an extra pipeline bit or an enable on a clock gate.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 30 8 62

   * - master (role)
     - count
     - use
   * - ``sg13g2_sdfrbpq_1`` (``flop_0``, ``flop_1``)
     - 2
     - the design's scan flop with reset, for a state or pipeline bit
   * - ``sg13g2_slgcp_1`` (``gate``)
     - 1
     - the design's clock gate, for a new enable
   * - ``sg13g2_inv_2`` (``inv_0``, ``inv_1``)
     - 2
     - inversion, and a delay pair for a hold fix
   * - ``sg13g2_nand2_1`` (``nand2``), ``sg13g2_nor2_1`` (``nor2``)
     - 1 each
     - two-input functions
   * - ``sg13g2_a21oi_1`` (``a21oi``), ``sg13g2_o21ai_1`` (``o21ai``)
     - 1 each
     - AND-OR-invert and OR-AND-invert, a qualifier in one level
   * - ``sg13g2_mux2_1`` (``mux2``)
     - 1
     - a select or a hold-value loop
   * - ``sg13g2_xor2_1`` (``xor2``)
     - 1
     - a parity or compare bit
   * - ``sg13g2_buf_4`` (``buf4``)
     - 1
     - a repeater on a rewired net
   * - ``sg13g2_tiehi`` (``high``)
     - 1
     - none in a metal ECO: with no net on its output in the base,
       sign-off's frozen check counts it as a cell added once it has one,
       so a constant 1 comes from a design tie-high nearby
   * - ``sg13g2_antennanp`` (``diode``)
     - 1
     - an antenna diode for a rerouted net
   * - ``sg13g2_tielo`` (``tie_0`` to ``tie_3``)
     - 4
     - the cluster's ties, eight inputs each

A cluster is two rows of 43.7 and 42.2 um, 77.8 um of cells (294 um2).
Neighbours stand one site apart, and two padded masters two sites apart, so
that the padding of the flops, the clock gate, the AND-OR and OR-AND gates
and the multiplexer never overlaps. Each row begins and ends with a tie
cell, so no padded spare meets a design cell. Every spare input except the
flops' clock pins is tied low through one of the cluster's own tie cells
(30 inputs on 4 ties), and no spare output is loaded. A spare flop is held
in reset (``RESET_B`` low) with ``D``, ``SCD`` and ``SCE`` low, the clock
gate has ``GATE``, ``SCE`` and ``CLK`` low, and the diode's pin is on a tie
net.

Spare flops take their clock pins on a clock tree. The tree builder then
balances them with the other registers, and an ECO that uses one needs no
new clock wire, which in metal alone would come straight from a leaf buffer
and arrive early or late against the balanced latency with no cell to
correct it. A flop held in reset on the tree costs only its clock pin's
switching. Both flops of a cluster are on ``clk``, except where a register
of another clock lies within 250 um of the cluster's centre: the cluster's
second flop then takes that clock. The flow chooses the clocks once the
registers are placed, tracing each register's clock pin through buffers and
clock gates to its port. At the top 10 of the 30 clusters hold an ``hclk``
flop, the five of the north strip, three at the west column's north end
and two at the east column's.
The
spare clock gate's clock pin is tied instead, because an idle gate on the
tree would leave an empty gated branch for the builder. A gate that an ECO
uses joins a leaf net and clocks registers that the ECO rewires anyway, and
its latency is then measured by the ECO's sign-off and the clock script.
Spare flops stay outside the scan chains and keep the chain lengths. An
ECO that uses a spare flop either stitches it into its domain's chain in
metal or records it as an unscanned register.

Every spare instance is named ``spare_N_ROLE`` (``spare_12_nand2``,
``spare_12_flop_0``, ``spare_12_tie_3``) and each tie net
``spare_N_low_K``, so one prefix finds them in the netlist, the DEF and the
databases. The spares other than flops are marked dont_touch, so that no
repair sizes or removes one, and the tie sharing of placement leaves their
ties alone. An ECO clears the mark on the cells that it connects.

Clusters are created at the start of placement, before the first global
placement, and fixed, so that placement, legalisation and every repair work
round them. Each level names its standard-cell regions from its floorplan
objects. Each region is cut into the fewest equal cells no larger than the
level's pitch, or the region's own, and a cluster takes the legal place nearest each cell's
centre, inside the cell: fully in rows, outside every macro and its halo,
outside hard keep-outs, and more than 35.12 um (the halo and four rows)
from an SRAM's pin edge across the SRAM's width, which keeps the capture
rows, where the SRAM read paths bind, free.

.. list-table:: Spare regions and grids
   :header-rows: 1
   :widths: 22 42 14 22

   * - level and region
     - extent
     - pitch
     - clusters
   * - partition datapath
     - east of the gain SRAM's halo, between the north and south SRAMs'
       halos (793 x 566 um)
     - 250 um
     - 4 x 3
   * - partition south strip
     - west of that, between the south SRAMs' halo and the gain SRAM's
       (805 x 166 um)
     - 250 um
     - 4 x 1
   * - partition SRAM0 strip
     - the open rows between the north-west keep-out and SRAM0's halo
       (734 x 32 um, 16 um outside the capture rows)
     - 250 um
     - 3 x 1
   * - partition coefficient-port strip
     - west of the keep-out (50 x 169 um)
     - 250 um
     - 1
   * - top west column
     - beside the partitions, from the core's south edge to its north
       edge (141 x 4,302 um)
     - 360 um
     - 12
   * - top east column
     - as the west, 171 x 4,302 um
     - 340 um
     - 13
   * - top north strip
     - between the columns, above the partitions (1,618 x 140 um)
     - 350 um
     - 5

Every register of a level must lie within 250 um (Manhattan, centre to
cluster centre) of a cluster, measured on the final database by
``make spare-distance-LEVEL``, which also holds every spare to its master,
its fixed place, its ties and its unloaded outputs, and fails otherwise. In
the partition a region cell is at most 201 um long and 189 um high (the
datapath's 198 x 189 um binds), so no point of a region
is more than 194 um from its cluster. At the top a cluster on a region's
centre line reaches half its step along the region and half the region's
width across it: 249.8 um in the west column, 251.0 um in the east and
231.8 um in the strip. No grid of 30 clusters over these regions covers
every point within 250 um, and 31 clusters would put the top's spares at
3.07% of its logic cell area, over the 3% bar. The grid is therefore the
one that leaves the least uncovered (the east column's corners by 1 um,
and up to 1.9 um more where a cluster's centre sits off its cell's centre
on the row grid), and the registers' distance is what is measured and must pass on each
build. The first form, with the strip across the whole core at a 400 um
pitch and the columns ending at the partitions' north edge at 350 um, left the strip's
five clusters 386 um apart (263 um at worst): on the placed tops of two
release 1.1 builds registers there lay 260.5 and 254.8 um from a cluster
(``u_ahb_registers.g_stage[5].u_stage_gate.u_cell`` and
``u_coef_update.capture_set[248]``), and a 12-cluster east column let its
registers at the core's east edge reach 249.3 um. On the placed top of
the present grid the farthest register lies 241.5 um from a cluster.

The spare area must be 1% to 3% of the level's
logic cell area (cells without buffers, ties, clock tree, diodes and
spares), which ``make cell-counts-LEVEL`` measures and fails outside: 20
clusters in the partition (5,878 um2, 1.9% of 306,641 um2) and 30 at the top
(8,817 um2, 2.97% of 297,248 um2 on the placed top, 0.03 points under the
bar). The spares add 0.8 points to the
partition's routed utilisation, which must stay in the band of 51.3% to
54.9%, and to the placed utilisation that CI holds to 47.1% with a band of
1.6 points.

A metal-only ECO is a patch file applied by a scripted stage to the routed
database. A patch is text, one edit per line:

.. code-block:: text

   # spare buffer ahead of one load of a status bit
   net status_ready_late
   connect spare_7_buf4/A u_ahb_registers.status_ready
   connect spare_7_buf4/X status_ready_late
   connect u_ahb_registers.read_data_reg_3/D status_ready_late

``connect`` moves a pin to a net (for a spare input, off its tie net),
``disconnect`` leaves a pin unconnected, and ``net`` creates a signal net.
Names may be written as in the netlist or as in the database. A fourth
edit, ``resize``, swaps a cell's master with a warning; it changes the base
layers and serves only to show that sign-off's frozen check catches such a
change. The stage stops on a name that does not resolve, on any input of an
edited cell left without a net, on a changed net left with no driver or
several, on a moved cell, and on any change to the pins of a main-clock
trunk net. It removes the wires of every net whose pins
changed, routes them again incrementally on Metal2 to Metal5 with pin
access on Metal1 and the reserved Metal5 tracks covered, and compares every
main-clock trunk wire with its copy from before the route. No repair runs
that adds, moves or resizes a cell. The stage extracts the parasitics at
each corner, reports setup, hold, slew and antennas, and writes the
database, GDS, netlist, parasitics and views as the routed flow does. The
ECO release's ``make signoff`` runs the project's checks (rule reports,
flat timing, clock tree, scan shift) on the patched databases as on these.

An ECO release keeps this release's RTL and scripts as they are. Its
``make signoff`` first rebuilds this release's base database from the
release commit, checked out into a work tree under ``build/base`` and built
with the same tools and thread count (8). The release records a fingerprint
of each level's base layers (every instance with its master, place and
orientation, fill included) in its run record, and the rebuild stops if its
fingerprint differs, since the patch must land on the masks that were made.
The base is signed off there too, since the top's LVS takes the partition as
a black box only with the partition's own passing report of the same GDS.
The ECO release then applies the patch to a copy and runs sign-off with a
configuration of its own: the same limits, a ``[frozen]`` table whose start
is the base database and which keeps the base layers, pins and outline,
and the ECO's own targets. The base keeps its release's RTL and scripts in
its own checkout, so the project's ``rtl/`` holds the changed RTL, which is
also the source of the next full-layer build. The top resynthesised from it
is sign-off's synthesised netlist, which equivalence compares with the
patched layout's netlist, register by register. A used spare flop is
matched to its RTL register as equivalence matches any renamed register.

Release 1.2: metal revision 1 of release 1.1
--------------------------------------------

Release 1.2 changes metal alone on release 1.1's base layers, at both
levels. Its ID register reads 0x54480101, the low byte counting the metal
revision.

The partition's patch repairs the five SRAM0 inputs that break the antenna
rule when each layer counts only the diffusion joined at or below it
(design review case bb). Four address nets are routed again with their pins
unchanged, and the stage's jumper repair cuts the three runs still over the
rule with a Metal4 jumper beside the pin. ``A_WEN``'s driver joins only
through Metal5, and a jumper over its Metal4 run would need TopMetal1, so
the diode of the SRAM0 strip's nearest cluster (``spare_17_diode``) joins
that net on Metal2. Six nets change, and no cell.

The top's patch adds COMMIT_DONE (IRQ_STATUS bit 2), its enable (IRQ_ENABLE
bit 2) and the revision bit of the ID register from the spares of three
clusters. COMMIT_PENDING falls in the cycle after the commit requester sees
its request and the synchronised acknowledge together, so that pair sets
the flag, and the requester's synchroniser, which resets to 1 on a flop that
resets to 0, gives the acknowledge inverted.

.. list-table:: Spares used at the top
   :header-rows: 1
   :widths: 14 36 50

   * - cluster
     - cells
     - function
   * - 11 (78.7, 4,131.5)
     - ``inv_0``, ``nor2``, ``buf4``
     - the set term beside the requester, and its repeater
   * - 25 (311, 4,237)
     - ``flop_1``, ``nand2``, ``a21oi``, ``inv_1``; ``mux2``, ``nor2``,
       ``inv_0``; ``buf4``; ``diode``
     - ``commit_done`` and its next state (set wins over a write of 1);
       the new term of ``irq``; the scan branch; the diode on
       ``commit_done``
   * - 26 (636, 4,241)
     - ``flop_1``, ``mux2``; ``inv_0``, ``a21oi``, ``nand2``, ``o21ai``,
       ``inv_1``; ``xor2``, ``nor2``; ``buf4``; ``diode``
     - ``irq_enable[2]`` and its load mux; read data bit 2; read data
       bit 0; the repeater of ``irq``'s old next state; the diode on
       ``ahb_hwdata[20]``

Each new read-data term is ANDed, inverted, into an input of the read
mux's last gate that has over 2 ns of slack (``_15054_/C`` for bit 2,
``_15111_/C`` for bit 0), not the critical input, which keeps the AHB
output paths as they were. The two spare flops take their resets from the
slave's reset buffers, and each joins the ``hclk`` chain after a
neighbour on its own leaf net (618 to 620 flops). The patch also repairs
the three top gates over the antenna rule under the same reading
(``hold15998``, ``place13982``, ``place14468``): a spare diode on
``ahb_hwdata[20]``, whose net holds no diffusion in the block, and the two
other nets routed again.

The top's patch routes 97 nets again: the patch's own nets and the
neighbours that the router moved, some of them long nets of the west
column. No cell is added, removed, resized or moved. At sign-off in the
release build (record Release 1.2, release build) the top's setup margin
is +0.014 ns (``ahb_hrdata[14]``, against +0.015 ns at ``ahb_hrdata[19]``
in release 1.1) and its hold margin +0.028 ns. The changed ports read
``ahb_hrdata[0]`` +0.553 ns of setup (+0.557 ns before), ``ahb_hrdata[2]``
+0.067 ns (+0.079 ns) and ``irq`` +3.837 ns. The partition keeps +0.099 ns
of setup and +0.033 ns of hold.

Using the ``hclk`` flops of clusters 25 and 26 leaves 240 ``hclk``
registers of the north strip's west half (x 10 to 727 um) farther than
250 um from a free ``hclk`` spare flop. A later revision that needs an
``hclk`` flop there takes one from cluster 11 or 27 over a longer wire.

Verification
============

The specification and a bit-exact reference model come before the RTL. The
top-level testbench checks every output beat against the model and the
latency of every tone. Its runs are listed below. Sign-off runs on each level
with its locked limits, and the project's scripts measure utilisation, clock
insertion delay and skew, flat timing across the hierarchy, the scan shift
through every chain, the four-state reset check and the rule reports.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks
   * - workload
     - sustained full-rate symbols with commits in service, which print the
       throughput and latency figures and give the activity for power
   * - gaps
     - random TVALID gaps and one idle cycle after each of the four tone
       positions, with constant latency and no drop
   * - idle
     - long idle periods and single tones, with constant latency
   * - commits
     - commits in service, loaded by the COMMIT_DONE interrupt, a read and a
       write of the same tone in one cycle, whole old or whole new set per
       symbol
   * - resets
     - each reset alone and both together at minimum length, in mid-traffic,
       in each cycle of every handshake and with an access in the first cycle
       after release
   * - malformed
     - drops and sequence errors, counter reads and clears racing events
   * - power
     - energy sums against the model, overrun, reset in mid-symbol
   * - vectors
     - bit-exact arithmetic at every bit loading, gain and saturation edge
   * - ahb
     - register map, access rules and ERROR responses, both resets with
       ``test_mode`` at 1, and COMMIT_DONE: set at the edge at which
       COMMIT_PENDING falls, cleared by a write of 1, set winning over a
       write of 1 in the same cycle, masked by its enable with ``irq`` one
       ``hclk`` later, and each reset during a pending commit
