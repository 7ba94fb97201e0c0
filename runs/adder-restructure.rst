========================================================
Run adder-restructure: bank after the RTL's adder change
========================================================

1 Run
=====

Commit ``93b667f`` holds the RTL change ``efb45cc``, which orders the FP32
operands by exponent with the fraction compare beside the align shift, splits
A3 into a one-place rounding path and an exact long-shift path, and registers
the reset at the bank boundary. It was built apart and recorded with
``make snapshot RUN=adder-restructure``, with the scan chains now stitched
after global placement. Timing is as in the first placement: SS, ideal
clocks, uncertainty and derates in.

2 Before and after
==================

The bank's figures before and after the change are compared below.

.. table:: Bank before and after the adder change

   ===========================  =================  =================
   Figure                       ``aeaef8f``        ``93b667f``
   ===========================  =================  =================
   Cells after synthesis        17,320             16,952
   Inverters                    4,814              4,194
   Cells after placement        18,382             18,121
   Setup WNS, TNS (SS)          +62.6 ps, 0        +54.6 ps, 0
   Hold WNS (FF, ideal clock)   +9.9 ps            +3.4 ps
   Cell area                    2,692 um2          2,722 um2
   SLVT share (synthesis)       2.8%               4.3%
   Equivalence, flow check      pass, pass         pass, pass
   ===========================  =================  =================

The worst path is still an adder stage, now A2 to A3 into ``a3_near_shift``
of ``g_add[1]``: 897 ps of logic in 34 gates and 28 ps of wire. The next
ones are the same stage of other lanes and A1 to A2 (``a1_operand_a`` to
``a2_aligned``), all logic. The SRAM read keeps 534 ps, the clock gate's
enable 426 ps and the macro pins 309 ps.

3 What sets the slack
=====================

Synthesis builds each path just fast enough for the clock and takes the
rest back as area, and placement repair stops once the ends meet. The slack
at placement is therefore set by that aim, not by the depth of the RTL, and
shorter adder logic came back as smaller cells rather than slack. Placement
draws move it by about 20 ps either way, as the trials below show (working
tree at ``93b667f``, bank only, the derates set for the trial in the
synthesis script's layout estimate and not committed).

.. table:: Setup WNS at placement over draws and synthesis derates

   =========================================  ========================
   Trial                                      WNS
   =========================================  ========================
   placement seeds 1, 2, 3                    +54.6, +65.7, +76.6 ps
   extra synthesis derate 3%, 5%, 8%          +73.1, +58.4, +101.8 ps
   extra synthesis derate 10%, 12%            +52.6, +47.6 ps
   8% derate with seeds 2 and 3               +75.1, +52.1 ps
   =========================================  ========================

An extra late derate in synthesis changed nothing beyond the noise, so none
was kept. Margin for the clock tree and routing, if needed, is asked of the
repair after placement (``SETUP_MARGIN``) rather than of the RTL.

4 Not checked
=============

Clock tree, routing, extracted parasitics and the shift mode's timing.
