====================================================
Run eco-layout: change order on the routed bank
====================================================

1 Run
=====

The change order extends the combining match to the write stage
(Nathdwara-OBF specification, section 11). Its layout is a script on the base
routed bank, which stays frozen. The run below was made with

::

    make eco-bank-layout eco-moves eco-bank-equivalence CPUS=8-11
    make eco-moves-fault eco-bank-equivalence-fault CPUS=8-11

at the commit that adds this record, on four threads. The base is the routed
bank that ``make bank-layout`` had built before the run (the hash of its
final stage begins ``f0f55111``). All stages of the change order, the proof
included, took 60 s.

2 Stages
========

The stages read the base's final database, which holds the same layout as
its timing repair stage and is the start that the frozen checks of sign-off
compare with. The stages are listed below.

.. table:: Stages of the change order

   ========================  ======================================================================
   Target or stage           Work
   ========================  ======================================================================
   ``eco-bank-synth``        synthesis of the patched RTL with the base's script, cells and settings
   cones                     proof of the changed endpoints and the patch that builds their cones
   ``5_2_patch``             patch of the base database, placement of the new cells with every
                             other cell locked, incremental global and detailed route
   ``5_3_eco``               the base's repair on extracted wires at its margins (setup 0, hold
                             10 ps), detailed route and fill
   ``6_final``               database, DEF, netlist and SPEF, timed at all three corners
   ``eco-bank-layout``       the above, the GDS streamed as the base's, and the LEF and one timing
                             view a corner, each corner in a session of its own
   ``eco-moves``             count of moved, removed, added and resized cells against the base
   ``eco-bank-equivalence``  proof of the final netlist against the patched RTL, functional mode
   ========================  ======================================================================

An endpoint is a register input other than its clock and scan pins, a macro
input or an output port other than the scan outputs. The endpoints of the
routed base's netlist and of the new synthesis are simulated on 2,048 random
patterns, with registers, macros and ports as shared inputs by name. Pairs
that simulate alike go into one miter, and a SAT sweep of that miter proves
them equal. An endpoint that is not proven equal is changed. Its cone is
copied from the new synthesis down to signals that are proven equal to a
signal of the routed base. A copy that was not needed makes the patch larger
but never wrong, and the equivalence proof is the check.

3 Findings and fixes
====================

The figures of this section come from development runs on an earlier build of
the base, with a stand-in of the change that has the same function, unless a
figure names the final run.

3.1 Structure is not function
-----------------------------

A comparison of the two syntheses gate by gate, drive and threshold voltage
left out, found 3,217 changed endpoints and 10,224 gates to copy. Synthesis
restructures logic far from the change, such as the adders' alignment and the
first-touch decoders. With the proof of equal signals, 156 endpoints remain,
and they are the ones that the change reaches (section 4). ABC's own dump of
equivalence classes was tried first and left 321 endpoints, because it keeps
only the pairs that its solver proves and not the nodes that hashing merges
after them.

3.2 Signals of the synthesis are not signals of the layout
----------------------------------------------------------

The first patches took each proven signal of the base synthesis from the gate
of the same name in the routed base. The proof then failed::

    Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: g_memory[0].u_memory.u_macro.addr_in[7] (index 0)

A random simulation of the patched netlist against the new synthesis showed
three endpoints wrong (``u_drain_sequencer.credits[1]``,
``u_ingress.fifo_count[1]`` and ``[2]``). A gate of the routed base does not
always carry the signal of the synthesized gate of the same name, because the
base flow's repairs restructure logic. The proof of equal signals now runs
between the routed netlist itself and the new synthesis, so a signal of the
base is used only where it is proven on the layout. The patched netlist then
proved equal to the changed RTL.

3.3 Placement of the new gates
------------------------------

Each new gate is placed at the mean of the pins that it connects to, then
legalized with every other cell locked. The forward register's new selects
reach all 128 bits, and their pins pulled the gates of each bit about 40 um
from its flop. Nets of more than eight pins are now left out of the mean.
Setup after the repair rose from +2.4 ps to +19.8 ps.

3.4 Cells removed
-----------------

The forward register's old muxes and the control gates behind them die with
the change. Removed, they came to 248 cells, close to the limit of 300. A new
gate is now built from a dead gate of the same function and no narrower that
lies within 10 um of its place. The dead gate is rewired where it stands and
takes the new gate's drive, so it counts as resized at most. In the final run
100 of the 439 gates of the cones were built so, and 147 dead gates were
removed.

3.5 Drive of shared signals
---------------------------

On the base of the final run the patch first gave +4.8 ps of setup after the
repair. The worst path was the combining loop through an existing inverter of
drive 1 that the patch had given 16 loads. New loads are now shared out over
the copies of a signal that the base already has (its repair buffers), by the
loads that each copy carries, and a dead gate that is rebuilt takes the new
gate's drive. Setup after the repair rose to +39.8 ps.

4 Results
=========

The endpoints that the change reaches, as the proof found them in the final
run, are listed below.

.. table:: Changed endpoints

   ==================================================  =========
   Registers                                           Endpoints
   ==================================================  =========
   forward register (``u_datapath.forward_sum``)       128
   ingress pointers, count and row                     20
   ingress valid, credit and clock gate enable         3
   R stage valid and forward flag                      2
   drain credits                                       3
   all                                                 156
   ==================================================  =========

No register was added or removed, and no port or macro input changed. The
cells of the final run are counted below against the base.

.. table:: Cells of the change order

   =============================================  =========
   Figure                                         Value
   =============================================  =========
   Gates of the cones                             439
   of which new cells                             339
   of which dead gates rewired in place           100
   Dead gates removed                             147
   Cells added by the repair                      37
   Base cells moved (location or orientation)     1
   Base cells removed                             147
   Base cells resized                             26
   Cells added                                    376
   Moved and removed                              148 (at most 300)
   Standard cells, base and change order          18,943 and 19,172
   =============================================  =========

No SRAM moved, and no clock tree cell moved, was removed or was resized. The
clock pin of every register and macro is on the same net as in the base, and
every scan chain holds the same flops in the same order (369 in chain 0 and
370 in each other chain). The timing of the stages is listed below, setup at
the slow corner and hold as the worst of both corners, both on extracted
wires.

.. table:: Timing after each stage, final run

   ===========================  ==========  =========  ===================
   Stage                        Setup WNS   Hold WNS   Router violations
   ===========================  ==========  =========  ===================
   Base routed bank             +93.1 ps    +12.6 ps   0
   Patch placed and routed      -694.4 ps   +13.8 ps   0
   Repair on extracted wires    +39.8 ps    +15.4 ps   0
   ===========================  ==========  =========  ===================

Before the repair the worst path ran from ``u_datapath.r_forward`` through the
forward select, which the patch had given 219 loads on one inverter::

       129  109.29  902.38  296.16  637.47 ^ _18731_/Y (OR2x2_ASAP7_75t_R)
       219  156.67  916.69  732.12 1369.60 v _18732_/Y (INVx3_ASAP7_75t_R)
                                  -694.45   slack (VIOLATED)

The repair buffered it (14 buffers on 4 nets), repaired the 96 endpoints that
then failed setup and added 23 hold buffers. The worst path after it is the combining loop, from
``u_ingress.d_row[8]`` through the row compare and the load decision to
``u_ingress.d_row[5]``, at +39.85 ps. Hold at the three corners of the final
stage reads +40.5 ps (slow), +25.9 ps (typical) and +15.4 ps (fast), against
+31.8, +21.5 and +12.6 ps in the base. The repair found no antenna violation
and the final stage no slew, capacitance or fanout violation. The GDS holds
209,696 vias, as many as the DEF.

The checks and their faults ended as listed below.

.. table:: Checks of the change order

   ====================================  ==============================================================
   Command                               Outcome
   ====================================  ==============================================================
   ``make eco-moves``                    PASS, 148 moved and removed of at most 300
   ``make eco-moves-fault``              both faults refused: 301 cells shifted by one site
                                         (301 of at most 300), and one clock leaf buffer shifted
   ``make eco-bank-equivalence``         EQUIVALENT, exit 0
   ``make eco-bank-equivalence-fault``   NOT-EQUIVALENT, exit 1, with one AO21 of the patch made an
                                         OA21
   ====================================  ==============================================================

5 Unconnected adder output
==========================

Flat timing with the changed bank ended in a segmentation fault of the timer
in every session, on one thread as on four, where the base's netlists ran
through. The changed netlist held one full adder, ``eco_cell_110``, whose
``CON`` output the patch had left without a net, because nothing outside the
adder reads it. The kit's adder forms ``SN`` from its own ``CON``, and with
that pin unconnected the timer stopped. The same netlist with a net on the
pin timed through (func at SS: setup +40.5 ps, hold +32.8 ps). The patch now
gives every output of a new cell a net, and the layout figures above are
unchanged: 148 cells moved or removed, setup +39.8 ps and hold +15.4 ps in
the flow. The change order's sign-off of the bank passed before this fix, on
the layout with the unconnected pin.

6 Not checked
=============

The change order's sign-off is recorded in the release run's record. The router did not stop with a
pin access fault (DRT-1231) in any run. A new flop would join the chain and
clock leaf of the nearest flop under the same clock root. That was tried only
with a stand-in that renames one register. Its chains and clock leaf came out
whole, but its proof ended without an answer (exit 2), because the renamed
register has no partner by name. The SRAMs have no layout in the kit and stay
empty cells in the GDS, as in the base.
