==========================================
Run record: release-14, release sign-off
==========================================

1 Run
=====

The run release-14 is ``make signoff`` of every implementation from a clean
checkout of ``3d7e9ba``, with an empty build folder and an empty home
folder, run as::

   make -k -j 4 release-signoff SIGNOFF_JOBS=6
   make -k -j 3 handoff

It built the base, the change order, the speed grade, its change order,
revision B, revision B1 and revision C to GDS with the mended AXI4 master
(run record "The AXI4 write master's first beat, every top again"), signed
off all thirteen configurations with the sign-off record compared for each,
and ran every own check of every implementation. The first command ended
with exit status 0 after 227 minutes (07:07 to 10:54), the second
with exit status 0 at 10:57.

An earlier release run, release-13 at ``5ce94c0``, was stopped 22 minutes
in, when CI from a clean clone of the same commit showed that sign-off's
coverage and mutants checks could not build the new extra bench (run record
above, section 8).

2 Memory
========

Every sign-off run held a shared slot, two for top-level runs and three for
bank runs. The machine's peak was 36.1 GB, with a CI run from another
clone beside the release. The top-level runs took 17.3 to 19.5 GB, the bank
runs 7.0 to 7.9 GB (``build/release_memory.txt``).

3 Layouts
=========

Every bank's DEF and netlist is byte for byte that of release-12. Every top
is new, and each equals the working tree's run awm-1. The table gives the
first 12 hex digits of SHA-256 of each top.

.. table:: Top layouts of run release-14

   ===================================  ==============  ==============
   File                                 release-12      release-14
   ===================================  ==============  ==============
   ``obf/6_final.def``                  eafaca9be65d    66926d3e37d7
   ``obf/6_final.v``                    87d029383126    814976e1d465
   ``1ghz/obf/6_final.def``             fbad9661c8cb    f5c7b2890415
   ``1ghz/obf/6_final.v``               222f2c99917a    0f08353d5e5e
   ``revb/obf/6_final.def``             167cd597412e    a48417f27552
   ``revb/obf/6_final.v``               b28d981a844b    03f9e669f876
   ``revb1/obf/6_final.def``            c979411aef77    87793ea96fd2
   ``revb1/obf/6_final.v``              d2fba902896f    ee8cf7babe88
   ``lp/obf/6_final.def``               e78ca88c97ee    d86cc9157617
   ``lp/obf/6_final.v``                 c8e162245f21    7fa037d62e09
   ===================================  ==============  ==============

4 Verdicts and figures
======================

All thirteen configurations passed, and each compared its main figures with
the record. In the clean checkout the lock check had no locked limits to
compare, which ``signoff lock`` in the working tree covers, so each run
lists it as not applicable. The banks' figures equal those of release-12
(``runs/release-14-signoff.txt`` holds excerpts of every report). Power and
drop are at TT.

.. table:: Verdicts of release-14

   ========================  ==============  ===========  ===========  ==========  =====
   Configuration             Checks passed   Setup        Hold         Power       Drop
   ========================  ==============  ===========  ===========  ==========  =====
   ``obf_bank``              28              +96.8 ps     +11.0 ps     30.6 mW     0.24%
   ``obf``                   29              +134.3 ps    +7.9 ps      153.1 mW    1.59%
   ``obf_bank-eco``          29              +54.4 ps     +15.4 ps     30.7 mW     0.24%
   ``obf-eco``               29              +134.3 ps    +7.9 ps      153.2 mW    1.59%
   ``obf_bank_1ghz``         28              +36.3 ps     +12.6 ps     34.0 mW     0.29%
   ``obf_1ghz``              29              +50.3 ps     +7.2 ps      170.1 mW    1.77%
   ``obf_bank_1ghz-eco``     29              +24.2 ps     +12.6 ps     34.1 mW     0.31%
   ``obf_1ghz-eco``          29              +50.3 ps     +7.2 ps      170.7 mW    1.77%
   ``obf_bank-revb``         28              +9.2 ps      +12.2 ps     30.6 mW     0.20%
   ``obf-revb``              29              +55.4 ps     +10.1 ps     153.6 mW    1.59%
   ``obf-revb1``             30              +55.3 ps     +10.2 ps     153.6 mW    1.59%
   ``obf_bank_lp``           28              +22.8 ps     +13.4 ps     23.9 mW     0.23%
   ``obf_lp``                29              +106.2 ps    +10.5 ps     122.4 mW    1.24%
   ========================  ==============  ===========  ===========  ==========  =====

.. table:: Own checks of release-14

   ====================  =======================  ====================  ==================  ===========
   Implementation        Flat func, setup/hold    Flat shift            Boundary, latest    Tile cells,
                                                                        and earliest        SLVT
   ====================  =======================  ====================  ==================  ===========
   Base                  +93.2, +10.4 ps          +491.6, +10.4 ps      not held (G1)       112,453,
                                                                                            1.6%
   Change order          +40.5, +10.4 ps          +491.3, +10.4 ps      not held (G1)       113,369,
                                                                                            1.6%
   Speed grade           +37.4, +8.8 ps           +426.5, +8.8 ps       +70.3, +4.9 ps      113,603,
                                                                                            9.2%
   Change order at       +35.7, +8.8 ps           +425.9, +8.8 ps       +69.8, +5.3 ps      114,199,
   1.0 GHz                                                                                  9.1%
   Revision B            +14.3, +10.8 ps          +432.0, +10.8 ps      +62.5, +5.3 ps      115,083,
                                                                                            1.2%
   Revision B1           +14.3, +10.9 ps          +432.1, +10.9 ps      +62.5, +5.3 ps      115,083,
                                                                                            1.2%
   Revision C            +14.6, +11.7 ps          +508.5, +11.7 ps      +33.9, +10.2 ps     114,875,
                                                                                            1.8%
   ====================  =======================  ====================  ==================  ===========

Every other own check passed too: scan shift on the routed netlists (10
and 57 chains at each level of each implementation), the reset check
(4,147 samples), latency (11 edges), the summed drops (1.83%, 1.84%, 2.06%,
2.08%, 1.79%, 1.79% and 1.47%), the floorplan checks, the spare
checks, the drop-in checks, revision B1's rerouted-net comparison (19
nets, all touched) and mask check (M2 to M7 and V1 to V6 changed), revision
C's trace comparison, its proof of the placed bank with its spares, its
power table and the budget stage's fault, the mutant bench's proof and
faulty copies, and the AXI4 slave bench with its faulty copy. The top
mutants of the base, the speed grade and revisions B, B1 and C were all
caught (30 of 30, 20 of 20); the change orders' top runs left the FP32
adder's known equivalent mutant (29 of 30).

``make handoff`` wrote the views of all seven implementations. Every top
LEF is byte for byte the base top's, each change order's bank LEF its base
bank's, and the bank LEFs of revisions B and C the base bank's, so the
tops laid out again keep their place in the tile. The mean clock
arrival at the base top's registers moved to 386.5 ps at SS (release-12:
359.3 ps), which the integration notes give.
