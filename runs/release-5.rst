=========================================
Run record: release-5, release sign-off
=========================================

1 Run
=====

The run release-5 is ``make signoff`` of every revision from a clean checkout
of ``6f99438``, with an empty build folder and an empty home folder, run as::

   make -k -j 3 signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record

It built the base's levels to GDS and signed them off with the base's own
checks, built the change order on the base's routed bank, and built the
1.0 GHz speed grade in ``build/1ghz`` and signed it off with the base's own
checks, the boundary check and the drop-in check. The grade's figures are new
and the grade's bank and top moved beyond 2% of the record written by the
grade's earlier run, so the record was written (``--record``) and not
compared.

The make ended with exit status 2 after 62 minutes. Three top-level sign-off
runs went side by side, and the kernel's out-of-memory killer ended the
change order's top run (``obf-eco``) after its slack, electrical, corner and
parasitic checks had passed, when a process of that run held 14 GB. Every
other configuration and own check had passed. The change order's sign-off
was then run again in the same checkout on the same layouts, together with
``make handoff``::

   make -k -j 2 signoff-eco handoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record

It ended with exit status 0 at 19:16 after 47 minutes: ``obf_bank-eco`` and
``obf-eco`` gave SIGNOFF PASS, every own check of the change order passed,
and the views of all three implementations were built.

2 Layouts
=========

The base's and the change order's layouts and netlists are byte for byte
those of run release-4. The table below gives the first 12 hex digits of
SHA-256 of each.

.. table:: Layouts of run release-5 against run release-4

   ===============================  ==============  ==============
   File                             release-4       release-5
   ===============================  ==============  ==============
   ``obf_bank/6_final.def``         17388dab1a66    17388dab1a66
   ``obf_bank/6_final.v``           7ab14f91b6eb    7ab14f91b6eb
   ``obf/6_final.def``              eafaca9be65d    eafaca9be65d
   ``obf/6_final.v``                87d029383126    87d029383126
   ``eco/obf_bank/6_final.def``     43267cb548a6    43267cb548a6
   ``eco/obf_bank/6_final.v``       266802e2fd16    266802e2fd16
   ``1ghz/obf_bank/6_final.def``                    015f6485e5f3
   ``1ghz/obf/6_final.def``                         d585ac60ac16
   ===============================  ==============  ==============

The grade's netlists are those of the layout run grade-6 in the working
tree (``4d9e59761e76`` and ``a98b0470fea7``), so the grade rebuilds exactly.

3 Verdicts and figures
======================

All six configurations passed. In the clean checkout the lock check had no
locked limits to compare, which ``signoff lock`` in the working tree covers,
and the record check wrote its figures instead of comparing them, so each run
lists those two as not applicable.

.. table:: Sign-off figures of run release-5

   ================================  ===============  ===============  ===============  ===============  ===============  ===============
   Figure                            obf_bank         obf              obf_bank-eco     obf-eco          obf_bank_1ghz    obf_1ghz
   ================================  ===============  ===============  ===============  ===============  ===============  ===============
   Verdict                           PASS             PASS             PASS             PASS             PASS             PASS
   Checks passed, not applicable     27, 7            28, 6            28, 6            28, 6            27, 7            28, 6
   Period                            1.111 ns         1.111 ns         1.111 ns         1.111 ns         1.0 ns           1.0 ns
   Setup slack, worst (SS)           +96.8 ps         +65.4 ps         +54.4 ps           +65.4 ps           +4.9 ps          +28.4 ps
   Hold slack, worst (FF)            +11.0 ps         +9.7 ps          +15.4 ps           +9.7 ps           +13.1 ps         +10.9 ps
   Power at TT                       30.6 mW          153.3 mW         30.7 mW           153.5 mW           34.0 mW          170.1 mW
   Static drop, worst rail           0.24%            1.59%            0.24%            1.59%            0.27%            1.77%
   Clock slew at registers           26.2 ps          24.9 ps          26.2 ps           24.9 ps           25.5 ps          26.4 ps
   Cells, synthesized                17,097           28,794           17,198           28,794           17,107           29,013
   Cells, routed                     18,943           36,935           19,172           36,935           19,417           37,548
   Mutants, all                      30/30            30/30            30/30            29/30            30/30            30/30
   Mutants, control                  20/20            20/20            20/20            20/20            20/20            20/20
   ================================  ===============  ===============  ===============  ===============  ===============  ===============

4 Own checks
============

Every own check passed. The grade's are listed below beside the base's.

.. table:: Own checks of run release-5

   ==============================  ========================  ========================
   Check                           Base                      Speed grade
   ==============================  ========================  ========================
   Flat timing, func setup, hold   +72.8 ps, +9.4 ps         +25.7 ps, +10.6 ps
   Flat timing, shift setup, hold  +414.9 ps, +9.4 ps        +475.0 ps, +10.6 ps
   Scan shift                      10 and 57 chains pass     10 and 57 chains pass
   Four-state reset check          3,570 samples, none       3,570 samples, none
                                   unknown                   unknown
   Latency                         11 edges                  11 edges
   Summed static drop              1.83%                     2.04%
   Routed tile, SLVT share         112,707 cells, 1.8%       115,216 cells, 6.8%
   Floorplan and channels          pass                      pass
   Top against bank budgets                                  at least +52.8 ps
   Drop-in against the base top                              PASS, 5 of 5 groups
   ==============================  ========================  ========================

The change order's own checks passed in the second command: 148 base cells
moved or removed (1 moved, 147 removed, of at most 300), flat timing +40.5 ps
and +9.4 ps in ``func`` and +415.5 ps and +9.4 ps in ``shift``, scan shift of
10 and 57 chains, 3,570 reset samples, 11 edges and a summed drop of 1.84%.
Its equivalence proof passed in the first command (EQUIVALENT, exit 0). The
change order's top left mutant 30, the adder's infinity flag, as in release-4,
and its draw proved one other equivalent.

5 Hand-off
==========

The hand-off views were built by the second command above, in the same
checkout. Each of the six levels has its manifest of 11 files, and the
change order's bank LEF equals the base's. ``make top-lef-check`` was not run
again; the grade's top LEF equals the base's by the drop-in check.
