=======================================================
Run first-placement: first synthesis and bank placement
=======================================================

1 Run
=====

Commit ``aeaef8f`` was built apart from the working tree with
``make snapshot RUN=first-placement`` (8 threads): synthesis of both levels,
the bank through floorplan, scan swap, power grid, timing-driven placement and
repair, the flow check and the equivalence run. The top was synthesized with
the bank as a black box. Timing is at SS 0.63 V 100 C with ideal clocks, the
35 ps setup uncertainty, the 5% derates and 10% on the SRAMs, with scan flops
and the ingress clock gate in place. SRAM delays rest on the kit's typical
view and are estimates.

2 Cell counts
=============

The first synthesis counts cells as listed below (``reports/1_synth.cells``).
Buffers and inverters are apart from logic. Most inverters restore the
polarity behind the kit's flops, which have a QN output only.

.. table:: Cells after synthesis

   ============  ========  ========  ===================================
   Class         obf_bank  obf       Note
   ============  ========  ========  ===================================
   Logic            8,786    14,072
   Buffers             10        64
   Inverters        4,814     7,555
   Registers        3,708     6,882
   Clock gates          1         0
   Ties                 1         2
   Total           17,320    28,575
   Estimate        26,000    14,000  the specification's, for each level
   Macros               4         6  top: 2 SRAMs and 4 banks
   SLVT share        2.8%      1.4%  limit 32%
   ============  ========  ========  ===================================

The bank is a third under its estimate and the top is twice its estimate
(18,300 by the plan's own unit count). The top's registers alone (6,882)
are about half its estimate: lane skids, the two-group FIFO, four bank
queues of four entries, transport registers and four drain buffers of four
rows, each entry about 140 bits wide. Both levels stay within 1.5 times the
sizes in their limits (52,000 and 28,000).

3 Bank placement
================

The bank's width came out at 121.5 um of core (125.8 x 101.5 um die) for
2,596 um2 of cells at the scan flops' size, and the rows were filled to 52.9%
at the floorplan. Placement, port buffers and repair took the rows to 54.9%.

.. table:: Bank after placement repair

   ==============================  ==========
   Figure                          Value
   ==============================  ==========
   Setup WNS, TNS (SS)             +62.6 ps, 0
   Hold WNS (FF, ideal clock)      +9.9 ps
   Placement overflow              0.099
   Cell area                       2,692 um2
   Standard cells                  18,382
   SLVT share                      1.7%
   Flow check                      0 failed
   Equivalence with the RTL        proved
   ==============================  ==========

The worst late path of each kind is listed below, with its cause from the
router's table of paths by cause (``reports/3_2_place_paths.rpt`` and
``3_2_place_failing.tsv``).

.. table:: Worst paths by kind

   =========================  =========  ==================================================
   Kind                       Slack      Path and cause
   =========================  =========  ==================================================
   Register to register       +62.6 ps   FP32 add, A2 to A3 (``a2_subtract`` to
                                         ``a3_leading_zeros``): logic, 885 ps in 29 gates,
                                         15 ps of wire. The mantissa sum is a ripple of
                                         about twenty majority gates.
   FP32 add, A1 to A2         +70.4 ps   ``a1_operand_a`` to ``a2_aligned``: logic, 825 ps,
                                         39 ps of wire
   Forward register           +64.1 ps   A3 to ``forward_sum``: logic, 818 ps, 53 ps of
                                         wire
   Macro select in R          +141.6 ps  ``r_row`` to ``m_select_memory``: wire and buffers,
                                         304 ps of 828 ps, over 40 um
   SRAM read                  +489.6 ps  ``rd_out`` (240 ps with the derate) to
                                         ``drain_data``
   SRAM address and data      +310.5 ps  ``w_drain`` to the macro pins
   Clock gate enable          +339.4 ps  ``d_row`` through the combining decision to the
                                         ingress gate's enable
   Input port                 +151.3 ps  ``in_valid`` to the FIFO entry enables: buffers,
                                         252 ps over 68 um
   Output port                +217.1 ps  ``drain_data`` register to its pin
   =========================  =========  ==================================================

4 Findings
==========

The bank meets the 1.111 ns clock at placement with 62 ps to spare. Its
limit is logic in the FP32 adders' A2 and A3 stages, which synthesis builds
just fast enough for the clock. The operand select behind the SRAMs and the
combining loop into the clock gate have over 300 ps each. The macro select in
R is the only path where wire counts: it fans out from the datapath column to
all four SRAMs.

The clock tree is not built yet. Skew, the gated branch's later clock and
hold repair will eat into the adders' margin, so the adders are the first
place for the RTL to restructure if later stages lose more than about 60 ps.

Not checked in this run: the top's placement (its own flow), clock tree,
routing, the shift mode's timing, and parasitics from extraction.
