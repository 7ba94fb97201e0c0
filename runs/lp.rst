=====================================================
Run record: revision C, revision B laid out for power
=====================================================

1 Measurement of revision B (release-10)
========================================

Revision B's sign-off runs of release run release-10 (commit ``23ce6c3``)
were read with ``flow/lp/power_table.py``, the script behind ``make
lp-power-report``. It takes sign-off's power figures, the per-instance
report ``power/instances.tsv``, the final netlist and the workload's
activity. Cells that synthesis flattened out of their unit are counted with
the unit that their outputs load. Sign-off's power is at its typical corner
(TT, 0.70 V, 25 C). The figures below are in mW.

.. table:: Revision B's power at TT (release-10), from sign-off's figures

   ======================  ========  ==================
   Figure                  Bank      Top with banks
   ======================  ========  ==================
   power_mw                30.616    153.501
   internal_power_mw       15.142    15.753
   switching_power_mw      2.952     7.010
   leakage_power_mw        0.521     0.274
   clock_power_mw          1.708     3.760
   sequential_power_mw     4.549     8.446
   combinational_power_mw  2.087     5.718
   macro_power_mw          22.273    135.576
   ======================  ========  ==================

Of the bank's 18.62 mW of Liberty power, the four row SRAMs drew 10.27 mW,
9.71 mW of it in their clock pins, which the Liberty charges 1.345 pJ at
every edge whether the macro is enabled or not. The per-instance report
gives each SRAM 2.43 mW of internal power, while the workload's activity
gives each row SRAM's chip enable a duty of 31.1% and each staging SRAM's
7.9%::

   g_memory[0].u_memory.u_macro  fakeram_256x128  internal 0.002428 W  switching 0.000017 W
   g_memory[0].u_memory.u_macro.ce_in    density 3.23e8/s  duty 0.311
   u_drain_merge.g_memory[0].u_sram.u_macro.ce_in  density 1.11e6/s  duty 0.079

The flops' own activity showed every first-touch flop clocked at every edge
with its data held, and the drain merge's flops held at 99.1% of edges. The
tables of the specification's section 17.2 give the units and the share of
edges held.

2 Attempt 1: a clock gate on every SRAM (run lp-1)
==================================================

The patch ``eco/lp/rtl.patch`` clocks each SRAM through the clock-gate
wrapper on its chip enable. Both levels were built with ``make
lp-bank-layout`` and ``make lp-top-gds`` at commit ``d8f5a8b``'s flow on
eight threads, each in about a minute. The flow's power report at placement
(``make lp-bank-power-3_2_place``, ``make lp-top-power-3_place``) showed the
macros' saving before routing.

.. table:: The flow's power at placement, TT, default input activity

   =====================  =========================  =========================
   Database               Revision B, macro / cells  Revision C, macro / cells
   =====================  =========================  =========================
   Bank                   10.24 / 20.77 mW           4.43 / 20.47 mW
   Top alone              5.11 / 44.69 mW            2.05 / 44.15 mW
   =====================  =========================  =========================

The flow's timing stayed near revision B's. The stage figures are listed
below.

.. table:: Flow timing of run lp-1 against revision B's working-tree layouts

   ==============  ======================  ======================
   Stage           Revision B              Revision C (lp-1)
   ==============  ======================  ======================
   Bank placed     +62.7 ps, hold +8.4     +48.2 ps, hold +9.3
   Bank routed     +5.5 ps, hold +12.5     +14.5 ps, hold +13.6
   Top treed       +68.3 ps, hold +10.2    +88.9 ps, hold +10.0
   Top routed      +122.9 ps, hold +10.8   +44.2 ps, hold +10.9
   ==============  ======================  ======================

The top's routed setup fell to the path from ``m_axi_wready`` to a staging
SRAM's ``ce_in``, whose gate the tree builder clocks about 52 ps before the
last register::

   [WARNING CTS-0927] clk reaches a clock gate or divider 88.9 ps before its last register.
   44.21 Startpoint: m_axi_wready (input port clocked by clk) Endpoint: u_drain_merge.g_memory[1].u_sram.u_macro

Both levels were signed off in the working tree with the record written
(``SIGNOFF_RECORD=--record``), and the record rows were committed in
``d414e67``::

   SIGNOFF PASS obf_bank_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS obf_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power_mw=23.936 (bank), power_mw=122.43 (top with banks)

The power by class before and after is listed below, from ``make
lp-power-report`` on revision B's working-tree sign-off runs, which give
release-10's figures.

.. table:: Sign-off's power at TT, revision B against run lp-1 (mW)

   ======================  ==========  =========  =======  ==========  =========  ========
   Figure                  Bank B      Bank C     Change   Top B       Top C      Change
   ======================  ==========  =========  =======  ==========  =========  ========
   power_mw                30.616      23.936     -6.680   153.501     122.431    -31.069
   internal_power_mw       15.142      8.550      -6.593   15.753      11.375     -4.378
   switching_power_mw      2.952       2.863      -0.089   7.010       7.036      +0.025
   leakage_power_mw        0.521       0.523      +0.002   0.274       0.276      +0.003
   clock_power_mw          1.708       1.749      +0.041   3.760       3.903      +0.143
   sequential_power_mw     4.549       4.544      -0.005   8.446       8.474      +0.028
   combinational_power_mw  2.087       2.052      -0.035   5.718       5.656      -0.063
   macro_power_mw          22.273      15.592     -6.681   135.576     104.399    -31.178
   ======================  ==========  =========  =======  ==========  =========  ========

The row SRAMs' Liberty power fell from 10.27 to 3.59 mW, 6.68 mW against
the 6.69 mW expected, and the staging SRAMs' from 5.11 to about 0.65 mW.
The gates and the buffers behind them drew 27 uW in the bank. The clock
network rose by 0.04 mW in the bank and 0.14 mW at the top with the new
buffers. One attempt met both goals, with 13% and 11% to spare, so no
second measure was laid out.

3 Figures of run lp-1
=====================

The own checks ran on run lp-1's layouts in the working tree. Their figures
are listed below.

.. table:: Run lp-1 against revision B (release-10)

   ================================  =======================  =======================
   Figure                            Revision B               Revision C (lp-1)
   ================================  =======================  =======================
   Bank setup, hold (sign-off)       +9.2, +12.2 ps           +22.8, +13.4 ps
   Top setup, hold (sign-off)        +129.6, +8.0 ps          +38.9, +10.8 ps
   Power at TT, bank                 30.6 mW                  23.9 mW
   Power at TT, top with banks       153.5 mW                 122.4 mW
   Static drop, bank, top, sum       0.20%, 1.59%, 1.79%      0.23%, 1.24%, 1.47%
   Flat setup, hold (func)           +14.3, +8.7 ps           +14.6, +10.9 ps
   Flat setup, hold (shift)          +433.5, +8.7 ps          +391.7, +10.9 ps
   Top against the bank budgets      +51.9, +9.0 ps           +6.7, +12.3 ps
   Routed cells, bank, top, tile     19,126, 38,998, 115,502  19,023, 38,294, 114,386
   SLVT share, tile                  1.1%                     1.9%
   Scan chains, longest              57, 440                  57, 440
   Reset check samples               4,147                    4,147
   Latency                           11 edges                 11 edges
   Mutants, all and control          30/30, 20/20             30/30, 20/20 each level
   Spare reach, bank and top         18.4, 18.7 um            18.4, 18.9 um
   ================================  =======================  =======================

The latest bank budget is now held by 6.7 ps at ``u_bank3/scan_out[4]``,
an output that reaches the top's chain at 771.3 ps of 778 ps. Revision C's
top took 700 fewer cells than revision B's, because its repair met timing
with fewer buffers. The port traces of all 12 runs equal the loop-closure
reference (``make lp-traces``). The placed bank with its spares is
EQUIVALENT to revision C's RTL, and both LEFs are byte for byte revision
B's of release-10. The clock tree stage reports the gated SRAMs::

   cts: 4 SRAM clock pins behind their clock gates
   cts: 2 SRAM clock pins behind their clock gates

4 Checks seen to fail
=====================

``make lp-cts-fault`` runs revision C's clock tree stage on revision B's
placed bank, whose SRAMs are on the clock net, and the stage stops::

   Error: cts.tcl, 41 cts: SRAM clock pins not behind a clock gate: g_memory\[0\].u_memory.u_macro, ...

``make lp-power-report-fault`` names a missing top run, and the table is not
written::

   power_table: no sign-off report build/lp/power/fault/missing/report.json

``make lp-dropin-fault`` moves one pin of each level's LEF, and the drop-in
check refuses both.

5 What failed or was left unchecked
===================================

The first ``make lp-dropin`` in the working tree failed on the bank. The
revision B LEF in the working tree's hand-off was older than release-10's
and had 164 pins elsewhere. Against release-10's LEFs both of revision C's
compare byte for byte, and the release run compares them afresh. The
drop-in make did not name revision C's RTL, so a first ``make
lp-dropin-fault`` in the working tree rebuilt both levels from the base's
RTL, with ungated SRAMs, before the clock tree stage had its check. Laid out
again with revision C's RTL, both DEFs equal those that sign-off exported
in run lp-1 apart from the first comment line. The release run release-11
at ``d414e67`` met the same fault in its ``lp-dropin`` make, after revision
C's sign-off and own checks had passed: the bank was synthesized again from
the base's RTL, and the clock tree stage stopped it::

   Error: cts.tcl, 41 cts: SRAM clock pins not behind a clock gate: g_memory\[0\].u_memory.u_macro, ...
   make[1]: *** [flow/lp.mk:127: lp-dropin] Error 2

Every make of revision C's folder now names its RTL through one command
(``216d3a0``), and release-11 was stopped for a new release run. By then
eleven configurations had passed, ``obf_bank_lp`` and ``obf_lp`` among them
with run lp-1's figures, and the top runs of ``obf-eco`` and ``obf-revb1``
were still going. Only one measure was laid out. The recoveries of the
others in the specification's section 17.3 are estimates from the
measurement, and none was tried. The top's +38.9 ps on the staging SRAMs'
enable rests on the macro's typical-only timing view. The flow's power
estimate at placement runs at the default input activity, so its cells'
figures do not compare with sign-off's.
