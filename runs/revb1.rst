=========================================================
Run record: revision B1, a metal-only change (DRAIN_DONE)
=========================================================

1 Placing the register (run revb1-1)
====================================

Revision B1's stage (``make revb1-metal-eco``) starts from revision B's
routed top of run revb-4, which is byte for byte that of release-9 (DEF
167cd597412e). Each setting of the connection list took 6 to 12 s on six
threads, so five were laid out and read before the plan of specification
section 16 was fixed. The new register's setup at SS decided the placement,
because the drain end comes from the busy flag's next state, which had
181.9 ps of setup in revision B, on the path from ``shrink_valid``.

.. table:: Settings of the connection list (func setup at SS on the new register's D)

   =======  ===========================================================  ==========  ==========  ==========
   Setting  Register, drain end, reset and routing                       Placed      Routed      Rerouted
   =======  ===========================================================  ==========  ==========  ==========
   1        flop of ``spare_g003`` at the decode; drain end from a NOR2  -45.6 ps    not routed
            of ``spare_g020``, 63 um away
   2        as 1, with ``spare_g020``'s BUFx2 as repeater                -22.6 ps    +24.5 ps    19
   3        flop of ``spare_g020`` beside the busy flag; OAI21 with      +72.2 ps    +108.7 ps   22
            ``net6995`` (reset released)
   4        as 3, AOI21 with ``net6994`` (active-high reset); global     +83.4 ps    +120.8 ps   19
            route of the new wires on M2 to M4
   5        as 4, global route on M2 to M5 (kept)                        +84.0 ps    +119.4 ps   19
   =======  ===========================================================  ==========  ==========  ==========

In setting 1 the NOR2x1 drove 11.9 fF of wire, which took 91.9 ps with a
slew of 187 ps, and the next gate took 79 ps on that slew. The repeater of
setting 2 met timing after routing, but by 24.5 ps only. Setting 3 put the
register beside the busy flag, so that the drain end passes three gates and
no long wire, and moved the two long wires to the clearing write and the
read, which have hundreds of ps. Its reset buffer ``net6995`` runs on M2 to
M7 and would have changed those masks anyway, and the router moved three
untouched nets (``_07707_``, ``_07912_``, ``net2090``) to make room.
Setting 4 took the active-high reset ``net6994`` on M2 to M4 and an AOI21,
and the router then moved no untouched net.

A first try at setting 4 limited the detailed router to M4 as well. It
stopped with DRT-0073: 387 pins of other nets on M5 to M7, the top's ports
among them, lost their access points. The detailed router therefore keeps
M2 to M7 and follows the new guides. It still climbs to M6 and M7 on the two
63 um wires, in the register block's column, where M3 and M5 are taken in
places. Moving them to the column of the groups' other NAND2 (x = 445.5 um)
took both wires to M7, so setting 5 keeps the first column and lets the
guides use M5, which ``_10597_``'s old wire on M5 changes in any case.

.. table:: Run revb1-1 (setting 5), stage reports

   ===================================  ================================
   Figure                               Value
   ===================================  ================================
   Pins connected, spare cells used     18, 10 in two groups
   Nets touched and rerouted            19 and 19, no other net changed
   Router markers                       28, all revision B's notch
                                        markers, none on a touched net
   Antenna violations                   0
   Flow's final setup, hold             +122.7 ps, +10.8 ps
   Revision B's final setup             +122.9 ps
   Busy flag's D, setup at SS           +164.2 ps (revision B +181.9 ps)
   Response register bit 2, setup       +380.0 ps (revision B +417.2 ps)
   ===================================  ================================

Section 16.6 of the specification gives the new paths before and after
routing. The first shift report of the stage repeated the func figures,
because only ``scan_en`` was set to 1 (design review B1). The stage now
reads the constraints again for each mode, and the routed shift setup on
the new register's D is +9,008 ps.

2 Masks and spares
==================

The mask check (``make revb1-mask-check``, 78 s) compared 46 layers of both
GDS files and found changes on M2 to M7 and V1 to V6 only, with the cell
hierarchy the same. The M1 mask is unchanged: a XOR of M1 over the changed
area had no polygon, since every new V1 via lands inside a spare cell's M1
pin. It fails on a copy with one NAND2 moved by one site, naming the
front-end layers and M1 and the moved instance (``make revb1-mask-check-fault``).

The spare check with the change list (``make revb1-spare-check-changed``)
passed: both used groups keep their other cells tied, and each tie net's
routed metal reaches every input that stays tied. The reach left after the
change is over 20 um near x = 440 um for four kinds, since both groups gave
up their inverters and ``spare_g020`` its AOI21 and flop, ``spare_g003``
its OAI21.

.. table:: Reach left after the change

   ====================  =========
   Kind                  Worst
   ====================  =========
   inv                   21.82 um
   aoi21                 22.22 um
   oai21                 24.11 um
   flop                  23.87 um
   xor2                  18.52 um
   ====================  =========

It fails on a copy in which ``spare_g020_nor2_0`` A is left on its tie net
(``make revb1-spare-check-changed-fault``). The rerouted-net comparison fails
on a copy in which an untouched net's first wire lies on M7
(``make revb1-rerouted-nets-fault``), and the reset check fails on the
patched RTL without DRAIN_DONE's reset, since it now reads STATUS before any
command (``make revb1-xcheck-fault``).

3 Sign-off configuration
========================

The first sign-off of ``obf-revb1`` listed the layers that the plan allows
under ``[frozen] layers`` and failed on every one of them: the check holds
the listed layers unchanged. The second listed M1, V7, M8, V8 and M9 and
failed on M1 with 18 changes, each a new VIA12 on a spare cell's pin, since
the check counts a via's M1 enclosure. The configuration now holds V7, M8,
V8 and M9 with the base layers, and the mask check holds M1. An ``.odb``
start failed to load in sign-off's reader (schema 0.139 against 0.129), so
the start is revision B's routed DEF.

Revision B's bank GDS had been streamed again by revision B1's first make,
because the repository's files were newer than the earlier machine's build,
and its level check then found no bank run on that GDS. Revision B's bank
was signed off again in the working tree (``make revb-signoff-bank``):
SIGNOFF PASS, 29 passed, +9.2 ps setup, +12.2 ps hold, 30.6 mW at TT.

4 Working-tree sign-off (run revb1-1)
=====================================

The top of run revb1-1 was signed off in the working tree at ``23ce6c3``'s
sources with ``make signoff-revb1 SIGNOFF_RECORD=--record``, which wrote the
record rows of ``obf-revb1``, and every own check of revision B1 followed in
the same make. The report's main lines::

   SIGNOFF PASS obf-revb1: 30 passed; not applicable: antenna, rebuilt, faults, record
   slack: PASS setup/func/SS: 0.12955 ns, u_shrink.last_q[0] to u_shrink.marker_empty_q[1]/D
   slack: PASS hold/func/FF: 0.007951 ns, m_axi_wready to u_axi_master.wvalid_q/D
   frozen: PASS 9 of 9 items; nets_rerouted 19; cells added, removed, resized, moved 0
   mutants: PASS 29 of 30 (all), 20 of 20 (control)
   ir: PASS drop/VDD: 1.5893 %

.. table:: Revision B1 against revision B (working tree, run revb1-1)

   ================================  ==================  ==================
   Figure                            Revision B          Revision B1
   ================================  ==================  ==================
   Top setup, hold (sign-off)        +129.6, +8.0 ps     +129.6, +8.0 ps
   Power at TT, top with banks       153.5 mW            153.5 mW
   Static drop, top and sum          1.59%, 1.79%        1.59%, 1.79%
   Flat setup and hold (func)        +14.3, +8.7 ps      +14.3, +8.6 ps
   Flat shift setup and hold         +433.5, +8.7 ps     +433.4, +8.6 ps
   Top against the bank budgets      +51.9, +9.0 ps      +51.8, +9.0 ps
   Scan chains, longest              57, 440             57, 440
   Reset check samples               3,570               4,147
   Routed cells, tile                115,502             115,502
   Mutants (all, control)            30/30, 20/20        29/30, 20/20
   ================================  ==================  ==================

The worst setup path of both revisions is ``u_shrink.marker_empty_q[1]``,
which the change does not touch, so the new register's paths rank below it
at sign-off. The reset check reads STATUS once more before any command, so
it samples more. The mutant that survived is number 30, in the FP32 adder's
infinity flag (``obf_fp32_add.sv`` line 61), which the change orders' runs
left too and which is equivalent (run record "Mutants", section 5). A
second draw of mutants (seed 2) caught 27 of 30 and 18 of 20, and left none
in the register block's or shrink unit's new logic. The testbench also ran
against thirteen faulty copies of the patched RTL, each caught, and then
against five with a fault that BOUND_ERROR and DRAIN_DONE share
(``make revb1-shared-fault``). All are listed below.

.. table:: Faulty copies of the patched RTL and the steps that caught them

   =============================================  ==================================================
   Fault                                          Caught by
   =============================================  ==================================================
   DRAIN_DONE never set                           every run
   set one cycle late                             poll sweeps, clearing-write sweep, pair rule
   clear wins over set in the same cycle          clearing-write sweep
   any STATUS write clears                        writes of 0 and of other bits, pair rule
   a write that ends with an error clears         failed-access step, pair rule
   a misaligned write clears                      failed-access step
   a read of STATUS clears                        reads step, poll sweeps, reset_core run
   clear taken from data bit 1                    write-of-1 step, clearing-write sweep
   not cleared by the core reset                  reset_core run
   read at bit 3                                  every run (unlisted bit)
   not set on a bound error                       bound-error step, poll and clearing sweeps
   set only on a bound error                      drain steps, APB reset step, one-row sweeps
   set at acceptance                              poll sweeps, clearing sweep, pair rule
   clear wins over set in bits 0 and 2            AXI_ID write sweep (passed before it)
   bits 0 and 2 cleared one edge after the write  AXI_ID write sweep (passed before it)
   bits 0 and 2 set one edge late                 bound-error poll sweep, pair rule
   set over a clear by bound errors only          one-row clearing-write rounds
   clear taken from data bit 0                    sticky check in five runs
   =============================================  ==================================================

The clearing-write sweep placed the write's edge by BOUND_ERROR alone. The
two faults that moved both bits' outcome by one edge therefore moved the
round at which BOUND_ERROR first stayed set from distance 13 to 14, and the
one-row rounds followed it, so both passed the bench as it stood. The other
three shared faults were caught by the earlier steps. The bench now places
that edge by a second register. After the bound-error rounds, a write of
AXI_ID moves one cycle a round across the acceptance of a one-row drain in
nine rounds. A drain takes the new ID exactly when the write took effect
before the edge that accepted it (interface and register model, section
6.2), so the first offset with the new ID must equal the distance at which
BOUND_ERROR first stays set. Both are 13 on the patched RTL, and the two
faults now fail::

   run apb seed 7: AXI_ID write against one-row drains, 9 rounds, new ID from offset 13
   ERROR 126413.415 ns cycle 113783: STATUS: a write of 5 meets a bound error's end at distance 14, but writes take effect at distance 13 (AXI_ID)

The nine rounds lengthen the ``apb`` run from 138 to 140 us of simulated
time. The twelve runs on the patched RTL took 5.1 to 6.8 s together in
sign-off, as before. The bench of each faulty copy took 34 to 38 s in
sign-off, and the make target took 3 min 11 s for all five.

5 What was not checked
======================

The same-cycle steps find the edge through ports alone, since sign-off's
bench may not reach inside the design. The clearing-write sweep ties the
round at which BOUND_ERROR stays set to the edge of an AXI_ID write, and so
takes it that every write is served at the same core cycle after its setup
edge, whichever register it names. A fault that moved the drain's sampling
of AXI_ID by one edge together with the STATUS bits would still pass. The
thirteen earlier faulty copies were not run again with the AXI_ID rounds,
and the mutants were not drawn again on the new bench. The pair rule in
random traffic knows the sample only within an access, so it is exact only
in the sweeps. The two 63 um wires reach M6 and M7; a layer limit on the
touched nets alone, which the router does not offer, was not tried. The
rerouted-net comparison stops the stage on an untouched net's change, but
its planted fault moves a wire by text, not by the router.

6 On revision B's new top (run revb1-2)
=======================================

Revision B's top was laid out again with the mended AXI4 master (run
record "The AXI4 write master's first beat, every top again"), and
synthesis numbered its gates anew, so the connection list no longer named
existing gates. ``flow/revb1/find_taps.py`` (``make revb1-find-taps``)
evaluated every gate of the new routed netlist from its Liberty function
over 8,192 random patterns of the flops and ports, half of them addressing
STATUS, and found exactly one net for each register-block signal::

   STATUS selected: 1 nets: _32010_/Y
   STATUS write: 1 nets: _50732_/Y
   write data bit 2: 1 nets: _32123_/Y
   core reset: 16 nets: _29428_/Y _32034_/Y ... rebuffer3381/Y ... u_core_reset.reset_n_sync$_DFF_PN0_/QN

Read value bit 2 is the net on the response register's AO32 input
(``_32283_`` A1, from ``_32282_``), as before. Of the sixteen buffers of
the active-high core reset, ``rebuffer3381`` lies nearest to
``spare_g020``, 14 um from its AOI21. The busy flag still lies nearest to
``spare_g020`` (9.8 um), while the STATUS write gate now lies 3.1 um from
``spare_g009`` and 28 um from ``spare_g003``, so the decode side moved to
``spare_g009``. Only names changed in ``flow/revb1/connections.txt``.

The stage connected 18 pins on 10 spares and touched 19 nets, as before.
Its routed slack on the new register's D is +87.4 ps at SS in func (run
revb1-1: +119.4 ps), since the register now lies 9.8 um from the busy flag
rather than 3.5 um, and its hold at least +48.3 ps (the flop's QN, scan
path included). The rerouted-net comparison found the 19 touched nets and
no other, on M2 to M7 and V1 to V6, as before. Revision B's top leaves 28
router markers between ports and the die's notch, none on a touched net,
and no antenna.
