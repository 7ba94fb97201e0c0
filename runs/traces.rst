=================================================
Run traces: loop-closure port traces of every run
=================================================

1 Comparison
============

The combining and stall logic of the bank may be restructured only if every
port of ``obf`` behaves exactly as with the original RTL in every testbench
run. ``make traces`` checks this. It builds the testbench twice with
Verilator 5.046 (``--binary --timing``, as the sign-off bench builds it,
with the kit's sequential cell models for the clock gate), once from the
current RTL and once with each file of ``tests/traces/reference/`` in place
of the RTL file of the same name. The top of both builds is
``tests/traces/trace_top.sv``, which instantiates ``obf_tb`` unchanged and
writes all 38 signals connected to the design's ports at every rising edge
of ``clk`` and of ``pclk``, with the values that the edge samples. The APB
clock keeps sampling the core ports while the testbench stops ``clk``.

Every ``bench.plusargs`` entry of ``design.json`` is run in both builds, with
``+period_ns`` of the first clock added as the sign-off bench does.
``tests/traces/compare_traces.py`` then walks both traces edge by edge and
compares the edge, its time and each signal. It prints the first difference
with both values and exits non-zero on any difference and on a missing,
empty or cut-short trace or an unparsed line. A run also fails when either
build does not print ``BENCH PASS`` or exits non-zero. Outputs go to
``build/traces/``, and the runs take at most four jobs. ``TRACE_REF_DIR``
selects another reference folder.

2 Reference
===========

The first complete combining decision came with the bank RTL in ``8d20871``.
The design first passed every testbench run at ``315527d``, and
``rtl/obf_bank_combine.sv`` changed between the two only in comments
(``62fdda5``), so ``315527d`` is the reference. Its copy in
``tests/traces/reference/`` carries one added line that names the commit.

The table below gives the testbench result of each commit that touched the
RTL or the testbench, from ``8d20871`` to ``44060f1``. Each commit was
exported with ``git archive`` and built with its own testbench, and ran the
run list of ``design.json`` (the same twelve entries since ``0a50a4e``, and
that list before it). Later commits were not scanned.

.. table:: Testbench runs passed by commit

   ============  ============================================  ======
   Commit        Change                                        Passed
   ============  ============================================  ======
   ``8d20871``   bank RTL, first complete combining decision   4 / 12
   ``efb45cc``   adder stages, registered bank reset           4 / 12
   ``0a50a4e``   sign-off description, APB testbench process   4 / 12
   ``8f4cae8``   ingress slot write                            4 / 12
   ``62fdda5``   comments of the bank                          4 / 12
   ``53cb6c5``   inputs driven after the edge                  4 / 12
   ``315527d``   ``shrink_ready`` after the last beat          12 / 12
   ``44060f1``   register acknowledge, drain pointer           7 / 12
   ============  ============================================  ======

No bank file has changed between ``315527d`` and ``e5132ef``, and the
combining module's ports are the same, so the one frozen file builds
against the current bank and top.

3 Results
=========

``make traces`` was run in a clean export of ``e5132ef``. Both builds and the
24 runs took 61 s, and every run matched the reference, as listed below.

.. table:: Trace comparison at e5132ef against 315527d

   ==============================================  =========  ==========  ======
   Run                                             clk edges  pclk edges  Result
   ==============================================  =========  ==========  ======
   ``test=workload,seed=1``                        25,934     2,882       pass
   ``test=drain_rate,seed=2``                      6,447      716         pass
   ``test=same_row,seed=3``                        9,630      1,070       pass
   ``test=drain_traffic,seed=4``                   29,767     3,308       pass
   ``test=drain_traffic,seed=5``                   30,971     3,441       pass
   ``test=shrink_edges,seed=6``                    15,239     1,694       pass
   ``test=apb,seed=7``                             21,344     2,372       pass
   ``test=fp32,seed=8``                            7,800      867         pass
   ``test=reset_core,seed=9,...``                  14,356     1,598       pass
   ``test=reset_apb,seed=10,...``                  20,737     2,304       pass
   ``test=reset_transfer,seed=11,...``             14,155     1,573       pass
   ``test=mixed,seed=12``                          28,460     3,162       pass
   ==============================================  =========  ==========  ======

The same command at ``3eb7bed``, whose testbench adds the protocol models'
cases, also matched in all twelve runs, in 65 s.

The three reset runs also carry ``+verilator+rand+reset+2``. Their random
start state comes from the simulator's default seed and each variable's
name, so it is the same in both builds.

4 Failing demonstration
=======================

A copy of the reference under ``build/traces/faulty_reference/`` was patched
to drop the A3 term from the row stall (``stall_row = younger_match``), so
that an update no longer waits for a same-row operation in A3. The command
``make traces TRACE_REF_DIR=build/traces/faulty_reference`` in the export of
``e5132ef`` exited with status 2. Eleven runs failed and
``test=shrink_edges,seed=6`` matched, since it never meets that case. Some of
the lines printed were:

.. code-block:: text

   test=workload,seed=1: reference run failed: BENCH FAIL workload seed 1: 40 errors
   test=workload,seed=1: first difference: lane_ready at the clk edge at 1243765 ps (clk cycle 1120)
     reference 4'hf
     current   4'h0
   FAIL test=workload,seed=1
   test=reset_core,seed=9,verilator+rand+reset+2: first difference: lane_ready at the clk edge at 7064294 ps (clk cycle 6336)
     reference 4'hf
     current   4'h0
   FAIL test=reset_core,seed=9,verilator+rand+reset+2
   traces: the current RTL differs from the reference

In ``test=reset_core`` the faulty build still passed the testbench, and only
the trace comparison caught it. The comparison script was also given bad
traces by hand. A missing file, an empty file, a trace cut after 2,000 lines,
a line with an unknown edge name and a line with one value missing each made
it exit with status 2 and name the file and line.

5 Limits
========

Only the top ports are compared, and only at rising clock edges. A change
between edges, such as a glitch or an output that falls with a reset and
rises again before the next edge, is not seen. The testbench checks
separately that outputs move only at edges. The bank's own ports may change
as long as the top ports do not.

Every RTL file other than the frozen one is the same in both builds, so an
edit to it shows in both traces and cannot fail the comparison. If a
restructure changes the combining module's ports or moves stall terms into
``obf_bank.sv`` or ``obf_bank_ingress.sv``, those files must be copied from
``315527d`` into ``tests/traces/reference/`` as well.

The comparison is only as wide as the runs. ``scan_en`` stays at 0 in every
run, so scan shift is not traced, and the traces are two-state, so an
unknown value cannot differ.
