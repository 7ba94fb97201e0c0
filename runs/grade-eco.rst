==============================================
Run record: change order of the speed grade
==============================================

1 Runs
======

Each attempt ran the change order's ECO (``make grade-eco-bank-layout``) on
the frozen grade of run record "Speed grade, bank inputs' least delay and
the W channel", in a folder of its own, and was measured with ``make
grade-eco-measure``: failing setup endpoints of the changed bank by class at
SS, flat timing of the changed bank under the frozen top, and the cells that
the change moved. The first attempt is the 0.9 GHz procedure unchanged. Each
later attempt keeps the fixes of the one before. Attempts 1 to 3 ran in the
working tree before ``6ede76f``. Attempt 1 is rebuilt there with
``GRADE_ECO_REPAIR= GRADE_ECO_BANK_SDC=constraints/obf_bank_1ghz.sdc``.
Attempts 2 and 3 also gave the repair a price of speed of 10% of area for
1% of the period, a trial setting that gained 1 ps and was removed.

.. table:: Attempts on the grade's bank

   =======  ======================================  ===========  ==========  ============  ================
   Attempt  Change                                  Bank, flow   Endpoints   Flat setup    Moved, removed
   =======  ======================================  ===========  ==========  ============  ================
   1        none: the 0.9 GHz procedure             -42.5 ps     20          -8.6 ps       58, 191 (249)
   2        setup repaired in the mode's case       -40.2 ps     not run     not run       not counted
            analysis
   3        and repair at high effort               -9.7 ps      3           +16.5 ps      38, 191 (229)
   4        and ``in_valid``'s budget 0.60 ns       +21.5 ps     0           +16.4 ps      2, 181 (183)
            outside (``99e599b``)
   =======  ======================================  ===========  ==========  ============  ================

Flat timing ran under the grade's top of freeze-3, whose placement predates
the least input delay (run record "Speed grade, bank inputs' least delay
and the W channel", section 2); the changed bank does not depend on the top.
Endpoints are those of ``make grade-eco-measure`` against the bank's
constraints of the attempt (the grade's 0.70 ns on ``in_valid`` in attempts
1 to 3). Hold passed in every attempt in the bank (+12.8 ps at FF), and in
flat timing where it ran (+12.2 ps at FF).

2 Attempt 1: the unchanged procedure
====================================

The proof between the grade's routed bank and the changed synthesis found
156 endpoints changed: the 128 bits of ``forward_sum``, ``r_forward`` and
``r_valid``, and 25 registers and the clock gate of the ingress and the
drain sequencer, whose enables follow the stall that the change alters. The patch added 310 cells,
reused 91 dead gates in place and removed 191.

.. table:: Failing classes of attempt 1 (flow, SS)

   ==================================================================  ========  =========  =====
   Class                                                               WNS       TNS        Count
   ==================================================================  ========  =========  =====
   ``in_valid`` to ``u_ingress.d_row[*]``                              -40.9 ps  -320.4 ps  10
   ``in_valid`` to ``u_ingress.d_valid``                               -30.1 ps  -30.1 ps   1
   ``in_valid`` to ``u_ingress.write_pointer[*]``                      -28.3 ps  -52.5 ps   2
   ``in_valid`` to ``u_ingress.u_clock_gate.u_cell``                   -26.6 ps  -26.6 ps   1
   ``in_valid`` to ``u_ingress.fifo_count[*]``                         -23.2 ps  -46.1 ps   3
   ``u_ingress.d_row[*]`` to ``u_ingress.read_pointer[*]``             -17.7 ps  -17.7 ps   1
   ``u_ingress.d_row[*]`` to ``u_drain_sequencer.credits[*]``          -3.2 ps   -3.2 ps    1
   ``in_valid`` to ``u_ingress.in_credit``                             -1.4 ps   -1.4 ps    1
   ==================================================================  ========  =========  =====

The combining loop kept +33.1 ps (``a3_sum`` to ``forward_sum``). The worst
path after the patch, before repair, was -1,358 ps: the 128 new muxes'
select hung on one reused INVx1 (fan-out 220), which the repair buffered.
The worst after repair::

   in_valid (in)                        879.1
   input141/Y    BUFx6f_ASAP7_75t_SL    903.0
   rebuffer1085/Y BUFx6f_ASAP7_75t_SL   925.2
   rebuffer1970/Y INVx6_ASAP7_75t_SL    933.9
   _18082_/Y     AO21x2_ASAP7_75t_SL    979.8   fan-out 20
   _23027_/Y     OA21x2_ASAP7_75t_SL   1041.0   fan-out 11
   rebuffer1482/Y INVx8_ASAP7_75t_SL   1058.2   fan-out 11
   _26694_/Y     OA331x1_ASAP7_75t_SL  1108.3
   u_ingress.d_row[3] D                1118.7   required 1076.2, slack -42.5

The cells lie within 5 um of each other, so wire is not the cause: the
changed synthesis builds the ``in_valid`` cone 88.7 ps short in its own
view, and the grade's own synthesis was 100 ps short on the same path before
placement repair rebuilt it. The repair's log showed 3,752 endpoints in
violation, nearly all of them paths from the scan enable into scan-enable
pins, its worst at ``forward_sum[38]``'s SE pin, and only
"changes a few cells" steps; it resized 567 cells and stopped, finding that
further steps gained less than they cost.

3 Attempts 2 and 3: the repair
==============================

The ECO's repair left the scan enable free through setup repair, as the
0.9 GHz ECO does. At 1.0 ns the scan enable's input delay of 0.70 ns leaves
every path from it into an SE pin short of the functional period, which no
mode times (case analysis holds it at 0 in func, and shift runs at 10 ns).
With setup repaired in the mode's case analysis (``SETUP_IN_MODE=1``), 85
endpoints were left to repair, but the repair still took only small steps:
-40.2 ps (and -39.2 ps with a higher price of speed for area, a trial not
kept).

Study sessions on the patched database before routing (``make bank-run``)
gave the repair's reach at each effort, setup repaired in the mode:

.. table:: Repair of the patched bank before routing (trial sessions)

   =======================================  ==========  ========  =======
   Effort and options                       WNS         Buffers   Resized
   =======================================  ==========  ========  =======
   normal                                   -44.7 ps    0         43
   normal, logic rebuilt (``-remap``)       -44.7 ps    0         43
   high                                     -6.8 ps     51        274
   top                                      -6.8 ps     51        274
   high or top, price of speed 30           -5.8 ps     147       388
   =======================================  ==========  ========  =======

High effort adds buffering on the fan-outs of 20 and 11. Attempt 3 runs the
ECO's repair at high effort (the router's hook, ``REPAIR_EFFORT``), with the
price of speed of attempt 2: -9.7 ps
after routing, three ``d_row`` endpoints left at -7.9 ps, every other class
closed, and flat timing +16.5 ps.

4 Attempt 4: the budget of in_valid
===================================

The remaining path needs about 0.20 ns after the input buffers, and the
derate between the late reference clock of the input delay and the early
capture clock takes 28 ps of every bank input's 0.265 ns at SS.
The grade's top of freeze-3 delivered ``in_valid`` to the banks at most
468.1 ps after the mean clock arrival at SS (``u_bank3``; 196.3, 178.0 and
246.7 ps at the others), against the grade's 0.70 ns budget, and the frozen
top placed anew (freeze-5) at most 394.0 ps (``u_bank3``; 195.2, 180.6 and
227.7 ps). The change order's bank takes 0.60 ns outside on ``in_valid`` in
func, and keeps the grade's budgets everywhere else
(``constraints/obf_bank_1ghz_eco.sdc``).
The constraints are an input of the changed RTL's synthesis, so attempt 4
synthesized again: the patch then added 297 cells, reused 107 dead gates and
removed 181 (310, 91 and 191 before). The
boundary check holds the frozen top to the new budget: its latest
``in_valid`` stays 206 ps within it.

Result: bank +21.5 ps in the flow, no endpoint failing, hold +12.8 ps; flat
+16.4 ps under freeze-3's top and +24.3 ps (hold +11.4 ps at FF) under the
frozen top, the worst flat path being the top's ``ce_in`` class; the loop
``a3_sum`` to ``forward_sum`` +33.6 ps. The ECO moved 2 cells and removed
181 (183 of 300), added 330 and resized 74, and moved no SRAM and no clock
tree cell. The changed bank has 19,346 cells, 10.6% of them SLVT; the tile
113,350 and 8.4%.

5 Sign-off of attempt 4
=======================

``make grade-signoff-eco-top`` in the working tree at ``99e599b``:

- The first run of ``obf_bank_1ghz-eco`` named the grade's constraints file
  in its modes, and failed slack at -66.9 ps (``in_valid`` to
  ``u_ingress.fifo_count[1]``, 19 endpoints), which is the changed bank
  against 0.70 ns. The configuration now names the change order's file.
- The second run: ``SIGNOFF PASS obf_bank_1ghz-eco: 29 passed; not
  applicable: antenna, rebuilt, levels, faults, record``, setup +24.2 ps at
  SS.
- The top's run was stopped before its checks ended, to start the release
  run, which signs off both.

6 Not done
==========

- A restructured patch of the RTL was not needed, and none was written.
- A patch that keeps the routed ingress cones and rewires only the stall
  term, which might keep ``in_valid`` at 0.70 ns, was not tried.
