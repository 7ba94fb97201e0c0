==================================================
Run record: revision B, spares, decap and budgets
==================================================

1 Base top's arrivals at the bank pins (run revb-measure)
=========================================================

The routed base top and bank of run release-7 were measured by the boundary
check at 0.9 GHz, against the base bank's budgets (40% of the period ahead
of an input, 60% after an output, least delays 0), in the release-7
checkout with the layouts held as built::

   make -o build/obf/6_final.odb -o build/obf_bank/6_final.odb \
        -o build/obf/6_final.spef -o build/obf_bank/6_final.spef boundary-check

It failed, as finding G1 of the design review says it must: six bank sides
over the latest budget and one over the earliest. The worst pin of each bank
and side is listed below, against each bank's own mean clock arrival.

.. table:: Base top at the bank pins (release-7 layouts)

   ========  =================  =================  =================  =================
   Bank      Latest in (SS)     Latest out (SS)    Earliest in (FF)   Earliest out (FF)
   ========  =================  =================  =================  =================
   u_bank0   644.4 ps           650.8 ps           46.0 ps            4.7 ps
   u_bank1   648.8 ps           664.3 ps           34.6 ps            20.3 ps
   u_bank2   668.0 ps           678.3 ps           51.1 ps            -0.9 ps
   u_bank3   634.7 ps           702.2 ps           35.9 ps            6.7 ps
   ========  =================  =================  =================  =================

The latest pins are all scan ports, which take the functional share in
``func``. Revision B's bank takes 778 ps (70%) on both sides, 110 ps above
the latest input and 76 ps above the latest output, a least input delay
(first 25 ps, then 15 ps, section 4) and a hold of 15 ps on every output
(specification, section 15.7).

2 First layout (run revb-1)
===========================

Spare groups on a 16 um lattice, with further groups wherever a group
centre lay more than 16 um from a point of the rows (points 2 um apart),
decap ahead of plain filler, and the bank budgets with a least input delay
of 25 ps. Every stage of both levels ran in seconds a stage on eight
threads.

.. table:: Run revb-1

   ==============================  ===============  ===============
   Figure                          obf_bank         obf
   ==============================  ===============  ===============
   Groups (lattice, further)       29 (13, 16)      224 (100, 124)
   Spare and tie cells             377              2,912
   Routed setup, hold (flow)       +23.2, +12.7 ps  +90.5, +12.8 ps
   Router markers                  0                28 (notch)
   Decap cells, capacitance        10,508, 21.4 pF  142,101, 498 pF
   Sign-off                        all 28 run       stopped after
                                   checks passed    17 checks
                                   but the record
   Sign-off setup, hold            +28.0, +12.3 ps
   Power at TT                     30.65 mW
   ==============================  ===============  ===============

The top's 28 router markers lie between the notch of the L outline and
fixed pins beside it, as in the base top, which sign-off passes. The bank's
sign-off passed every check but the record, which had no row yet. The
bank's DRC with decap cells passed. The top's sign-off was stopped after
its power check, every check so far passed, to free the machine for the
next layout.

The fill pass placed more groups than the lattice in the top (124 against
100): it put each group at the first unreached point, the lower left corner
of its gap, so most of each group's reach fell on points already reached.
It now aims half a reach up and to the right of that point. The top's share
of spare cells was 7.9% of its cells.

3 Second layout (run revb-2)
============================

Further groups aimed half a reach beyond the first unreached point, with a
group-centre reach of 17 um. The bank got 22 groups (13 and 9) and the top
155 (100 and 55). ``make signoff-revb SIGNOFF_RECORD=--record`` rebuilt both
levels and signed them off with every own check.

.. table:: Run revb-2

   ==============================  ===============  ===============
   Figure                          obf_bank-revb    obf-revb
   ==============================  ===============  ===============
   Sign-off                        PASS, 28 passed  PASS, 29 passed
   Setup slack (SS)                +24.0 ps         +113.5 ps
   Hold slack (FF)                 +12.6 ps         +10.8 ps
   Power at TT                     30.65 mW         153.6 mW
   Static drop                     0.23%            1.59%
   Cells, placed                   19,127           38,361
   ==============================  ===============  ===============

The bank's worst setup path is its own side of ``in_valid`` into
``u_ingress.d_row``, which keeps 298 ps inside the bank. The top's worst is
``m_axi_wready`` to a staging SRAM's ``ce_in``, as in the base. The summed
drop was 1.825%, and scan shift passed through all 10 and 57 chains, with
the spare flops in them.

The review of the plan (design review, findings R1 to R8) measured this
layout. Its reach item failed: a cell of the bank (``hold1905``) lay 20.5 um
from the nearest TIELO and 20.8 um from the nearest TIEHI, and a row point
20.5 um from any NAND2, because group centres within 17 um and kinds up to
3.1 um from them, tested at points 2 um apart, do not keep every kind
within 20 um. On the top of revb-1 the earliest bank input, ``u_bank3``'s
``rst_n``, changed 23.7 ps after its bank's mean clock arrival, 1.3 ps
inside the 25 ps least delay (finding R2).

4 Reach by kind and a 15 ps least delay (run revb-3)
====================================================

The spare stage now tests every spare kind's own cell against 19 um at
points 1 um apart, with the kinds that come once and the ties in the middle
of the group, and fails on a point left unreached. The bank's functional
inputs take a least delay of 15 ps.

``make signoff-revb SIGNOFF_RECORD=--record`` at ``5efd3a5`` rebuilt both
levels and signed them off with every own check; its sign-off figures are
the record rows of ``obf_bank-revb`` and ``obf-revb`` (``3f5adba``).

.. table:: Run revb-3

   ==============================  ===============  ===============
   Figure                          obf_bank-revb    obf-revb
   ==============================  ===============  ===============
   Groups (lattice, further)       23 (13, 10)      142 (100, 42)
   Spare and tie cells             299              1,846
   Worst reach of a kind, design   18.80 um         18.80 um
   Worst reach, routed (check)     18.39 um (aoi21) 18.93 um (oai21)
   Routed setup, hold (flow)       +15.6, +13.0 ps  +15.6, +11.6 ps
   Router markers                  0                28 (notch)
   Sign-off                        PASS, 28 passed  PASS, 29 passed
   Setup slack (SS)                +21.5 ps         +29.4 ps
   Hold slack (FF)                 +13.0 ps         +11.7 ps
   Power at TT                     30.62 mW         153.57 mW
   Static drop                     0.25%            1.59%
   Cells, placed                   19,144           39,175
   Decap cells, capacitance        10,597, 21.5 pF  142,385, 500 pF
   Decap leakage, TT and SS        0.09, 0.11 uW    2.1, 2.5 uW
   ==============================  ===============  ===============

The bank's worst setup path is now an adder path (``a2_aligned`` to
``a3_sum``), with ``in_valid`` into ``u_ingress`` close behind. The top's
worst is a lane-ingress path, ``head_row_q[25]`` to ``tail_data_q[510]``,
which was not among the worst in revb-2; the placement of the top's cells
changed with the new groups.

The own checks all passed. The table lists them.

.. table:: Own checks of run revb-3

   ==============================  ========================================
   Check                           Result
   ==============================  ========================================
   Flat timing, func               +15.8 ps setup, +11.3 ps hold
   Flat timing, shift              +402.4 ps setup, +11.3 ps hold
   Scan shift                      10 and 57 chains, longest 373 and 440
   Four-state reset check          3,570 samples, none unknown
   Latency                         11 edges
   Summed static drop              1.838%
   Routed tile, SLVT share         115,751 cells (3,042 spare and tie
                                   cells), 1.4%
   Bank budgets from the top       +58.2 ps latest (u_bank3 scan_in[6]),
                                   +14.7 ps earliest (u_bank1
                                   in_data[120] at 29.7 ps)
   Spare check, both levels        PASS
   Placed bank against the RTL     EQUIVALENT, with the spares in it
   Floorplan, placed and routed    pass
   ==============================  ========================================

The spare check's fault target fails on a group removed (``g011``: the
groups item, and the reach of buf and aoi21 at 20.0 and 20.5 um) and on a
spare input left open (the ties item), as it must (``make
revb-spare-check-fault``). In run revb-2 the routed top's spare check had
failed on its own: repair had put a ``CKINVDCx16`` between the last spare
flop of chain 55 and ``scan_out[55]``, which the check did not take for an
inverter. The check now does, and passes that top.

5 The bank's pins (run revb-4)
==============================

The release run release-8 at ``3f5adba`` was stopped 73 minutes in, after
seven of its ten sign-off runs had passed, with the record compared
(``obf_bank``, ``obf_bank-eco``, ``obf_bank_1ghz``, ``obf_bank_1ghz-eco``,
``obf_bank-revb``, ``obf``, ``obf-revb``). Its drop-in check of revision B's
bank failed. The comparison first stopped on the bank LEF's lack of an
OVERLAP outline, which only the L-shaped top has. Run with a rectangular
outline, it found the bank's outline equal but 164 of its 296 pins moved:
the bank's own pin placement had put the ingress group 1.248 um further
east, and ``clk`` 12.77 um west, so revision B's bank did not keep the base
bank's pins. The top's drop-in check had passed.

The bank now takes every pin from the base bank's floorplan, as the top
takes the base top's, and the comparison takes a rectangular macro by its
SIZE (``--rectangular``). Rebuilt, the bank's LEF equals the base bank's in
size, outline, class and all 296 pins and their shapes.

The rebuilt levels (run revb-4) were signed off in the working tree with
``make revb-signoff-top SIGNOFF_RECORD=--record``, which rewrote the record
rows (``a688a71``). The boundary and spare checks ran on the same layouts.

.. table:: Run revb-4

   ==============================  ===============  ===============
   Figure                          obf_bank-revb    obf-revb
   ==============================  ===============  ===============
   Groups, spare and tie cells     23, 299          142, 1,846
   Routed setup, hold (flow)       +5.5, +12.5 ps   +122.9, +10.8 ps
   Sign-off                        PASS, 28 passed  PASS, 29 passed
   Setup slack (SS)                +9.2 ps          +129.6 ps
   Hold slack (FF)                 +12.2 ps         +8.0 ps
   Power at TT                     30.62 mW         153.5 mW
   Static drop                     0.20%            1.59%
   Cells, placed                   19,126           38,998
   Worst reach of a kind, routed   18.39 um (xor2)  18.71 um (aoi21)
   ==============================  ===============  ===============

With the base's pins, the bank's worst path is its own side of ``in_row``
into ``u_ingress.d_row`` (+9.2 ps), 12.3 ps less than in revb-3, whose pins
lay nearer the ingress logic. Flat timing of both levels read +14.3 ps
(func, SS), since the top delivers ``in_row`` well before its 778 ps
budget. The top's worst setup path moved to ``u_shrink`` (+129.6 ps), and
its worst hold is ``m_axi_wready`` into ``u_axi_master.wvalid_q`` at FF
(+8.0 ps). The boundary check passed with at least 51.9 ps on the latest
side (``u_bank3``'s ``scan_out[2]``) and 9.0 ps on the earliest
(``u_bank1``'s ``in_data[48]`` at 24.0 ps, against 15 ps).
