Release 1.2: COMMIT_DONE interrupt, bench before RTL
====================================================

Firmware loads a table of 2,048 tones one commit at a time and polled
COMMIT_PENDING after every COMMIT. Release 1.2 adds IRQ_STATUS bit 2, COMMIT_DONE, which is set
at the ``hclk`` edge at which COMMIT_PENDING falls, with its enable in
IRQ_ENABLE bit 2, and ID now reads 0x54480101, metal revision 1 of the
release 1.1 base. The interface notes give the rules (sections Registers,
Requests that meet and Resets at the ports).

We wrote the testbench checks from those rules first and ran them on the
release 1.1 RTL. The directed checks sit in the ``ahb`` run, which is part
of every bench run of both levels:

- COMMIT followed by back-to-back reads of STATUS, of IRQ_STATUS and of both
  in turn. Every pair of reads must place the fall of COMMIT_PENDING and the
  rise of COMMIT_DONE at one edge, and ``irq`` must rise one ``hclk`` later.
- A write of 1 clears the bit, and ``irq`` falls one ``hclk`` later. Writes
  of 0 leave it.
- With the enable at 0, ``irq`` stays low. Setting or clearing the enable
  moves ``irq`` one ``hclk`` later.
- A write of 1 to COMMIT_DONE on six edges round the fall of COMMIT_PENDING.
  The edge of the fall comes from ``irq``, and the STATUS reads before the
  write must agree with it. A write on that edge leaves the bit at 1. One of
  the six meets it, and the run fails if none does.
- ``hresetn`` with a commit pending and COMMIT_DONE set clears both, and the
  withdrawn commit sets no COMMIT_DONE in the next 30 cycles.
- With ``rst_n`` low just after COMMIT, COMMIT_DONE reads 0 during the reset
  and rises at the edge at which COMMIT_PENDING falls after it.
- ID reads 0x54480101.

The ``commits`` run now loads its 40 in-service tones by the interrupt
sequence of the integration notes. The ``resets`` runs read COMMIT_DONE
after each commit cut by either reset, and after both resets together. The
``power`` run clears COMMIT_DONE after its tone loads, so that its exact
IRQ_STATUS reads still hold.

Failing run on the release 1.1 RTL
----------------------------------

``signoff run signoff/thp_top.toml --only bench``, release 1.1 RTL, new
bench::

   FAIL  bench        11 of 15 items passed, 50 s
           fail run/test=commits: BENCH FAIL 40 mismatches, after: MISMATCH 27983000 ps: no irq for the commit of tone 931
           fail run/test=resets,seed=3: BENCH FAIL 90 mismatches, after: MISMATCH 67424000 ps: IRQ_STATUS.COMMIT_DONE 0 after a commit cut by a main reset
           fail run/test=resets,seed=6: BENCH FAIL 90 mismatches, after: MISMATCH 67014000 ps: IRQ_STATUS.COMMIT_DONE 0 after a commit cut by a main reset
           fail run/test=ahb: BENCH FAIL 34 mismatches, after: MISMATCH 104000 ps: register 000: expected 54480101, got 54480100 (mask ffffffff)

From the ``ahb`` run's log::

   MISMATCH 1544000 ps: register 008: expected 00000004, got 00000000 (mask ffffffff)
   MISMATCH 7113000 ps: commit of tone 9: COMMIT_PENDING fell at 6873.217 ns, irq rose at -1.000 ns, expected one hclk later
   MISMATCH 7773000 ps: commit of tone 10: no change of IRQ_STATUS.COMMIT_DONE in 40 reads
   NOTE 11594000 ps: 0 of 6 writes of 1 to COMMIT_DONE met the fall of COMMIT_PENDING

The partition's bench, which runs the same testbench through the top,
failed the same four runs with the same lines. The other seven runs pass,
so the checks do not disturb the stream, power or counter checks.

RTL change
----------

``handshake_requester`` brings out its ``done`` (request and synchronized
acknowledge both high), at which ``pending`` falls at the next edge. No
start can come while a commit is pending, so ``done`` of the commit
requester marks exactly the edge at which COMMIT_PENDING falls. In
``ahb_registers`` one new flop, ``commit_done``, reset by the fabric reset
like ``irq_enable``, is set on that ``done`` and cleared by a write of 1 to
IRQ_STATUS bit 2, the set taking priority. ``irq_enable`` widens to three
bits, and ``irq`` stays one register on ``commit_done``, ``overrun_flag``
and ``result_valid`` under their enables. The clear requester's ``done`` is
left unconnected. ID_VALUE is 0x54480101.

Passing run
-----------

The function checks of ``make test`` were run by hand for both levels, with
``-j 4`` and the output outside the build folder::

   thp_partition
   PASS  bench        14 of 14 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 180 s
   thp_top
   PASS  bench        15 of 15 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 254 s

Lock and design pass at both levels, and the model's unit tests pass. The
four-state check of the RTL passes (``AHB read 0x000 = 0x54480101 resp
0``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 RTL, new bench
     - release 1.2 RTL
   * - bench runs passed, top
     - 7 of 11
     - 11 of 11
   * - ``ahb`` run mismatches
     - 34
     - 0
   * - writes of 1 on the edge of the fall
     - 0 of 6 (no ``irq``)
     - 1 of 6, bit stays 1
   * - bench simulation time, all runs
     - 1.98 s (release 1.1 bench)
     - 2.18 s
   * - coverage, lines and branches, top
     - not run
     - 100%, 100% (479 lines, 191 branches)
   * - mutants, top, all and control
     - not run
     - 28 of 30, 20 of 20
   * - mutants, partition, all and control
     - not run
     - 30 of 30, 19 of 20 (16 of 20 by the design's bench alone)

The standard draw put no mutant in the new logic. The two survivors at the
top (``u_coef_update.sending`` and ``u_distributor.u_sequence_counter``)
and the partition's are those of release 1.1, explained in the record of
its fourth release build. Two further draws at the top (``--seed 2`` and
``--seed 3``) pass their bars, and their one survivor in ``ahb_registers``
(``!ahb_hwrite`` stuck at 1 in ``read_select``) drives HRDATA in a write's
data phase, which the specification leaves open. We also ran the bench on
scratch copies of the RTL with hand-made faults in the new logic: clear
before set, the set one cycle late, the set taken from COMMIT, the clear on
bit 1, no fabric reset on ``commit_done``, no clear at all, ``irq`` one
cycle late, and bit 2 of IRQ_ENABLE ignored or not read back. The ``ahb``
run failed on each.

Not run
-------

Gate-level simulation, synthesis, equivalence, the crossing check and
timing were not run on the new RTL. ``commit_done`` is set from the
commit requester's synchronized acknowledge, so it adds no crossing, but
the crossing check has not confirmed that. The release 1.2 netlist is a
metal-only change of the release 1.1 top, and its equivalence with this RTL
is left to that build. The sweep of writes is placed round the fall measured
in the same run, so a fall one cycle earlier or later under another clock
phase is still met.
