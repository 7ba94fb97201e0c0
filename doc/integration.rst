=====================================
Nathdwara-OBF chip integration notes
=====================================

1 Design
========

Nathdwara-OBF is the output buffet of one sparse-dense tile. It accumulates
FP32 updates from four lanes into a tile of 4,096 rows and drains finished
rows over a 256-bit AXI4 write master when the tile's index-fetch unit sends
a shrink command. Registers are reached over APB on a clock of their own. The
block is built in ASAP7 and is delivered as one hardened macro, ``obf``,
which contains four placements of the hardened bank partition ``obf_bank``.
The chip sees only ``obf``.

Six implementations are delivered: the base design and the change-order
revision at 0.9 GHz (Nathdwara-OBF specification, section 11), the same two
at 1.0 GHz, the speed grade (section 13 there) and its change order
(section 14 there, and section 11 below), revision B, the base at 0.9 GHz
laid out anew with spare cells and decap as the database for a new tapeout
(section 15 there, and section 12 below), and revision B1, a metal-only
change of revision B's top that adds STATUS bit DRAIN_DONE (section 16
there, and section 12.1 below). All six have the same outline and pins. The two revisions of each speed have the same top layout.
The behaviour at the ports is defined in the Nathdwara-OBF
interface and register model, and the structure, clocking and budgets in the
Nathdwara-OBF specification.

Figures marked *handoff* below were measured by ``make handoff`` and ``make
top-lef-check`` in the checkout of the release run release-14 at
``3d7e9ba``, on the layouts that the run built and signed off. Sign-off
figures name their run.

2 Outline and pins
==================

2.1 Outline
-----------

The block is an L, a 2:1 rectangle with its northeast quarter removed. The
notch is left free on every layer for the index-fetch unit, which must abut
the tile's NoC router there. The origin is the lower-left corner of the
bounding box. The outline figures are listed below (*handoff*, read from the
die area of the routed top).

.. table:: Outline

   ======================  ======================================================
   Figure                  Value
   ======================  ======================================================
   Bounding box            535.68 x 267.84 um (LEF SIZE)
   Notch                   267.84 x 133.92 um, x 267.84 to 535.68, y 133.92 to
                           267.84
   L                       107,607 um2, as two rectangles: 535.68 x 133.92 um at
                           the origin and 267.84 x 133.92 um above its west half
   Corners of the die      6
   ======================  ======================================================

The top's LEF describes the L (section 9.2). Its obstructions and OVERLAP
shapes cover the L and nothing of the notch.

2.2 Pin edges and layers
------------------------

Pins are 0.4 um deep on the notch's inner edges and 0.069 to 0.084 um deep
on the outer edges. The pins of each interface are listed below with their
edge, layers and extent (*handoff*). Signal pins use M4 to M7, and the supply
pins are the M9 straps.

.. table:: Pins of the top

   ====================  =====  =========================  =====================  ============================
   Interface             Pins   Edge                       Layers                 Extent (um)
   ====================  =====  =========================  =====================  ============================
   lane_*                568    west                       M4 (327), M6 (241)     y 106.85 to 152.38
   shrink_*              14     notch, south inner edge    M5 (7)                 x 269.86 to 272.76
                                notch, west inner edge     M4 (7)                 y 135.94 to 138.84
   m_axi_*               358    east, below the notch      M4 (208), M6 (150)     y 2.02 to 113.44
   apb_*                 81     south                      M5 (49), M7 (32)       x 441.31 to 457.46
   scan_in, scan_out     114    south                      M5 (66), M7 (48)       x 128.51 to 533.54
   scan_en               1      south                      M5                     x 266.69
   clk                   1      south                      M7                     x 266.75
   rst_n, presetn, pclk  3      south                      M5, M7, M5             x 274.27 to 274.39
   VDD                   1      82 straps over the L       M9, 1.6 um wide        x 5.08 to 531.56
   VSS                   1      83 straps over the L       M9, 1.6 um wide        x 2.28 to 535.24
   ====================  =====  =========================  =====================  ============================

The seven shrink pins on M5 hold ``shrink_bound[11:7]``, ``shrink_ready``
and ``shrink_valid``, and the seven on M4 hold ``shrink_bound[6:0]``. The
exact shapes are those of the LEF, which the read-back check compares with
the routed DEF pin by pin.

3 Clocks and resets
===================

The block has two clocks and two resets, listed below (Nathdwara-OBF
specification, sections 7.1 and 7.4).

.. table:: Clocks and resets

   =========  ==================================  ==================================================
   Port       Function                            Requirement
   =========  ==================================  ==================================================
   clk        core clock, 1.111 ns (0.9 GHz)      10 ns in shift mode
   pclk       APB clock, 10 ns (100 MHz)          asynchronous to ``clk``, 10 ns in shift mode
   rst_n      core reset, active low              at least 40 ns low, asserted in any phase
   presetn    APB reset, active low               at least 40 ns low, asserted in any phase
   =========  ==================================  ==================================================

Both resets are asserted asynchronously and released through a two-flop
synchronizer inside the block. They may be asserted together or one at a
time. Both clocks must run for at least the minimum length of a reset before
it is released. The 40 ns minimum holds at the rated clocks, and the
interface and register model, section 2.3, gives the minimum at other
frequencies and the times at which either clock may stop. A reset of the
core alone leaves the APB side working, and a reset of the APB side alone
leaves the core working with its registers intact.

The handshake outputs fall with their reset, without a clock edge and
whether or not the clock runs (``lane_ready``, ``shrink_ready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` with ``rst_n``,
``apb_pready`` with ``presetn``). A neighbour that kept running could see
such a fall inside its setup window, so the neighbours must be reset as
follows:

* the four lane sources, the index-fetch unit and the AXI4 slave with
  ``rst_n``,
* the APB master with ``presetn``.

After a scan shift both resets must be asserted before functional use,
because shifting leaves the block in an arbitrary state.

The port budgets of section 4 count from the mean clock arrival at the top's
registers. The chip's clock tree must bring each neighbour's registers to the
same arrival. The measured arrival, midway between early and late, is given
below for each clock and corner (*handoff*, with the extracted wires of the
routed top).

.. table:: Mean clock arrival at the top's registers

   =====  ========  ==========  ========
   Clock  SS        TT          FF
   =====  ========  ==========  ========
   clk    386.5 ps  280.3 ps    220.8 ps
   pclk   241.9 ps  178.5 ps    142.5 ps
   =====  ========  ==========  ========

4 Port budgets
==============

The budgets are the external delays that the block is built for, taken from
the Nathdwara-OBF specification, section 9.3. Every port is timed as driven
by ``BUFx2_ASAP7_75t_R`` and loaded with 2 fF, the clocks and resets
included. A neighbour with a weaker driver, a heavier load or a longer wire
takes the difference out of its own side of the budget. The budgets are
listed below.

.. table:: Port budgets

   ======================  ======  =========  =========================================
   Ports                   Clock   In, out    Note
   ======================  ======  =========  =========================================
   lane_*                  clk     0.45 ns,   ``lane_ready`` is the output
                                   0.50 ns
   shrink_*                clk     0.50 ns,   ``shrink_ready`` takes the lane outputs'
                                   0.50 ns    budget, which the statement of work
                                              leaves open
   m_axi_*                 clk     0.55 ns,   in both modes
                                   0.60 ns
   apb_*                   pclk    4 ns,      in both modes
                                   4 ns
   scan, chains 0 to 55    clk     40%        0.444 ns in ``func``, 4 ns in ``shift``
   scan, chain 56          pclk    40%        4 ns in both modes
   scan_en                 clk     40%        also held constant in each mode
   rst_n                   clk     0 ns       its fall reaches the gated outputs
                                              within 1.0 ns
   presetn                 pclk    0 ns       its fall reaches ``apb_pready`` within
                                              9.0 ns
   ======================  ======  =========  =========================================

Nothing outside samples the scan ports in ``func``. Every output is driven
from a flop, the handshake outputs through the reset AND and
``m_axi_bready`` straight from the core reset synchronizer. Apart from the
resets' fall at the handshake outputs, no path runs combinationally from an
input to an output. Some inputs pass logic before their first flop
(interface and register model, section 3), and the budgets above cover those
paths.

5 AXI4 write master and APB
===========================

The master writes only and has no read channels. Its fixed fields are listed
below.

.. table:: AXI4 master fields

   ====================  ==========================================================
   Field                 Value
   ====================  ==========================================================
   m_axi_awsize          3'b101, 32 bytes a beat
   m_axi_awburst         2'b01, INCR
   m_axi_awlen           0 to 15. A burst never crosses a 512-byte boundary, so
                         it never crosses a 4 KB one.
   m_axi_awid            the AXI_ID register, sampled when a shrink is accepted
   m_axi_awaddr          40 bits, base + 16 x row modulo 2^40, rounded down to 32
                         bytes
   m_axi_wstrb           all set, except 0xFFFF0000 for a lone odd row at the start
                         of a drain and 0x0000FFFF for a lone even row at its end
   m_axi_bready          1 whenever the core is out of reset
   m_axi_bid             not checked
   m_axi_bresp           anything but OKAY is counted in ERROR_COUNT, and the drain
                         goes on
   ====================  ==========================================================

With a slave that is always ready and no update traffic, a drain moves 256
rows in every 129 cycles once it runs, 1.9845 rows a cycle, set by the turn
of the two staging memories (Nathdwara-OBF specification, section 4.5). The
testbench holds the design to that rate, above the interface's floor of one
row a cycle. The rate was measured only with that slave; cycles in which a
slave holds ``m_axi_wready`` low while a beat waits stop the staging reads
and lengthen the drain.

The number of bursts awaiting a response is not limited, so the slave or the
interconnect must accept as many as it offers ready for. The slave may take a
burst's address and data in any order that AXI4 allows (interface and
register model, section 5.3). The master has no AWLOCK, AWCACHE, AWPROT,
AWQOS, AWREGION or user signals, so the interconnect must drive its own
defaults for them, and its read channels must be tied off.

The APB slave has a 12-bit byte address, 32-bit data, wait states and an
error response, and no ``pprot`` or ``pstrb``. An access while the core is in
reset ends with ``apb_pslverr`` and no effect, and so may one that starts
shortly after ``rst_n`` rises. The interface and register model gives the
length of an access in section 3.4 and that window in sections 2.3 and 2.4.

6 Power
=======

The block has one supply pair, VDD and VSS, at 0.63 V for timing sign-off at
SS. Sign-off takes the power, and the static drop from it, at TT (0.70 V,
25 C). The block is fed at bumps on M9, and the chip must place its bumps
where the block was analysed. There are 54 bumps, 27 for each net, in six
rows 43.2 um apart (y = 21.6 um to 237.6 um) over the L. Along a row VDD and
VSS alternate about 43.2 um apart, each bump a 16 um pad over three M9
straps of its net. The top's sign-off configuration lists the source points
under each pad.

The static IR-drop limit of 3% a rail covers the path from the bumps to the
cells. Because the drops of the two levels add, the limit is shared as listed
below (Nathdwara-OBF specification, section 8.3). The chip's drop above the
bumps is outside it.

.. table:: Static IR drop by level

   ======  =====  ========  ============  ======================================
   Level   Share  Base      Change order  Run
   ======  =====  ========  ============  ======================================
   bank    1%     0.24%     0.24%         release-14, sign-off
   top     2%     1.59%     1.59%         release-14, sign-off
   sum     3%     1.83%     1.84%         release-14, ``make signoff``
   ======  =====  ========  ============  ======================================

The drop is computed with 3 mW for each of the 16 row SRAMs and 4 mW for each
of the two staging SRAMs, 56 mW in all, and with the logic's power at TT from
the sustained workload's activity. The macro figures are estimates of the
statement of work.

7 Scan
======

Scan is full, with 57 chains, each in one clock domain. The reset and
crossing synchronizers are the only flops outside the chains, and the SRAMs
are not tested by scan. The chains and their ports are listed below.

.. table:: Scan chains

   ==========  ======  ================================  ===========================
   Chains      Clock   Logic                             Ports
   ==========  ======  ================================  ===========================
   0 to 39     clk     banks, chain 10b + k is chain k   ``scan_in[39:0]``,
                       of ``u_bank<b>``                  ``scan_out[39:0]``
   40 to 55    clk     core logic of the top             ``scan_in[55:40]``,
                                                         ``scan_out[55:40]``
   56          pclk    APB logic                         ``scan_in[56]``,
                                                         ``scan_out[56]``
   ==========  ======  ================================  ===========================

``scan_en`` is 0 in ``func`` and 1 in ``shift``. In ``shift`` both clocks run
at 10 ns. Capture is not a separately timed mode, so at-speed capture is not
supported. Clock gates pass the clock while ``scan_en`` is 1, and shifting
does not depend on the resets. In run release-14 the bank's chains held up
to 370 flops and the top's longest chain 431 (373 and 440 with revision B's
spare flops), and every chain of both levels of every implementation
shifted through on the final routed netlists (``make scan-check``).

8 SRAM views
============

Both SRAM macros, the 256x128 row SRAM in the banks and the 64x256 staging
SRAM at the top, have a typical timing view only. Their timing carries a 10%
derate in place of the 5% OCV derate at every corner. Every path into or out
of an SRAM, in the slow and fast views of both levels too, is therefore an
estimate, and so are the SRAM power figures of section 6.

The kit ships no layout of either SRAM. They are empty cells in the GDS and
black boxes to LVS, and the chip must put the memories' layouts into those
cells.

9 Hand-off views
================

9.1 Views and targets
---------------------

``make handoff`` builds both revisions and the speed grade, and ``make
handoff-base``, ``make handoff-eco`` and ``make handoff-grade`` one each. Each
writes the views of a level into ``build/handoff/<revision>/<level>/``, where
the revision is ``base``, ``eco`` or ``1ghz`` and the level ``obf_bank`` or
``obf``, with a ``manifest.txt`` that
gives the size and SHA-256 of each file. The files of a level are listed
below, with ``<level>`` standing for its name.

.. table:: Hand-off files of one level

   ===========================  =====================================================
   File                         Contents
   ===========================  =====================================================
   ``<level>.gds``              layout. The top's GDS holds the top's layout with
                                the revision's bank layout in each bank cell.
   ``<level>.lef``              abstract. The bank's is the routed partition's, and
                                the top's is the L-shaped abstract of section 9.2.
   ``<level>_slow.lib``,        timing model at SS, TT and FF in ``func``, each
   ``_typ.lib``, ``_fast.lib``  written in a session of its own, from constraints
                                without the port driver
   ``<level>.v``                routed netlist without fillers. The top's
                                instantiates ``obf_bank``, whose netlist is the
                                bank's own.
   ``<level>_slow.spef``,       parasitics of the routed level
   ``_typ.spef``,
   ``_fast.spef``
   ``<level>_func.sdc``,        constraints of each mode as the timer writes them
   ``<level>_shift.sdc``        after reading them on the routed level
   ``manifest.txt``             file, size in bytes and SHA-256 of each file above
   ===========================  =====================================================

The base revision is built from the routed bank and top of the flow, and
make rebuilds them first where their inputs have changed. The change-order
revision takes its bank from the change order's ECO stage (routed database,
DEF, netlist, GDS and the bank's LEF and timing views) and the base top.
Where a file of that bank is missing, ``make handoff-eco`` stops and names
it.

Several points of the views are not obvious:

* The kit's extraction rules hold a single model, so each level has one
  extraction, copied under the name of each corner. The manifest shows the
  three SPEF files equal.
* The timing views are written from constraints without the port driver,
  because the timing model would otherwise count the driver into every arc.
  The SDC files keep it, and they name the driver from the slow library.
* In the SDC files the clocks are propagated, and each port delay refers to
  the register clock pin nearest the mean arrival of its clock, as the
  constraints resolve it on a built tree.
* The top's Liberty holds the banks through the revision's bank views, so
  it differs between the revisions even though the top's layout does not.

9.2 The top's LEF
-----------------

The top's LEF gives the bounding box as its SIZE and describes the L by two
OVERLAP rectangles. It obstructs every layer from the implants to M9 over
those two rectangles only, so the notch is free. The pins are
taken from the routed DEF, on their layers and with their shapes. The
abstract that the router writes covers the whole bounding box on every layer,
and the hand-off rewrites it from the die area of the routed DEF.

The OVERLAP rectangles are read only where the technology LEF defines an
OVERLAP layer. The kit's technology LEF has that layer commented out, and a
reader without it drops the rectangles with a warning, so the chip's
technology LEF must define it.

``make top-lef-check`` reads the LEF back in the place-and-route tool, as the
master of one instance in a scratch design that holds the routed DEF's die
area and pins. It checks the results listed below (*handoff*).

.. table:: Read-back check of the top's LEF

   ========  ==================================================  ===========================
   Check     Condition                                           Result
   ========  ==================================================  ===========================
   outline   the macro's size and placed box equal the DEF's     PASS, 535.68 x 267.84 um
             bounding box
   notch     no obstruction or OVERLAP shape enters the notch    PASS, 42 shapes on 21
             or leaves the box                                   layers
   cover     OVERLAP and each obstructed layer, M1 to M9 at      PASS
             least, cover the L
   pins      each pin of the DEF is in the LEF with its          PASS, 1,142 pins
             direction, layers and shapes, inside the L, and
             the LEF has no other pin
   ========  ==================================================  ===========================

``make top-lef-check-fault`` runs the check on two faulty copies of the LEF,
one with its first M4 obstruction moved into the notch and one without
``shrink_ready``, and passes only if both fail with the finding of their
kind. Its run failed them as follows (*handoff*)::

   FAIL notch: M4 267.840 133.920 535.680 267.840 covers 35869.133 um2 of the notch
   FAIL cover: M4 leaves 71738.266 um2 of the L uncovered (2 shapes)
   FAIL pins: shrink_ready of the DEF is not in the LEF

The abstract that the router writes for the same layout fails the notch check
on all 20 of its layers.

10 Revisions
============

The change order extends the combining match to the write stage and is
built as an ECO on the frozen base (Nathdwara-OBF specification, section
11). The top's layout, its SRAM placement and its clock tree are the same in
both revisions, and the bank keeps its ports, pins, outline and clock tree.
What differs is listed below.

.. table:: Differences between the revisions

   ===================  ==================================  ==========================================
   Item                 Base                                Change order
   ===================  ==================================  ==========================================
   Ports                as in the interface and register    the same ports and pins. ``lane_ready``
                        model                               shows fewer stall cycles, and sums, their
                                                            order and the latency are unchanged.
   Bank layout          routed base bank                    base bank with at most 300 cells moved.
                                                            The plan adds no flop.
   Bank views           from the base bank                  from the change order's bank (netlist,
                                                            GDS, Liberty, SPEF). The LEF keeps the
                                                            base's outline and pins.
   Top layout           routed top                          the same
   Top views            timed with the base bank            Liberty and SDC rewritten with the change
                                                            order's bank views. LEF, netlist and SPEF
                                                            as in the base.
   Top GDS              top with the base bank's layout     top with the change order's bank layout
   ===================  ==================================  ==========================================

11 Speed grade at 1.0 GHz
=========================

The speed grade is the base revision built for a core clock of 1.0 GHz
(Nathdwara-OBF specification, section 13). Its function, ports, behaviour
at the ports, testbench and latency in cycles are the base's. The tile sees
the same macro: the grade's top LEF equals the base's in outline, size and
every pin's direction, layers and shapes, which ``make grade-dropin``
checks. The grade is delivered beside the base and the change order, each
with its own views, and a chip uses the views of the grade that it places.

What differs is listed below.

.. table:: Differences of the speed grade from the base

   =====================  ==================================  ==========================================
   Item                   Base                                Speed grade
   =====================  ==================================  ==========================================
   Core clock             1.111 ns                            1.0 ns; ``pclk`` and scan shift stay at
                                                              10 ns
   Port budgets           section 4                           the same external delays in ns, so every
                                                              core port keeps 111 ps less inside
   Bank port shares       40% in, 60% out                     70% on both sides, inputs no earlier than
                                                              25 ps, held by the top's budget stage and
                                                              checked by ``make boundary-check``
   Power at TT, top       153.1 mW                            170.1 mW
   Static drop, sum       1.83%                               2.06%
   Cells, routed tile     112,453                             113,603
   SLVT share, tile       1.6%                                9.2%
   Views                  ``build/handoff/base/``             ``build/handoff/1ghz/``
   =====================  ==================================  ==========================================

The grade's bank is hardened once with the base's outline and placed four
times at the base's positions. Its Liberty views hold the grade's timing, so
a chip that times the grade must read them, and not the base's. The bumps,
grid and pins are the base's.

11.1 Change order at 1.0 GHz
----------------------------

The grade's change order is the change order of section 10 built as an ECO
on the grade's frozen routed bank, with the same RTL and testbench patches.
Its top layout is the grade's, and its bank keeps the grade bank's ports,
pins, outline and clock tree. It differs from the grade as the change order
differs from the base (section 10), and in one more way: its bank's
``in_valid`` input takes 0.60 ns outside in place of 0.70 ns, so the changed
bank needs ``in_valid`` 0.1 ns earlier than the grade's bank does. The
grade's top delivers it at most 0.394 ns after the mean clock arrival, and
the boundary check holds it there. The changed bank is therefore delivered
for use under the grade's top only, and its views must not be combined with
another top.

12 Revision B
=============

Revision B is the database for a new tapeout: the base's RTL, function,
ports, outline and pins at 0.9 GHz, laid out anew with spare cells and decap
designed in (Nathdwara-OBF specification, section 15). Its top LEF equals
the base top's in outline and every pin, and its bank LEF the base bank's,
which ``make revb-dropin`` checks, so it takes the base's place in the tile
with the same bumps and grid. A chip that
tapes out revision B takes all of its views, never a mix with the base's.
After tapeout, the spares allow a change of wires and vias alone.

What differs from the base is listed below.

.. table:: Differences of revision B from the base

   =====================  ==================================  ==========================================
   Item                   Base                                Revision B
   =====================  ==================================  ==========================================
   Spare cells            none                                groups of 11 spare cells and two tie
                                                              cells in every standard-cell region of
                                                              both levels; see below
   Fill                   plain filler                        decap cells ahead of plain filler
   Bank port budgets      40% in, 60% out, least delays 0     70% (778 ps) on both sides, inputs no
                                                              earlier than 15 ps, outputs held 15 ps,
                                                              checked from the top's side by ``make
                                                              revb-boundary-check``
   Layouts                routed base                         new layouts of both levels; the bank is
                                                              synthesized anew for its budgets
   Views                  ``build/handoff/base/``             ``build/handoff/revb/``, with two more
                                                              files a level (below)
   =====================  ==================================  ==========================================

Each level's hand-off folder adds two files. ``<level>_spares.txt`` lists
every spare cell by group with its cell, place (lower left, in um) and
orientation; the top's list covers the top's own groups, and each bank copy
holds the bank's list at its own place and orientation. ``<level>.lvs.v``
is the netlist for a device-level LVS: it keeps the decap cells and taps
that the logical netlist ``<level>.v`` leaves out, and leaves out only the
plain fillers.

The spare groups are spread over every row region of both levels: the
bank's north strip and central column, and the top's spine, the region
above ``u_bank1`` and the drain column. Every register or gate lies within
20 um (Manhattan) of a spare of each kind. The pictures in the
specification's revision B section and ``doc/images/obf_bank_revb_spares.png``
and ``doc/images/obf_revb_spares.png`` mark them. Every spare input is tied
low through its group's TIELO, the spare outputs are unloaded, and each
spare flop is a leaf of the ``clk`` tree and a member of a scan chain, with
its D tied low. A metal-only change uses them as section 15 of the
specification describes.

The implementations and their views are listed below.

.. table:: Implementations and their views

   ==============================  ===========  =================================  =============================
   Implementation                  Core clock   Bank                               Views
   ==============================  ===========  =================================  =============================
   Base                            1.111 ns     routed base bank                   ``build/handoff/base/``
   Change order                    1.111 ns     ECO on the base bank               ``build/handoff/eco/``
   Speed grade                     1.0 ns       routed grade bank                  ``build/handoff/1ghz/``
   Change order of the grade       1.0 ns       ECO on the grade bank; in_valid    ``build/handoff/1ghz-eco/``
                                                at 0.60 ns outside
   Revision B                      1.111 ns     routed revision B bank, with       ``build/handoff/revb/``
                                                spares and decap
   Revision B1                     1.111 ns     revision B's bank                  ``build/handoff/revb1/obf/``
                                                                                   and revision B's bank views
   Revision C                      1.111 ns     routed revision C bank, SRAM       ``build/handoff/lp/``
                                                clocks gated
   ==============================  ===========  =================================  =============================

12.1 Revision B1
----------------

Revision B1 is a metal-only change of revision B's top that adds STATUS bit
2, DRAIN_DONE (interface description, section 6.4; specification, section
16). Its cells, fill, decap, ports, pins, outline, clock tree and scan
chains are revision B's, and only wires and vias of M2 to M7 and V1 to V6
differ. The bank is revision B's, byte for byte.

A chip that takes revision B1 replaces revision B's top GDS, netlists,
Liberty and parasitics with those of ``build/handoff/revb1/obf/`` and keeps
everything else, as the table below gives. The top's LEF is equal to
revision B's in outline and every pin, which ``make revb1-dropin`` checks,
so the floorplan, bumps and grid stay as they are. The four bank copies
keep revision B's bank views and layout.

.. table:: Views of revision B1 against revision B

   ===========================================  ================================================
   View                                         Revision B1
   ===========================================  ================================================
   ``obf.lef``                                  equal to revision B's (outline and all pins)
   ``obf.gds``                                  new: revision B's with the changed wires and vias
   ``obf.v``, ``obf.lvs.v``                     new: ten spare cells connected
   ``obf_slow.lib``, ``_typ``, ``_fast``        new timing views
   ``obf_slow.spef``, ``_typ``, ``_fast``       new parasitics
   ``obf_func.sdc``, ``obf_shift.sdc``          new: the same constraints, written for the
                                                changed netlist
   ``obf_spares.txt``                           revision B's list; the cells of
                                                ``obf_changes.tsv`` are no longer spare
   ``obf_changes.tsv``                          every pin connection the change made
   ``obf_masks.txt``                            the masks that changed: M2 to M7, V1 to V6
   ``obf_bank`` views and layout                revision B's
   ===========================================  ================================================

The mask list names the masks that a metal-only tapeout of revision B1
makes anew. Every other mask, base layers, M1, V7, M8, V8 and M9 included,
is revision B's. The change used ten spare cells in groups ``spare_g020``
and ``spare_g009``, which are listed in ``obf_changes.tsv`` and are no
longer spare. A later change near them finds some kinds only beyond 20 um
(up to 24.1 um).

12.2 Revision C
---------------

Revision C is revision B laid out again for power (Nathdwara-OBF
specification, section 17). Every SRAM is clocked through a clock gate of
its own on its chip enable, so the SRAMs' clock pins switch only on the
cycles that access them. Its function at the ports, outline, pins, spare
groups, decap, scan chains and bank port budgets are revision B's, and it
keeps the base's STATUS register without revision B1's DRAIN_DONE bit. Both
LEFs are equal to revision B's, byte for byte, which ``make lp-dropin``
checks, so revision C takes revision B's place in the tile with the same
floorplan, bumps and grid.

A chip that tapes out revision C takes all of its views from
``build/handoff/lp/``, never a mix with revision B's, since both levels are
laid out anew. The views of each level are those of revision B, as listed
below.

.. table:: Views of revision C against revision B

   ===========================================  ================================================
   View                                         Revision C
   ===========================================  ================================================
   ``<level>.lef``                              equal to revision B's at both levels
   ``<level>.gds``, ``.v``, ``.lvs.v``          new layouts and netlists, with six SRAM clock
                                                gates and a buffer behind each
   ``<level>_slow.lib``, ``_typ``, ``_fast``    new timing views
   ``<level>_slow.spef``, ``_typ``, ``_fast``   new parasitics
   ``<level>_func.sdc``, ``<level>_shift.sdc``  revision B's constraints, written for the new
                                                netlists
   ``<level>_spares.txt``                       revision B's groups at revision B's places
   ===========================================  ================================================

The power at TT on the sustained workload falls from 30.6 mW to 23.9 mW a
bank and from 153.6 mW to 122.4 mW for the top with its banks, and the
static drop of the top from 1.59% to 1.24%. The gated SRAM
clocks change no port timing model beyond the relayout's own spread. The
top's worst setup path, as in revision B, is the staging SRAMs' enable from
``m_axi_wready``, which keeps +106.2 ps at SS against its 0.55 ns input
budget. A budget stage of the top's flow holds it to revision B's bank
budgets (specification, section 9.4), which it meets with at least
33.9 ps on the latest side and 10.2 ps on the earliest.
These figures are those of the release run release-14 (specification,
section 17.8).

13 Status
=========

Every implementation was signed off in the release run release-14 from a
clean checkout of ``3d7e9ba``: SIGNOFF PASS for ``obf_bank``, ``obf``,
``obf_bank-eco``, ``obf-eco``, ``obf_bank_1ghz``, ``obf_1ghz``,
``obf_bank_1ghz-eco``, ``obf_1ghz-eco``, ``obf_bank-revb``, ``obf-revb``,
``obf-revb1``, ``obf_bank_lp`` and ``obf_lp`` in one ``make signoff``, each
compared with the sign-off record, and every own check passed. Every top
carries the mended AXI4 master and was laid out again; every bank is byte
for byte that of release-12. ``make handoff`` built the views of all seven
in the same checkout. Each change order's bank LEF is byte for byte its
base's, revision B's top LEF is byte for byte the base top's, revision B1's
top LEF is byte for byte revision B's, and both of revision C's LEFs are
byte for byte revision B's. The top's GDS differs between two builds by its
time stamp, so its SHA-256 in the manifest names one build, not the layout
alone.
