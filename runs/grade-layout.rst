==========================================
Run record: speed grade, layouts at 1.0 ns
==========================================

1 Runs
======

Each run built both levels of the speed grade with ``make grade-bank-layout
grade-top-gds`` and the grade's constraints, in ``build/1ghz``. The RTL,
floorplan settings, margins and layers are the base's. Layouts were judged
with the flow's own timer on its extraction at SS (setup) and FF (hold),
and the last one by sign-off.

.. table:: Layout runs of the speed grade

   ========  ===========  ================================================  ==============================
   Run       Commit       Change                                            Result
   ========  ===========  ================================================  ==============================
   grade-1   ``3a57907``  the grade's constraints only (its make file was   timing met, but the top's pins
                          committed later)                                  were placed anew
   grade-2   ``8f3a01a``  the top takes every pin from the base top's       timing met, but the bank was
                          floorplan                                         two sites too wide
   grade-3   ``a0e5442``  the bank keeps the base's core width, and the     timing met, pins and outlines
                          copied pins keep their FIXED status               equal to the base's
   grade-4   ``b10808e``  the bank takes 70% of the cycle outside on both   the top within every bank
                          sides (design review, G1)                         budget, the bank +0.7 ps
   grade-5   trial        65% ahead of the bank's inputs                    the bank +6.7 ps, the top 1 ps
                                                                            over a scan input's budget
   grade-6   ``518318d``  70% again, and repair in the bank aims 20 ps      the top at least 52.8 ps within,
                          beyond zero                                       the bank +3.5 ps; released
   ========  ===========  ================================================  ==============================

2 Results
=========

Synthesis for 1.0 ns closed every class of the measurement without any other
change (run record "Speed grade: the released layouts at 1.0 ns"). The table
below gives the flow's figures of the routed and repaired levels.

.. table:: Routed levels at 1.0 ns, flow's timer

   ========  ===============  ===============  ======================  ===============
   Run       Bank setup/hold  Top setup/hold   Top worst class         SLVT bank, top
   ========  ===============  ===============  ======================  ===============
   grade-1   +50.4 / +12.9    +35.9 / +12.5    ``m_axi_wready``        0.9%, 3.9%
   grade-2   +50.4 / +12.9    +17.5 / +11.5    ``m_axi_wready``        0.9%, 4.0%
   grade-3   +55.5 / +13.5    +45.1 / +12.7    ``m_axi_wready``        1.2%, 2.9%
   grade-4   +0.7 / +13.6     +36.3 / +11.8    ``m_axi_wready``        
   grade-5   +6.7 / +11.9     +19.1 / +12.3    ``m_axi_wready``        
   grade-6   +3.5 / +13.2     +29.0 / +10.6    ``m_axi_wready``        8.4%, 3.6%
   ========  ===============  ===============  ======================  ===============

In grade-1 the pin placer placed the top's pins for the new netlist, and 1,626
lines of the routed DEF's pins differed from the base's, so the top would not
drop into the tile. From grade-2 on, the floorplan reads every signal pin's
layer, shape, place and status from the base top's floorplan and stops if a
pin comes out elsewhere.

In grade-2 sign-off timed the bank at +62.3 ps setup and +12.6 ps hold, but
failed its outline goal: the netlist for 1.0 ns has 0.4% more cell area, and
the floorplan, which sizes the bank by utilization, made it two sites wider
(126.576 um, 12,850 um2 against 12,830). From grade-3 on the grade's bank
takes the base's core width of 122.04 um, and its die is 126.36 x 101.52 um,
as in the base.

3 Paths
=======

The adders of the bank and the shrink path of the top no longer appear among
the worst paths. The worst paths of the top in every run start at
``m_axi_wready`` and end at the W channel's data registers. In grade-2 three
hold buffers (127 ps in all) stood on the shared part of those paths, placed
there because the staging SRAMs' inputs on the same fan-out need about 50 ps
of hold at FF. In grade-3 two remain, and the class keeps +45.1 ps. The next
class of the top is the lane ingress into the crossbar queues at +58.7 ps.

Global routing left 4 tracks of overflow at the top and 8 in the bank
(15 and 2 in the base), which detailed routing cleared. The router reports 28
markers at the top, all between pins and the notch's edge, as it does for the
base, where sign-off's DRC finds nothing.

4 Not done
==========

No fix of the clock tree, the W channel's placement or the hold buffers was
needed, so none was tried. The placed picture of grade-2 showed the AXI4
master's cells between the staging SRAMs and the east pins, about 60 to 80 um
from the pins.

5 Bank port shares
==================

The review of the plan found that the top does not meet the bank's 40% and
60% (finding G1). ``make boundary-check`` reads the routed top with the banks'
views and measures, at SS, how late after the mean clock arrival the top
delivers each bank input and how much of the cycle it needs after each bank
output. On grade-3 it read up to 0.63 ns on a functional scan input and
0.67 ns after ``u_bank1``'s ``drain_data``, and failed on 40% and 60% in all
eight groups.

With 70% on both sides (grade-4) the top passed, but synthesis and repair
built the bank's inputs just fast enough for the 0.265 ns left, and the bank
kept +0.7 ps. Its worst path runs from ``in_row[3]`` through the input
buffer, two hold buffers (about 60 ps), the ingress mux and into ``d_row``.
A trial with 65% on the inputs (grade-5) gave the bank +6.7 ps but the top
read 0.651 ns on ``u_bank0/scan_in[2]``. Grade-6 keeps 70% and lets repair
aim 20 ps beyond zero in the bank: the bank reached +3.5 ps in the flow's
timer (+4.9 ps in sign-off), and the top keeps at least 52.8 ps within every
budget.

.. table:: Boundary check of grade-6, worst pin of each group (SS)

   ========  =====  ========  ======  =======  ======================
   Bank      Dir    Pins      Worst   Budget   Pin
   ========  =====  ========  ======  =======  ======================
   u_bank0   in     152       603.4   700      ``scan_in[7]``
   u_bank0   out    140       647.2   700      ``scan_out[1]``
   u_bank1   in     152       600.1   700      ``scan_in[6]``
   u_bank1   out    140       635.3   700      ``drain_data[121]``
   u_bank2   in     152       579.2   700      ``scan_in[2]``
   u_bank2   out    140       562.9   700      ``scan_out[7]``
   u_bank3   in     152       633.5   700      ``scan_in[2]``
   u_bank3   out    140       620.7   700      ``scan_out[1]``
   ========  =====  ========  ======  =======  ======================

The figures are in ps after (inputs) or before (outputs) the mean clock
arrival. ``make grade-boundary-check-fault`` runs the same check with 400
and 600 ps and fails in seven of the eight groups. The hold buffers on the
bank's inputs come from the minimum input delay of 0 ps, and a budget with a
real minimum was not tried.

