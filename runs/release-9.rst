=========================================
Run record: release-9, release sign-off
=========================================

1 Run
=====

The run release-9 is ``make signoff`` of every implementation from a clean
checkout of ``a688a71``, with an empty build folder and an empty home
folder, run as::

   make -k -j 4 release-signoff SIGNOFF_JOBS=6
   make -k -j 3 handoff

It built the base, the change order, the speed grade, its change order and
revision B to GDS, signed off all ten configurations with the sign-off
record compared for each, and ran every own check of every implementation.
The first command ended with exit status 0 after 148 minutes
(08:42 to 11:10), the second with exit status 0 at 11:12.

An earlier run, release-8 at ``3f5adba``, was stopped 73 minutes in, after
seven sign-off runs had passed, because its drop-in check found revision B's
bank pins moved against the base bank's (run record "Revision B, spares,
decap and budgets", section 5). The bank now takes the base bank's pins.

2 Memory
========

Every sign-off run held a shared slot, two for top-level runs and three for
bank runs, so at most two top-level runs went at once. The peaks below come
from the run's own memory log (``build/release_memory.txt``).

.. table:: Peak memory of each sign-off run in release-9

   ======================  ===========  =======
   Configuration           Peak         At
   ======================  ===========  =======
   ``obf_bank``            7.7 GB       08:44
   ``obf_bank-eco``        7.2 GB       08:56
   ``obf_bank_1ghz``       6.8 GB       08:45
   ``obf_bank_1ghz-eco``   7.2 GB       08:57
   ``obf_bank-revb``       7.2 GB       08:47
   ``obf``                 19.6 GB      09:13
   ``obf-eco``             21.3 GB      09:52
   ``obf_1ghz``            19.8 GB      09:42
   ``obf_1ghz-eco``        18.9 GB      10:34
   ``obf-revb``            17.5 GB      09:00
   Machine, all processes  35.1 GB
   ======================  ===========  =======

3 Layouts
=========

The layouts and netlists of the four released implementations are byte for
byte those of release-7. Revision B's are new, and equal those of the
working tree's run revb-4, whose sign-off wrote the record rows. The table
gives the first 12 hex digits of SHA-256 of each.

.. table:: Layouts of run release-9

   ===================================  ==============  ==============
   File                                 release-7       release-9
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
   ``revb/obf_bank/6_final.def``                        85b10a4b1461
   ``revb/obf_bank/6_final.v``                          a4e1b8a51b8f
   ``revb/obf/6_final.def``                             167cd597412e
   ``revb/obf/6_final.v``                               b28d981a844b
   ===================================  ==============  ==============

4 Verdicts and figures
======================

All ten configurations passed, and each compared its main figures with the
record. In the clean checkout the lock check had no locked limits to
compare, which ``signoff lock`` in the working tree covers, so each run
lists it as not applicable. The figures of the four released
implementations equal those of release-7 (``runs/release-9-signoff.txt``
holds excerpts of every report).

.. table:: Sign-off of run release-9

   ======================  =======  ======  ==========  =========  ===========  ========
   Configuration           Verdict  Passed  Setup (SS)  Hold (FF)  Power at TT  Drop
   ======================  =======  ======  ==========  =========  ===========  ========
   ``obf_bank``            PASS     28      +96.8 ps    +11.0 ps   30.6 mW      0.24%
   ``obf``                 PASS     29      +65.4 ps    +9.7 ps    153.3 mW     1.59%
   ``obf_bank-eco``        PASS     29      +54.4 ps    +15.4 ps   30.7 mW      0.24%
   ``obf-eco``             PASS     29      +65.4 ps    +9.7 ps    153.5 mW     1.59%
   ``obf_bank_1ghz``       PASS     28      +36.3 ps    +12.6 ps   34.0 mW      0.29%
   ``obf_1ghz``            PASS     29      +17.7 ps    +11.2 ps   169.9 mW     1.77%
   ``obf_bank_1ghz-eco``   PASS     29      +24.2 ps    +12.6 ps   34.1 mW      0.31%
   ``obf_1ghz-eco``        PASS     29      +17.7 ps    +11.2 ps   170.5 mW     1.77%
   ``obf_bank-revb``       PASS     28      +9.2 ps     +12.2 ps   30.6 mW      0.20%
   ``obf-revb``            PASS     29      +129.6 ps   +8.0 ps    153.5 mW     1.59%
   ======================  =======  ======  ==========  =========  ===========  ========

Revision B's mutants were caught 30 of 30 and 20 of 20 at each level. Its
bank's worst setup path is its own side of ``in_row`` into
``u_ingress.d_row``, and its top's ``u_shrink.last_q`` to
``marker_empty_q``; its worst hold is ``m_axi_wready`` into
``u_axi_master.wvalid_q`` at FF.

5 Own checks
============

Every own check of the five implementations passed. Those of the four
released implementations gave release-7's figures. Revision B's are listed
below.

.. table:: Own checks of revision B in run release-9

   ==============================  ========================================
   Check                           Result
   ==============================  ========================================
   Flat timing, func               +14.3 ps setup, +8.7 ps hold
   Flat timing, shift              +433.5 ps setup, +8.7 ps hold
   Scan shift                      10 and 57 chains, longest 373 and 440
   Four-state reset check          3,570 samples, none unknown
   Latency                         11 edges
   Summed static drop              1.786%
   Routed tile, SLVT share         115,502 cells (3,042 spare and tie
                                   cells), 1.1%
   Bank budgets from the top       +51.9 ps latest (u_bank3 scan_out[2]),
                                   +9.0 ps earliest (u_bank1 in_data[48]
                                   at 24.0 ps)
   Spare check                     PASS at both levels: 23 and 142 groups,
                                   worst reach 18.39 and 18.71 um
   Placed bank against the RTL     EQUIVALENT, with the spares in it
   Drop-in, top and bank           PASS, 5 of 5 groups each
   Decap                           bank 10,588 cells, 21.4 pF; top 142,482
                                   cells, 500 pF
   Floorplan, placed and routed    pass
   ==============================  ========================================

6 Hand-off
==========

``make handoff`` built the views of all five implementations under
``build/handoff/base``, ``eco``, ``1ghz``, ``1ghz-eco`` and ``revb``. Each
level of the four released implementations has its manifest of 11 files, and
each level of revision B 13, with its LVS netlist and its list of spare
cells. Revision B's top LEF is byte for byte the base top's, and its bank
LEF equals the base bank's in size and every pin, by the drop-in checks of
the sign-off make.
