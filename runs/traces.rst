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

5 Change order
==============

5.1 Comparison
--------------

The change order extends the combining match to the write stage
(Nathdwara-OBF specification, section 11). Its RTL is the base RTL with the
change-order patch applied to a copy, and ``make eco-src`` builds that copy
together with the testbench and macro models and a design description that
names the copied files. The patch applies with fuzz 0 to the RTL and, in the
same way, to a copy of the RTL that holds the frozen combining file in place
of its own, which ``make eco-reference`` builds. A patch that does not apply
fails both targets, and every stage is rebuilt when the content of a patch
or a base file changes.

``make eco-traces`` runs the comparison of section 1 on these copies. The
current build is the changed RTL, and the reference build is the changed RTL
with the patched frozen combining file in place of its combining file. Every
run of the design description is run in both, with the same checks as the
base, into ``build/eco/traces/``. The base comparison is not changed by this
and still runs with ``make traces``.

5.2 Results
-----------

``make traces`` and ``make eco-traces`` were run at the commit that adds this
record. Both passed, in 72 s and 74 s. The change-order copy held the
testbench patch of the change order. An earlier run of ``make eco-traces``
on a copy without that patch gave the same run lengths and figures. The
table below lists the length of each run in both revisions and the first
port difference between the base trace and the change-order trace, found
with the comparison script of section 1 on the two current traces.

.. table:: Base and change order at the commit that adds this record

   ==============================================  ==========  ==========  =====================================  ======  ============
   Run                                             clk edges,  clk edges,  First difference, change order         Base    Change order
                                                   base        change                                             result  result
                                                               order
   ==============================================  ==========  ==========  =====================================  ======  ============
   ``test=workload,seed=1``                        25,934      25,934      ``lane_ready`` at clk cycle 1120       pass    pass
   ``test=drain_rate,seed=2``                      38,131      38,079      ``lane_ready`` at clk cycle 3503       pass    pass
   ``test=same_row,seed=3``                        26,587      26,488      ``lane_ready`` at clk cycle 19815      pass    pass
   ``test=drain_traffic,seed=4``                   30,955      31,099      ``lane_ready`` at clk cycle 1942       pass    pass
   ``test=drain_traffic,seed=5``                   31,790      31,790      ``m_axi_wvalid`` at clk cycle 4545     pass    pass
   ``test=shrink_edges,seed=6``                    37,535      37,535      none                                   pass    pass
   ``test=apb,seed=7``                             21,344      21,344      ``lane_ready`` at clk cycle 7089       pass    pass
   ``test=fp32,seed=8``                            7,800       7,809       ``lane_ready`` at clk cycle 903        pass    pass
   ``test=reset_core,seed=9,...``                  14,356      13,699      ``lane_ready`` at clk cycle 6336       pass    pass
   ``test=reset_apb,seed=10,...``                  96,048      96,048      none                                   pass    pass
   ``test=reset_transfer,seed=11,...``             14,155      14,155      none                                   pass    pass
   ``test=mixed,seed=12``                          28,460      28,325      ``lane_ready`` at clk cycle 5351       pass    pass
   ==============================================  ==========  ==========  =====================================  ======  ============

Every run printed BENCH PASS in both revisions. In eight runs the change
order first differs from the base at ``lane_ready``, and in
``test=drain_traffic,seed=5`` at ``m_axi_wvalid``. Three runs are equal at
every port. The testbench draws new updates while the lane queues have room,
so the stimulus after the first difference is not the same in the two
revisions, and the run lengths are not a measure of the change alone.

The testbench figures of the two revisions are listed below.

.. table:: Testbench figures at the commit that adds this record

   ========================  ======  ============  =======
   Figure                    Base    Change order  Limit
   ========================  ======  ============  =======
   ``updates_per_cycle``     2.8254  2.8130        >= 2.0
   ``drain_rows_per_cycle``  1.9845  1.9845        >= 1.0
   ========================  ======  ============  =======

The sustained rate of seed 1 is 0.4% lower in the change order, whose row
stream differs from the base after cycle 1120. With uniformly random rows
over 4,096 rows a same-row hit in A3 is rare. The workload run with seeds 1
to 8 on the current builds of both comparisons (``obj/sim +test=workload
+seed=N +period_ns=1.111 +trace=PATH``) gave a mean of 2.8277 in the base and
2.8276 in the change order, over 2.8178 to 2.8352 and 2.8130 to 2.8422, and
passed the testbench in all sixteen runs.

5.2.1 Repeat with the longer fp32 run
--------------------------------------

The testbench's fp32 run later gained a step of NaN and infinite updates
through the forwarding paths (``0305933``). CI at ``98a2c54`` ran both
comparisons again, ``make traces`` and ``make eco-traces``, and every run of
each matched its reference.

5.3 Failing demonstrations
--------------------------

``make eco-traces-fault`` builds a wrong reference. It applies the
change-order patch and then the fault case ``eco_combine_a3_stall`` of the
test inputs. Its macro compare no longer leaves out a same-row match in A3,
so an operation whose youngest older operation of the row is an update in
A3 stalls as in the base. The target passes only when the comparison
fails with a port difference. At the commit that adds this record seven runs
failed, and ``test=shrink_edges``, ``test=reset_core``, ``test=reset_apb``,
``test=reset_transfer`` and ``test=mixed`` matched. The wrong reference
passed the testbench in every run, so only the traces caught it. Some of the
lines printed were:

.. code-block:: text

   test=workload,seed=1: first difference: lane_ready at the clk edge at 1243765 ps (clk cycle 1120)
     reference 4'h0
     current   4'hf
   FAIL test=workload,seed=1
   test=drain_traffic,seed=5: first difference: m_axi_wvalid at the clk edge at 5048940 ps (clk cycle 4545)
     reference 1'h0
     current   1'h1
   FAIL test=drain_traffic,seed=5
   traces: the current RTL differs from the reference
   eco-traces-fault: the comparison failed on the wrong reference as it must

``make eco-src-fault`` builds the copy from the fault case
``eco_rtl_stale``, the change-order patch with one context line that the
base does not hold. GNU patch applies it with a fuzz of 1, and the copy,
which applies with fuzz 0, refused it and left no copy marked as built.

.. code-block:: text

   eco: apply tests/cases/eco_rtl_stale.patch
     Hunk #1 FAILED at 60.
     1 out of 1 hunk FAILED
   eco: tests/cases/eco_rtl_stale.patch does not apply to build/eco/fault/src/rtl.new
   eco-src-fault: the stale patch failed the copy as it must

6 Limits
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

The change-order comparison has the same limits. Its two builds share every
patched file but the combining file, so the forward mux that the patch adds
to the datapath is the same in both and cannot fail it. The sums through
that mux are checked by the testbench in every run. The combining file of
the RTL and the frozen file differ only in one comment line, so the
comparison fails only where the patch acts differently on the two or where
the base comparison fails too. The change order has no
trace reference of its own from an earlier RTL, since its stall cycles
differ from the base by design.
