===================================
Run mutants: testbench against RTL
===================================

1 Runs
======

The mutant check of both levels was run on the frozen RTL, with the
testbench at commit 63f20f9. The commands were:

.. code-block:: sh

   signoff run signoff/obf.toml --only lock,design,bench,coverage,mutants --out build/tb3/obf -j 4
   signoff run signoff/obf_bank.toml --only lock,design,bench,mutants --out build/tb3/bank -j 4

Both end in SIGNOFF PARTIAL with every check run passed. The twelve bench
runs on the real RTL all end in BENCH PASS and take about 5 s together. Each
survivor was also applied by hand to a copy of the RTL under
``build/tb3/mut/`` and run through the twelve runs.

The table below gives the results before and after the changes.

.. table:: Mutant and coverage results

   =================  ====================  ====================
   Item               Before                After (63f20f9)
   =================  ====================  ====================
   top, all           28 of 30 caught       29 of 30 caught
   top, control       20 of 20 caught       20 of 20 caught
   top, lines         610 of 610 (100 %)    610 of 610 (100 %)
   top, branches      243 of 244 (99.6 %)   243 of 244 (99.6 %)
   bank, all          28 of 30 caught       29 of 30 caught
   bank, control      19 of 20 caught       19 of 20 caught
   =================  ====================  ====================

The "before" figures are those of the same commands on the testbench
before these changes. Both draws are the same in the two runs, and only the
verdicts of top 16 and bank 3 changed.

2 Survivors
===========

The outcome of each survivor is given in the table below.

.. table:: Survivors and outcome

   ======  ==================================================  =========================
   Mutant  Change                                              Outcome
   ======  ==================================================  =========================
   top 2   ``close`` of the drain merge true at every beat     not seen at the ports
   top 16  ``u_apb_reset.stage`` never reset                   caught by reset_transfer
   bank 3  ``write_valid`` stuck at 1 for local row 1014       caught by drain_rate
   bank 24 ``a1_drain`` stuck at 0                             not seen at the ports
   bank 94 ``drain_row`` register never loaded                 not seen at the ports
   ======  ==================================================  =========================

2.1 Top 2: staging fill closed at every beat
--------------------------------------------

With ``close`` true at every beat, each staging memory holds one beat. The
start beat, the lone-row flags and the end-of-drain flag are still written
for that beat, and the write address channel forms bursts from its own
counters, so every burst address, length, strobe and ``m_axi_wlast`` stays
as it was. The testbench already checks these exactly: the model plans each
burst from the rule of the interface document (section 5.3) and compares
``m_axi_awaddr``, ``m_axi_awlen`` and ``m_axi_wlast`` of every burst and beat.
All that changes is the rate, since the merge now waits for the AXI master
to release a one-beat buffer before it writes the next beat. The drain_rate
run measures 1.3333 rows a cycle on the mutant against 1.9845 on the RTL.
The limit is 1.0 rows a cycle, and the interface does not fix the cycle of
any beat, so no check under the interface's rules can catch this mutant. It
is a finding for the design: the drain rate has a margin of about 0.65 rows
a cycle that the specification does not hold.

2.2 Top 16: APB reset synchronizer stage kept through presetn
-------------------------------------------------------------

When the first stage keeps its 1 through a presetn pulse, the synchronized
reset rises at the first ``pclk`` edge after ``presetn`` rises instead of
the second. The APB slave then acts at the second edge. With the core in
reset, an access whose setup phase is sampled at that edge is answered with
``apb_pslverr`` at once, so ``apb_pready`` is 1 in the cycle after the second
edge. The interface document (sections 2.2 and 2.4) keeps the APB side in
reset until the second edge, so the registers that the second edge loads
still take their reset values and ``apb_pready`` can be high first at the
fourth edge. The bench checked ``apb_pready`` only at the first two edges.
It now checks the third as well (commit c38332d). The both-resets rounds of
the reset_transfer run start an access in the first cycle after
``presetn`` rises, with ``rst_n`` still low, and fail on the mutant::

   ERROR 8226.245 ns cycle 7404: apb_pready is high while the APB side is in reset

With the core running, the mutant only completes that access one cycle
earlier, which the interface leaves free.

2.3 Bank 3: first-touch bit of local row 1014 written on every cycle
--------------------------------------------------------------------

The mutant is on the unrolled comparison of local row 1014 alone. While no
operation is in the pipeline, its stages carry the row and kind of the
operation waiting in the ingress register. A drain marker waiting for
drain credits at local row 1014 thus clears that row's first-touch bit once
its bubble reaches the write stage, six cycles later. When the row is then
drained it reads as +0.0. The new step of the drain_rate run (commit
63f20f9) drains rows from 4 (k - 68) to 4,095 with every row holding a sum,
for k from 1010 to 1018, while the slave holds ``m_axi_wready`` low for 400
cycles. Both staging memories (64 rows of each bank) and the four drain
buffers fill, so each bank stands at local row k for about 250 cycles. The
drained values are checked against the model as in every run::

   ERROR 26530.125 ns cycle 23880: row 4056 drained 00000000000000000000000000000000, expected 40fbb6e5c01b7b26be01519041d015c7

The same change at local row 1018 is caught as well. This checks that the
sweep covers its whole range.

2.4 Bank 24 and 94: drain kind and drain row of the datapath
-------------------------------------------------------------

With ``a1_drain`` stuck at 0, a drain operation writes its sum of +0.0 and
+0.0 into the row memory and sets the first-touch bit, where it should
only clear that bit. The next update of the row then adds to the stored
+0.0 instead of the first-touch +0.0, which gives the same result in every
case, -0.0 and NaN included. The combining decision now also counts a
drain in A3 as a write to its macro, so no read meets that write. Only the
timing changes: the drain_rate run measures 1.8351 rows a cycle against
1.9845, above the 1.0 limit. All twelve runs pass on the mutant.

The second mutant stops the ``drain_row`` register of the bank from
loading. The top connects the bank's ``drain_row`` output to a wire that
nothing reads, because the drain merge takes rows in order from each bank's
drain buffer and knows each row from the drain's first row and its count.
No top-level port can depend on it, and all twelve runs pass on the mutant.
The bank's ports are seen by the testbench only through the top, because
the testbench may not reach inside the design. Both mutants are findings
for the design: the first is a power and rate difference only, and the
second points to an output of the bank partition that the top leaves
unused.

3 What was not checked
======================

The mutants were run by hand only on the RTL with the Verilator build of
the testbench. No gate-level run of the new steps was made. The sweep's
stand row of k + 68 follows from the sizes of the staging memories and the
drain buffers, and was confirmed only through the two mutants at rows 1014
and 1018.

4 Whole sign-off run base-1
===========================

The whole sign-off run base-1 (``make signoff`` from a clean checkout at
``e8176cf``) drew its mutants from the RTL without the bank's ``drain_row``
output, which finding C1 removed. The results are listed below.

.. table:: Mutant and coverage results of run base-1

   =================  ====================
   Item               Run base-1
   =================  ====================
   top, all           29 of 30 caught
   top, control       20 of 20 caught
   top, lines         100 %
   top, branches      99.6 %
   bank, all          29 of 30 caught
   bank, control      20 of 20 caught
   =================  ====================

The survivors are top 2 and bank 24 of section 2, with the same changes and
the same outcome. The ``drain_row`` mutant no longer exists, because the
register is gone.
