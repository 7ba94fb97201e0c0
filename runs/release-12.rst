==========================================
Run record: release-12, release sign-off
==========================================

1 Run
=====

The run release-12 is ``make signoff`` of every implementation from a clean
checkout of ``216d3a0``, with an empty build folder and an empty home
folder, run as::

   make -k -j 4 release-signoff SIGNOFF_JOBS=6
   make -k -j 3 handoff

It built the base, the change order, the speed grade, its change order,
revision B, revision B1 and revision C to GDS, signed off all thirteen
configurations with the sign-off record compared for each, and ran every own
check of every implementation. The first command ended with exit status 0
after 182 minutes (20:02 to 23:05), the second with exit status 0 at
23:07. Revision B1's
and revision C's makes followed revision B's sign-off and drop-in check, as
their rules order them.

An earlier release run, release-11 at ``d414e67``, stopped on revision C's
drop-in make, which did not pass revision C's RTL to its sub-make and so
synthesized the bank again from the base's RTL; revision C's clock tree
stage then refused the ungated SRAMs (run record "Revision C", section 5).
Eleven configurations had passed in it, revision C's two among them. The
make rule was fixed in ``216d3a0`` and release-11 was stopped for this run.

2 Memory
========

Every sign-off run held a shared slot, two for top-level runs and three for
bank runs. The peaks below come from the run's own memory log
(``build/release_memory.txt``), which also saw the lock, design and bench
runs of a CI run made beside it in another clone; those are left out.

.. table:: Peak memory of each sign-off run in release-12

   ======================  ===========  =======
   Configuration           Peak         At
   ======================  ===========  =======
   ``obf_bank``            7.4 GB       20:09
   ``obf_bank-eco``        7.2 GB       20:19
   ``obf_bank_1ghz``       6.8 GB       20:11
   ``obf_bank_1ghz-eco``   7.5 GB       20:20
   ``obf_bank-revb``       6.8 GB       20:15
   ``obf_bank_lp``         7.2 GB       21:00
   ``obf``                 18.2 GB      21:13
   ``obf-eco``             18.6 GB      22:04
   ``obf_1ghz``            18.0 GB      20:35
   ``obf_1ghz-eco``        18.9 GB      21:19
   ``obf-revb``            18.5 GB      20:24
   ``obf-revb1``           17.0 GB      22:16
   ``obf_lp``              16.1 GB      21:40
   Machine, all processes  34.8 GB
   ======================  ===========  =======

3 Layouts
=========

The layouts and netlists of the six implementations of release 1.4 are byte
for byte those of release-10. Revision C's are new, and its DEFs equal those
of the working tree's run lp-1, whose sign-off wrote the record rows. The
table gives the first 12 hex digits of SHA-256 of each.

.. table:: Layouts of run release-12

   ===================================  ==============  ==============
   File                                 release-10      release-12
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
   ``revb1/obf/6_final.def``            c979411aef77    c979411aef77
   ``revb1/obf/6_final.v``              d2fba902896f    d2fba902896f
   ``lp/obf_bank/6_final.def``                          7c017bf4b3b3
   ``lp/obf_bank/6_final.v``                            65543feb9c6f
   ``lp/obf/6_final.def``                               e78ca88c97ee
   ``lp/obf/6_final.v``                                 c8e162245f21
   ===================================  ==============  ==============

4 Verdicts and figures
======================

All thirteen configurations passed, and each compared its main figures with
the record. In the clean checkout the lock check had no locked limits to
compare, which ``signoff lock`` in the working tree covers, so each run
lists it as not applicable. The figures of the eleven earlier
configurations equal those of release-10, and revision C's equal run
lp-1's (``runs/release-12-signoff.txt`` holds excerpts of every report).
Power and drop are at TT.

.. table:: Verdicts of release-12

   ========================  ==============  ===========  ===========  ==========  =====
   Configuration             Checks passed   Setup        Hold         Power       Drop
   ========================  ==============  ===========  ===========  ==========  =====
   ``obf_bank``              28              +96.8 ps     +11.0 ps     30.6 mW     0.24%
   ``obf``                   29              +65.4 ps     +9.7 ps      153.3 mW    1.59%
   ``obf_bank-eco``          29              +54.4 ps     +15.4 ps     30.7 mW     0.24%
   ``obf-eco``               29              +65.4 ps     +9.7 ps      153.5 mW    1.59%
   ``obf_bank_1ghz``         28              +36.3 ps     +12.6 ps     34.0 mW     0.29%
   ``obf_1ghz``              29              +17.7 ps     +11.2 ps     169.9 mW    1.77%
   ``obf_bank_1ghz-eco``     29              +24.2 ps     +12.6 ps     34.1 mW     0.31%
   ``obf_1ghz-eco``          29              +17.7 ps     +11.2 ps     170.5 mW    1.77%
   ``obf_bank-revb``         28              +9.2 ps      +12.2 ps     30.6 mW     0.20%
   ``obf-revb``              29              +129.6 ps    +8.0 ps      153.5 mW    1.59%
   ``obf-revb1``             30              +129.6 ps    +8.0 ps      153.5 mW    1.59%
   ``obf_bank_lp``           28              +22.8 ps     +13.4 ps     23.9 mW     0.23%
   ``obf_lp``                29              +38.9 ps     +10.8 ps     122.4 mW    1.24%
   ========================  ==============  ===========  ===========  ==========  =====

Every own check passed: flat timing (four passed at each of seven
implementations), scan shift (10 and 57 chains), the reset check (4,147
samples), latency (11 edges), the summed drop (1.47% for revision C),
routed cells and SLVT share, the floorplan checks, the boundary checks, the
spare checks, the drop-in checks (six, none failing, revision C's two LEFs
with no difference from revision B's), revision B1's rerouted-net
comparison (19 nets, all touched) and mask check, revision C's trace
comparison (12 of 12 runs), its proof of the placed bank with its spares
(EQUIVALENT), its power table against revision B, and the mutant bench's
proof and faulty copies. ``make handoff`` wrote the views of all seven
implementations, 13 files and a manifest for each of revision C's levels,
and both of revision C's LEFs are byte for byte revision B's.
