==========================================
Run record: release-10, release sign-off
==========================================

1 Run
=====

The run release-10 is ``make signoff`` of every implementation from a clean
checkout of ``23ce6c3``, with an empty build folder and an empty home
folder, run as::

   make -k -j 4 release-signoff SIGNOFF_JOBS=6
   make -k -j 3 handoff

It built the base, the change order, the speed grade, its change order,
revision B and revision B1 to GDS, signed off all eleven configurations
with the sign-off record compared for each, and ran every own check of
every implementation. The first command ended with exit status 0 after
146 minutes (13:37 to 16:03), the second with exit status 0 at 16:06.
Revision B1's make followed revision B's sign-off and drop-in check, as its
rules order it, and its top's sign-off waited 46 minutes for a top-level
slot.

2 Memory
========

Every sign-off run held a shared slot, two for top-level runs and three for
bank runs. The peaks below come from the run's own memory log
(``build/release_memory.txt``), which also saw the lock, design and bench
runs of a CI run made beside it in another clone; those are left out.

.. table:: Peak memory of each sign-off run in release-10

   ======================  ===========  =======
   Configuration           Peak         At
   ======================  ===========  =======
   ``obf_bank``            7.1 GB       13:39
   ``obf_bank-eco``        7.4 GB       13:54
   ``obf_bank_1ghz``       7.4 GB       13:46
   ``obf_bank_1ghz-eco``   7.1 GB       13:55
   ``obf_bank-revb``       6.7 GB       13:41
   ``obf``                 19.4 GB      14:07
   ``obf-eco``             20.3 GB      14:51
   ``obf_1ghz``            19.4 GB      14:38
   ``obf_1ghz-eco``        18.5 GB      15:18
   ``obf-revb``            17.1 GB      14:00
   ``obf-revb1``           16.5 GB      15:20
   Machine, all processes  34.8 GB
   ======================  ===========  =======

3 Layouts
=========

The layouts and netlists of the five implementations of release 1.3 are
byte for byte those of release-9. Revision B1's are new and equal those of
the working tree's run revb1-1, whose sign-off wrote the record rows. The
table gives the first 12 hex digits of SHA-256 of each.

.. table:: Layouts of run release-10

   ===================================  ==============  ==============
   File                                 release-9       release-10
   ===================================  ==============  ==============
   ``obf_bank/6_final.def``             17388dab1a66    17388dab1a66
   ``obf_bank/6_final.v``               7ab14f91b6eb    7ab14f91b6eb
   ``obf/6_final.def``                  eafaca9be65d    eafaca9be65d
   ``obf/6_final.v``                    87d029383126    87d029383126
   ``eco/obf_bank/6_final.def``         43267cb548a6    43267cb548a6
   ``eco/obf_bank/6_final.v``           266802e2fd16    266802e2fd16
   ``1ghz/obf_bank/6_final.def``        96f25c3769d3    96f25c3769d3
   ``1ghz/obf_bank/6_final.v``          b7a36255480a    b7a36255480a
   ``1ghz/obf/6_final.def``             fbad9661c8cb    fbad9661c8cb
   ``1ghz/obf/6_final.v``               222f2c99917a    222f2c99917a
   ``1ghz/eco/obf_bank/6_final.def``    64e899689b2f    64e899689b2f
   ``1ghz/eco/obf_bank/6_final.v``      6d25f4a8002e    6d25f4a8002e
   ``revb/obf_bank/6_final.def``        85b10a4b1461    85b10a4b1461
   ``revb/obf_bank/6_final.v``          a4e1b8a51b8f    a4e1b8a51b8f
   ``revb/obf/6_final.def``             167cd597412e    167cd597412e
   ``revb/obf/6_final.v``               b28d981a844b    b28d981a844b
   ``revb1/obf/6_final.def``                            c979411aef77
   ``revb1/obf/6_final.v``                              d2fba902896f
   ===================================  ==============  ==============

4 Verdicts and figures
======================

All eleven configurations passed, and each compared its main figures with
the record. In the clean checkout the lock check had no locked limits to
compare, which ``signoff lock`` in the working tree covers, so each run
lists it as not applicable. The figures of the ten earlier configurations
equal those of release-9, and revision B1's equal run revb1-1's
(``runs/release-10-signoff.txt`` holds excerpts of every report).

.. table:: Verdicts of release-10

   ========================  ==============  ===========  ===========
   Configuration             Checks passed   Setup        Hold
   ========================  ==============  ===========  ===========
   ``obf_bank``              28              +96.8 ps     +11.0 ps
   ``obf``                   29              +65.4 ps     +9.7 ps
   ``obf_bank-eco``          29              +54.4 ps     +15.4 ps
   ``obf-eco``               29              +65.4 ps     +9.7 ps
   ``obf_bank_1ghz``         28              +36.3 ps     +12.6 ps
   ``obf_1ghz``              29              +17.7 ps     +11.2 ps
   ``obf_bank_1ghz-eco``     29              +24.2 ps     +12.6 ps
   ``obf_1ghz-eco``          29              +17.7 ps     +11.2 ps
   ``obf_bank-revb``         28              +9.2 ps      +12.2 ps
   ``obf-revb``              29              +129.6 ps    +8.0 ps
   ``obf-revb1``             30              +129.6 ps    +8.0 ps
   ========================  ==============  ===========  ===========

Every own check passed: flat timing (four passed at each of six
implementations), scan shift (10 and 57 chains), the reset check (4,147
samples, one STATUS read more than before in every implementation),
latency (11 edges), the summed drop (1.79% for revisions B and B1), routed
cells and SLVT share, the floorplan checks, the boundary checks, the spare
checks, the drop-in checks (four, none failing), revision B1's rerouted-net
comparison (19 nets, all touched) and mask check (M2 to M7 and V1 to V6
changed). ``make handoff`` wrote the views of all six implementations, and
revision B1's top LEF is byte for byte revision B's.
