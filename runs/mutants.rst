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

   =======  ==================================================  =========================
   Mutant   Change                                              Outcome
   =======  ==================================================  =========================
   top 2    ``close`` of the drain merge true at every beat     not seen at the ports
   top 16   ``u_apb_reset.stage`` never reset                   caught by reset_transfer
   bank 3   ``write_valid`` stuck at 1 for local row 1014       caught by drain_rate
   bank 24  ``a1_drain`` stuck at 0                             not seen at the ports
   bank 94  ``drain_row`` register never loaded                 not seen at the ports
   =======  ==================================================  =========================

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

5 Change order sign-off
=======================

5.1 Top 30: infinity flag of operand a
--------------------------------------

The mutant check of the change order's top (variant ``obf-eco``) left top 30
as a survivor beside top 2. It ties the fraction test of the infinity flag
to zero in one adder::

   rtl/obf_fp32_add.sv:61: '|fraction_a' stuck at 0 in '~(|fraction_a)', in the logic of u_bank1.u_datapath.g_add[0].u_add.infinite_a

Operand a of each adder is the update from the lane. Operand b is the sum of
the row, from the macro, the forward register or +0.0 at a first touch. On
the mutant an update with an exponent of all ones counts as an infinity even
when its fraction is not zero. Such an update is a NaN, and its NaN flag is
formed apart from the infinity flag and stays as it was. That flag sets the
NaN result in A1, which the changed flag could only set as well, and the
pack step of A3 tests the NaN result before the infinity flag. The changed
flag thus reaches only the infinity registers of A2 and A3 in an operation
whose result is already the quiet NaN, so no output of the adder can
differ. The runs of section 1 drew the same mutant and
proved it equivalent. In the change order's run its proof stopped without a
verdict, and the mutant was counted as a survivor.

The mutation was applied by hand to copies of the base RTL and of the change
order's RTL under ``build/nan/``, and the twelve runs were built with
Verilator as the trace comparison builds them (``--binary --timing
-DFUNCTIONAL``, the macro models and the kit's SEQ cell models). The results
are given in the table below.

.. table:: Twelve runs on the mutant

   ===========================  ====================  ===========
   RTL                          Testbench             Runs passed
   ===========================  ====================  ===========
   base, mutated                before the new step   12 of 12
   change order, mutated        before the new step   12 of 12
   base, mutated                with the new step     12 of 12
   change order, mutated        with the new step     12 of 12
   ===========================  ====================  ===========

The equivalence was also proved on the adder alone. Yosys builds a miter of
the adder and its mutant and proves by induction from a start of zeros that
the sums never differ:

.. code-block:: text

   read_verilog -sv gold.sv mutant.sv
   proc
   opt_clean
   miter -equiv -flatten -make_outputs adder_gold adder_mutant miter
   hierarchy -top miter
   flatten
   opt
   sat -verify -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps 12 miter

It ends with ``Induction step proven: SUCCESS!`` at an induction length of
2. The same miter fails with a counterexample when the NaN flag of operand
a is tied to zero instead (``ERROR: Called with -verify and proof did
fail!``). No test can catch top 30, and it stays a survivor of every draw
whose proof does not finish.

The fp32 run already added NaN updates to finite, infinite and NaN sums from
the macro in every element of every bank. Through the forward register it
met a NaN update on an infinite or NaN sum in only a few element positions.
A new step at the end of the run now sends 96 rows of 4 updates, 24 rows in
each bank, with 8 NaN patterns (4 quiet and 4 signalling, of both signs and
several fractions). Each element of a row takes a finite value, an infinity
of either sign or a NaN, then a NaN, then again a value of one of these
kinds, and last a finite value, which keeps a wrong sum visible at the
drain. Over the 24 rows of a bank each element position meets every pair of
kinds before and after the NaN. The updates of a row are 1, 2, 3, 4, 5 or 8
cycles apart, so the sum reaches the next update through the forward
register or the macro. Every drained row is checked against the reference
model as in every run. The model already gives the quiet NaN 0x7FC00000 for
every NaN operand, as the interface document requires (section 4.3), and is
unchanged.

The operand cases that reach the adders through the forward register in the
fp32 run on the change order's RTL are counted in the table below. They were
counted by a monitor bound into the bank datapath in a scratch build,
because the testbench may not reach inside the design. A position is one
element of one bank, 16 in all.

.. table:: Forwarded operand cases of the fp32 run

   =====================  ==================  ==================
   Update and row sum     Before, positions   With the new step,
                          without the case    positions without
   =====================  ==================  ==================
   NaN and finite         0 (24 cases)        0 (104 cases)
   NaN and infinity       13 (5 cases)        0 (165 cases)
   NaN and NaN            14 (3 cases)        0 (163 cases)
   finite and NaN         0 (300 cases)       0 (700 cases)
   infinity and NaN       0 (19 cases)        0 (179 cases)
   =====================  ==================  ==================

The run grows from 7,984 to 8,368 updates, and its trace comparison covers
9,195 core clock edges. No failing line exists on top 30. The step was seen to fail on a mutant that
does change the outputs, the NaN flag of operand a tied to zero in every
adder. On a scratch copy of the testbench whose fp32 run holds only the new
step, the run fails on the first row of the step::

   ERROR 2080.348 ns cycle 1873: row 440 drained ff8000007fc000007fc000007f800000, expected 7fc000007fc000007fc000007fc00000

The checks of the changed testbench are listed in the table below, on the
RTL of commit 902ba41 with the regenerated testbench patch of the change
order.

.. table:: Checks of the changed testbench

   =====================================================================  =======================================
   Command                                                                Result
   =====================================================================  =======================================
   twelve runs on the RTL                                                 12 of 12 pass
   ``make traces``                                                        every run matches the reference
   ``make eco-src eco-traces eco-tiles eco-stalls``                       pass, write-stage stalls 138 and 0
   ``signoff run signoff/obf.toml --only lock,design,bench -j 4``         SIGNOFF PARTIAL, lock, design and bench
                                                                          passed, 3.3 s of simulation
   =====================================================================  =======================================

The mutant check was not run again on the changed testbench. Its draw and
its proofs depend on the RTL alone, but the verdicts of the caught mutants
with the new step are unchecked.

6 Release 1.0.1: the drain-rate survivors
=========================================

6.1 Bound
---------

Top 2 and bank 24 (section 2) survived every draw of both levels and both
revisions up to run release-3. Both change only the drain rate, and the only
bound on it was the interface's floor of one row a cycle. The specification
now derives the rate that the structure delivers with an always-ready slave
and no update traffic (Nathdwara-OBF specification, section 4.5): the
staging pair turns 128 beats in 129 cycles, so the window of the drain_rate
run, from the first beat of row 512 to that of row 3,584, takes at most
1,548 cycles. The run now prints the window's cycles beside the bound and
fails if it takes longer (``e0a0dd2``). The bound comes from the derivation
alone, and the design meets it exactly: 1,548 cycles, 1.9845 rows a cycle,
as in every earlier run.

The derivation was checked against the RTL's own run by a probe that printed
the merge's and the AXI4 master's state in every cycle of the drain (a copy
of the testbench under ``/tmp``, not committed). Between cycles 1,233 and
2,800 of the run the merge waited in 12 cycles with both staging memories
closed, one in every 129, and never for a drain buffer. The drain buffers of
all four banks held a row in every cycle of the window.

6.2 Failing runs
----------------

Each mutant was applied by hand to copies of the base RTL and of the change
order's RTL (with ``eco/rtl.patch`` applied after the mutation) under
``build/mut101/``. The twelve runs were built with Verilator as the trace
comparison builds them (``--binary --timing -DFUNCTIONAL``, the macro models
and the kit's SEQ cell models), with the base testbench for the base and the
patched one for the change order. The mutations are those of the sign-off
draws::

   rtl/obf_drain_merge.sv:120     assign close = fire & 1'b1;
   rtl/obf_bank_datapath.sv:173   a1_drain     <= 1'b0;

The results are given in the table below.

.. table:: Twelve runs on each mutant, with the new bound

   ======================  ==============  ===========  ======================
   RTL                     Window cycles   Rows/cycle   Runs passed
   ======================  ==============  ===========  ======================
   base                    1,548           1.9845       12 of 12
   base, top 2             2,304           1.3333       11 of 12 (drain_rate)
   base, bank 24           1,674           1.8351       11 of 12 (drain_rate)
   change order            1,548           1.9845       12 of 12
   change order, top 2     2,304           1.3333       11 of 12 (drain_rate)
   change order, bank 24   1,674           1.8351       11 of 12 (drain_rate)
   ======================  ==============  ===========  ======================

The drain_rate run printed these lines on the two mutants, the same in both
revisions::

   ERROR 4796.743 ns cycle 4317: drain window took 2304 cycles for 3072 rows, above the 1548 that the staging pair allows (1.3333 rows a cycle against 1.9845)
   BENCH FAIL drain_rate seed 2: 1 errors

   ERROR 3940.162 ns cycle 3546: drain window took 1674 cycles for 3072 rows, above the 1548 that the staging pair allows (1.8351 rows a cycle against 1.9845)
   BENCH FAIL drain_rate seed 2: 1 errors

The other eleven runs pass on both mutants, as before. On top 2 each staging
memory holds one beat, so a memory is written, read, moved to the write
data register and released before the merge can write it again, and the
pair moves two beats in three cycles. On bank 24 a drained row writes the
row memory at W, so the combining decision's macro compare stalls a drain
operation in D while a drain of the same macro is in A3. The same probe on
the base mutant showed the merge waiting in some cycles with a staging
memory open and a drain buffer empty, which it never did on the RTL.

6.3 Whole sign-off run release-4
--------------------------------

The whole sign-off run release-4 (``make signoff`` from a clean checkout of
``5811f7f``, Run record: release-4, release sign-off) drew both mutants at
their level in both revisions, and the drain_rate run caught each of them.
Its results are listed below.

.. table:: Mutant results of run release-4

   ==================  ==========  ==========  ==============  ===================
   Configuration       All         Control     Proved          Drain-rate mutants
                                               equivalent
   ==================  ==========  ==========  ==============  ===================
   ``obf_bank``        30 of 30    20 of 20    1 (control)     24 caught
   ``obf``             30 of 30    20 of 20    2 (3 and 30)    2 caught
   ``obf_bank-eco``    30 of 30    20 of 20    1 (control)     24 caught
   ``obf-eco``         29 of 30    20 of 20    1 (4)           3 caught
   ==================  ==========  ==========  ==============  ===================

The change order's top numbers its draw differently: its mutant 3 is the
base's top 2. Its one survivor is top 30, the adder's infinity flag of
section 5.1, whose proof again did not end in its time; the base's draw
proved the same mutant equivalent. No timing-only survivor is left.
