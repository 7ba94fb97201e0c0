=========================================
Run record: release-4, release sign-off
=========================================

1 Run
=====

The run release-4 is ``make signoff`` of both revisions from a clean checkout
of ``5811f7f``, with an empty build folder and an empty home folder, run as::

   make -k -j 3 signoff SIGNOFF_JOBS=6

It built both base levels to GDS, signed off the bank and then the top with
the bank's routed views, and ran the base's own checks. Beside them it built
the change order on the base's routed bank, signed off its bank and its top,
and ran the change order's own checks. It took 67 minutes and ended with exit
status 0. The sign-off record was compared, not renewed, and no figure had
moved beyond it. The lock check had no locked limits to compare in the clean
checkout, which the project's own ``signoff lock`` covers.

Since run release-3 (``518aacf``) two things changed, and nothing that builds
a layout:

* The drain_rate run fails if the drain window takes more than the 1,548
  cycles that the specification derives from the structure (section 4.5).
  Only the testbench and the specification changed (``e0a0dd2``).
* ``obf-eco`` reads the base top's own netlist and routed DEF and has no
  ``[frozen]`` table. The copy of the DEF without its comment lines is no
  longer made (``5811f7f``).

2 Verdicts and figures
======================

All four configurations passed. Their main figures are listed below beside
those of run release-3. The excerpt of all four reports, with the slack of
every mode and corner, the drop, the DRC and LVS items and the goals, is
committed beside this record.

.. table:: Sign-off figures of run release-4, with run release-3

   ================================  ==================  ==================  ==================  ==================
   Figure                            obf_bank            obf                 obf_bank-eco        obf-eco
   ================================  ==================  ==================  ==================  ==================
   Verdict                           PASS (PASS)         PASS (PASS)         PASS (PASS)         PASS (PASS)
   Checks passed, not applicable     28, 6 (28, 6)       29, 5 (29, 5)       29, 5 (29, 5)       29, 5 (30, 4)
   Setup slack, worst (SS)           +96.8 (+96.8) ps    +65.4 (+65.4) ps    +54.4 (+54.4) ps    +65.4 (+65.4) ps
   Hold slack, worst (FF)            +11.0 (+11.0) ps    +9.7 (+9.7) ps      +15.4 (+15.4) ps    +9.7 (+9.7) ps
   Static drop, worst rail           0.24% (0.24%)       1.59% (1.59%)       0.24% (0.24%)       1.59% (1.59%)
   Clock slew at registers           26.2 (26.2) ps      24.9 (24.9) ps      26.2 (26.2) ps      24.9 (24.9) ps
   Die area                          12,828 um2          143,477 um2         12,828 um2          143,477 um2
   Cells, synthesized                17,097 (17,097)     28,794 (28,794)     17,198 (17,198)     28,794 (28,794)
   Cells, routed                     18,943 (18,943)     36,935 (36,935)     19,172 (19,172)     36,935 (36,935)
   DRC violations, router markers    0, 0 (0, 0)         0, 0 (0, 0)         0, 0 (0, 0)         0, 0 (0, 0)
   Mutants, all                      30/30 (29/30)       30/30 (29/30)       30/30 (29/30)       29/30 (28/30)
   Mutants, control                  20/20 (20/20)       20/20 (20/20)       20/20 (20/20)       20/20 (20/20)
   Frozen items changed              none frozen         none frozen         0 of 5 (0 of 5)     none frozen
                                                                                                 (0 of 8)
   ================================  ==================  ==================  ==================  ==================

The excerpts of the two runs differ only in the folder that the DRC markers
name and in the check counts of ``obf-eco``, whose frozen check is now not
applicable. The base's routed DEFs, synthesized netlists and final netlists of
both levels, and those of the changed bank, are byte for byte those of run
release-3 (SHA-256 of the DEFs: bank ``17388dab1a66``, top ``eafaca9be65d``,
changed bank ``43267cb548a6``).

The own checks of both revisions all passed, with the same figures as in
run release-3, listed below.

.. table:: Own checks of run release-4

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

3 Mutants
=========

The drain-rate mutants of release 1.0 were drawn again at every level of
both revisions and were caught by the drain_rate run: top 2 (``close`` at
every beat, number 3 in the change order's draw) and bank 24 (``a1_drain``
stuck at 0). The base top's draw holds two mutants proved equivalent,
among them top 30, the adder's infinity flag. In the change order's top the
proof of top 30 again did not end in its time, and it is the one survivor
of the run (Run mutants: testbench against RTL, section 5). No other mutant
survived.

4 Not run
=========

``make handoff`` was not run in this checkout. Nothing that builds a
hand-off view changed since run release-3, and the layouts are byte for byte
the same.
