=======================================
Run record: base-1, whole sign-off
=======================================

1 Run
=====

The run base-1 is ``make signoff`` of the base revision from a clean checkout
of ``e8176cf``, with an empty build folder, run as::

   make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record CPUS=0-7

At that commit ``make signoff`` built both levels to GDS, signed off the bank
and then the top with the bank's routed views, and ran the own checks. It
renewed the sign-off record, since the figures had moved by more than 2%
since the last record (the bank's setup slack from +47.1 to +96.8 ps). The
run took 64 minutes, most of it in the top's sign-off. The lock check had no
locked limits to compare in the clean checkout, which the project's own
``signoff lock`` covers in CI.

2 Verdicts and figures
======================

Both levels passed. Their main figures are listed below, and the
excerpt of both reports, with the slack of every mode and corner and the
DRC and LVS items, is committed beside this record.

.. table:: Sign-off figures of run base-1

   ================================  ==============  ==============
   Figure                            obf_bank        obf
   ================================  ==============  ==============
   Verdict                           SIGNOFF PASS    SIGNOFF PASS
   Checks passed, not applicable     27, 7           28, 6
   Setup slack, worst (SS)           +96.8 ps        +65.4 ps
   Hold slack, worst (FF)            +11.0 ps        +9.7 ps
   Static drop, worst rail           0.24%           1.59%
   Clock slew at registers           26.2 ps         24.9 ps
   Die area                          12,828 um2      143,477 um2
   Cells, synthesized                17,097          28,794
   Cells, routed                     18,943          36,935
   DRC violations, router markers    0, 0            0, 0
   Mutants caught, all and control   29/30, 20/20    29/30, 20/20
   ================================  ==============  ==============

The own checks of the same run all passed, with the figures below.

.. table:: Own checks of run base-1

   ====================================  ===============================================
   Check                                 Result
   ====================================  ===============================================
   Flat timing                           func setup +72.8 ps at SS, hold +9.4 ps at FF;
                                         shift setup +414.9 ps, hold +9.4 ps
   Scan shift                            10 chains of the bank, 57 of the top shift
   Four-state reset check                3,570 samples, none unknown
   Latency, lane port to SRAM write      11 edges (limit 12)
   Bank size elaboration check           768 rows refused
   Routed cells and SLVT share           tile 112,707 cells, 1.8% SLVT (limit 32%)
   Floorplan and scan structure          every item of the floorplan check passed
   Summed static drop                    1.83% (limit 3%)
   ====================================  ===============================================

3 Notes
=======

The top's hold rose from +3.9 ps in the previous whole run to +9.7 ps,
through the repair after detailed routing (finding C3 of the design
review). The same repair, with the scan enable left free, removed 32 slew
violations on the scan enable at the SS corner that a check of the slack
and electrical groups had shown on the layout before it. The timing through
the SRAMs rests on their typical views, so those paths are estimates.
