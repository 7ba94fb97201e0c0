=========================================
Run record: release-7, release sign-off
=========================================

1 Run
=====

The run release-7 is ``make signoff`` of every revision from a clean checkout
of ``e6337a1``, with an empty build folder and an empty home folder, run as::

   make -k -j 4 release-signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record
   make -k -j 3 handoff

``release-signoff`` is ``make signoff`` with the peak memory of each
sign-off run sampled every 5 s. It built the base's levels to GDS and signed
them off with their own checks, the change order on the base's routed bank,
the speed grade in ``build/1ghz`` with its boundary and drop-in checks, and
the grade's change order on the grade's routed bank with its own checks and
boundary check. The first command ended with exit status 0 after 104
minutes (01:54 to 03:38), the second with exit status 0 at 03:40. The
record was written (``--record``) and not compared, since the grade's and
its change order's figures are new.

An earlier run, release-6 at ``99e599b``, was stopped 37 minutes in: its
grade make ran the change order's boundary check as soon as the changed
bank's views existed, before the grade's top was routed, and the check
stopped on the missing top database. Every sign-off run that had ended by
then passed. The check now waits for the top's final stage (``e6337a1``).

2 Memory
========

In each make, the change order's top-level run waits for its base's, and
the speed grade's runs go in a make of their own, so at most two top-level
runs went at once. The peaks below come from the run's own memory log
(``build/release_memory.txt``).

.. table:: Peak memory of each sign-off run in release-7

   ======================  ===========  =======
   Configuration           Peak         At
   ======================  ===========  =======
   ``obf_bank``            7.1 GB       01:55
   ``obf_bank-eco``        7.9 GB       01:58
   ``obf_bank_1ghz``       7.6 GB       01:57
   ``obf_bank_1ghz-eco``   7.8 GB       02:08
   ``obf``                 17.9 GB      02:10
   ``obf_1ghz``            19.2 GB      02:18
   ``obf-eco``             19.1 GB      02:49
   ``obf_1ghz-eco``        20.8 GB      02:58
   Machine, all processes  34.5 GB
   ======================  ===========  =======

3 Layouts
=========

The base's and the 0.9 GHz change order's layouts and netlists are byte for
byte those of release-4 and release-5. The speed grade's bank is the frozen
bank of run freeze-1, and its top the frozen top of run freeze-5 (run record
"Speed grade, bank inputs' least delay and the W channel"). The table gives
the first 12 hex digits of SHA-256 of each.

.. table:: Layouts of run release-7

   ===================================  ==============  ==============
   File                                 release-5       release-7
   ===================================  ==============  ==============
   ``obf_bank/6_final.def``             17388dab1a66    17388dab1a66
   ``obf_bank/6_final.v``               7ab14f91b6eb    7ab14f91b6eb
   ``obf/6_final.def``                  eafaca9be65d    eafaca9be65d
   ``obf/6_final.v``                    87d029383126    87d029383126
   ``eco/obf_bank/6_final.def``         43267cb548a6    43267cb548a6
   ``eco/obf_bank/6_final.v``           266802e2fd16    266802e2fd16
   ``1ghz/obf_bank/6_final.def``        015f6485e5f3    96f25c3769d3
   ``1ghz/obf_bank/6_final.v``          4d9e59761e76    b7a36255480a
   ``1ghz/obf/6_final.def``             d585ac60ac16    fbad9661c8cb
   ``1ghz/obf/6_final.v``               a98b0470fea7    222f2c99917a
   ``1ghz/eco/obf_bank/6_final.def``                    64e899689b2f
   ``1ghz/eco/obf_bank/6_final.v``                      6d25f4a8002e
   ===================================  ==============  ==============

4 Verdicts and figures
======================

All eight configurations passed. In the clean checkout the lock check had
no locked limits to compare, which ``signoff lock`` in the working tree
covers, and the record check wrote its figures instead of comparing them,
so each run lists those two as not applicable.

.. table:: Sign-off figures of run release-7, 0.9 GHz

   ================================  ===============  ===============  ===============  ===============
   Figure                            obf_bank         obf              obf_bank-eco     obf-eco
   ================================  ===============  ===============  ===============  ===============
   Verdict                           PASS             PASS             PASS             PASS
   Checks passed, not applicable     27, 7            28, 6            28, 6            28, 6
   Setup slack, worst (SS)           +96.8 ps         +65.4 ps         +54.4 ps         +65.4 ps
   Hold slack, worst (FF)            +11.0 ps         +9.7 ps          +15.4 ps         +9.7 ps
   Power at TT                       30.6 mW          153.3 mW         30.7 mW          153.5 mW
   Static drop, worst rail           0.24%            1.59%            0.24%            1.59%
   Clock slew at registers           26.2 ps          24.9 ps          26.2 ps          24.9 ps
   Cells, synthesized                17,097           28,794           17,198           28,794
   Cells, routed                     18,943           36,935           19,172           36,935
   Mutants, all                      30/30            30/30            30/30            29/30
   Mutants, control                  20/20            20/20            20/20            20/20
   ================================  ===============  ===============  ===============  ===============

.. table:: Sign-off figures of run release-7, 1.0 GHz

   ================================  ===============  ===============  =================  =================
   Figure                            obf_bank_1ghz    obf_1ghz         obf_bank_1ghz-eco  obf_1ghz-eco
   ================================  ===============  ===============  =================  =================
   Verdict                           PASS             PASS             PASS               PASS
   Checks passed, not applicable     27, 7            28, 6            28, 6              28, 6
   Setup slack, worst (SS)           +36.3 ps         +17.7 ps         +24.2 ps           +17.7 ps
   Hold slack, worst (FF)            +12.6 ps         +11.2 ps         +12.6 ps           +11.2 ps
   Power at TT                       34.0 mW          169.9 mW         34.1 mW            170.5 mW
   Static drop, worst rail           0.29%            1.77%            0.31%              1.77%
   Clock slew at registers           25.5 ps          25.4 ps          25.6 ps            25.4 ps
   Cells, synthesized                17,107           29,013           17,316             29,013
   Cells, routed                     19,197           36,511           19,346             36,511
   Mutants, all                      30/30            30/30            30/30              29/30
   Mutants, control                  20/20            20/20            20/20              20/20
   ================================  ===============  ===============  =================  =================

The worst setup paths: ``in_valid`` into ``u_ingress.fifo_count[0]`` in the
grade's bank, ``in_row[9]`` into ``u_ingress.d_row[9]`` in its changed bank,
and ``m_axi_wready`` into a staging SRAM's ``ce_in`` in the grade's top.
Both change orders' tops left mutant 30, the adder's infinity flag, as in
release-4 and release-5, and proved one other equivalent.

5 Own checks
============

Every own check of the four revisions passed. They are listed below.

.. table:: Own checks of run release-7

   ==============================  ==================  ==================  ==================  ==================
   Check                           Base                Change order        Speed grade         Grade change order
   ==============================  ==================  ==================  ==================  ==================
   Flat timing, func setup, hold   +72.8, +9.4 ps      +40.5, +9.4 ps      +24.8, +11.4 ps     +24.3, +11.4 ps
   Flat timing, shift setup, hold  +414.9, +9.4 ps     +415.5, +9.4 ps     +513.3, +11.4 ps    +512.9, +11.4 ps
   Scan shift                      10 and 57 chains    10 and 57 chains    10 and 57 chains    10 and 57 chains
   Four-state reset check          3,570 samples       3,570 samples       3,570 samples       3,570 samples
   Latency                         11 edges            11 edges            11 edges            11 edges
   Summed static drop              1.83%               1.84%               2.06%               2.08%
   Routed tile, SLVT share         112,707, 1.8%       113,623, 1.8%       113,299, 8.1%       113,895, 8.0%
   Cells moved and removed                             148 (1 and 147)                         183 (2 and 181)
   Equivalence with the RTL        (CI)                EQUIVALENT          (sign-off)          EQUIVALENT
   Floorplan, placed and routed    pass                                    pass
   Bank budgets from the top                                               +58.6 and +4.4 ps   +58.1 and +4.7 ps
   Drop-in against the base top                                            PASS, 5 of 5
   ==============================  ==================  ==================  ==================  ==================

The boundary figures are the least margins on the latest side (an output's
need, ``u_bank0``'s ``scan_out[9]``) and on the earliest side (an output's
hold need, ``u_bank2``'s ``drain_data[83]``). Flat timing of the grade's
change order ran with the changed bank under the grade's top.

6 Hand-off
==========

``make handoff`` built the views of all four implementations under
``build/handoff/base``, ``eco``, ``1ghz`` and ``1ghz-eco``, each level with
its manifest of 11 files. The grade change order's bank LEF equals the
grade bank's. ``make top-lef-check`` was not run again; the grade's top
LEF equals the base's by the drop-in check.
