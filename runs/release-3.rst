=========================================
Run record: release-3, release sign-off
=========================================

1 Run
=====

The run release-3 is ``make signoff`` of both revisions from a clean checkout
of ``518aacf``, with an empty build folder, run as::

   make -k -j 3 signoff SIGNOFF_JOBS=6

It built both base levels to GDS, signed off the bank and then the top with
the bank's routed views, and ran the base's own checks. Beside them it built
the change order on the base's routed bank, signed off its bank and its top,
and ran the change order's own checks. It took 70 minutes, and the two top
sign-offs ran side by side. The sign-off record was compared, not renewed,
and no figure had moved beyond it. The lock check had no locked limits to
compare in the clean checkout, which the project's own ``signoff lock``
covers in CI.

Two earlier attempts were stopped before their end. Run release-1 was
stopped when the testbench gained its step of NaN and infinite updates
(``0305933``), and run release-2 when flat timing with the changed bank was
found to end in a segmentation fault of the timer, which an unconnected
adder output of the change order's patch caused (``518aacf``; Run
eco-layout: change order on the routed bank, section 5).

2 Verdicts and figures
======================

All four configurations passed. Their main figures are listed below, and the
excerpt of all four reports, with the slack of every mode and corner, the
drop, the DRC and LVS items and the goals, is committed beside this record.

.. table:: Sign-off figures of run release-3

   ================================  ============  ============  ============  ============
   Figure                            obf_bank      obf           obf_bank-eco  obf-eco
   ================================  ============  ============  ============  ============
   Verdict                           PASS          PASS          PASS          PASS
   Checks passed, not applicable     28, 6         29, 5         29, 5         30, 4
   Setup slack, worst (SS)           +96.8 ps      +65.4 ps      +54.4 ps      +65.4 ps
   Hold slack, worst (FF)            +11.0 ps      +9.7 ps       +15.4 ps      +9.7 ps
   Static drop, worst rail           0.24%         1.59%         0.24%         1.59%
   Clock slew at registers           26.2 ps       24.9 ps       26.2 ps       24.9 ps
   Die area                          12,828 um2    143,477 um2   12,828 um2    143,477 um2
   Cells, synthesized                17,097        28,794        17,198        28,794
   Cells, routed                     18,943        36,935        19,172        36,935
   DRC violations, router markers    0, 0          0, 0          0, 0          0, 0
   Mutants, all                      29/30         29/30         29/30         28/30
   Mutants, control                  20/20         20/20         20/20         20/20
   Frozen items changed              none frozen   none frozen   0 of 5        0 of 8
   Cells moved, removed              none          none          1, 147        0, 0
   ================================  ============  ============  ============  ============

The own checks of both revisions all passed, with the figures below.

.. table:: Own checks of run release-3

   ====================================  ==========================================  ==========================================
   Check                                 Base                                        Change order
   ====================================  ==========================================  ==========================================
   Flat timing                           func setup +72.8 ps, hold +9.4 ps;          func setup +40.5 ps, hold +9.4 ps;
                                         shift setup +414.9 ps, hold +9.4 ps         shift setup +415.5 ps, hold +9.4 ps
   Scan shift                            10 chains of the bank, 57 of the top        the same, with the changed bank
   Four-state reset check                3,570 samples, none unknown                 3,570 samples, none unknown
   Latency, lane port to SRAM write      11 edges (limit 12)                         11 edges
   Bank size elaboration check           768 rows refused                            not repeated (same package)
   Routed cells and SLVT share           tile 112,707 cells, 1.8% SLVT               not repeated
   Floorplan and scan structure          every item passed                           not repeated (same floorplan)
   Moved and removed base cells          none                                        148 of at most 300
   Equivalence of the routed bank        proved in CI on the placed bank             proved against the changed RTL
   Summed static drop                    1.83% (limit 3%)                            1.84% (limit 3%)
   ====================================  ==========================================  ==========================================

3 Notes
=======

The change order's top survivor 30 changes the adder's infinity flag of its
first operand only where the operand is a NaN, which the NaN flag already
settles. The proof of sign-off did not end in its time on it, and a proof by
induction shows it equivalent (Run mutants: testbench against RTL, section
5). The
change order's setup slack in the bank is the forward register's new input
from W (+54.4 ps against +96.8 ps in the base). The timing through the SRAMs
rests on their typical views, so those paths are estimates.
