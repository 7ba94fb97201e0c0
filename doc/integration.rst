=====================================
Nathdwara-OBF chip integration notes
=====================================

1 Design
========

Nathdwara-OBF is the output buffet of one sparse-dense tile. It accumulates
FP32 updates from four lanes into a tile of 4,096 rows and drains finished
rows over a 256-bit AXI4 write master when the tile's index-fetch unit sends
a shrink command. Registers are reached over APB. The block is built in ASAP7
and is delivered as one hardened macro, ``obf``, which contains four copies
of the hardened bank partition ``obf_bank``. The chip sees only ``obf``.

The behaviour at the ports is defined in the Nathdwara-OBF interface and
register model, and the structure, clocking and budgets in the Nathdwara-OBF
specification. These notes collect what the chip must provide and what it
receives.

2 Clocks and resets
===================

The block has two clocks and two resets, listed below.

.. table:: Clocks and resets

   =========  ===================================  =============================================
   Port       Function                             Requirement
   =========  ===================================  =============================================
   clk        core clock, 1.111 ns (0.9 GHz)       10 ns in shift mode
   pclk       APB clock, 10 ns (100 MHz)           asynchronous to ``clk``, 10 ns in shift mode
   rst_n      core reset, active low               at least 40 ns low, any phase
   presetn    APB reset, active low                at least 40 ns low, any phase
   =========  ===================================  =============================================

Both resets are asserted asynchronously and released through a two-flop
synchronizer inside the block. They may be asserted together or one at a time.
Both clocks must run while either reset is low, because the 40 ns minimum
counts clock edges on both sides of the register handshake. A reset of the
core alone leaves the APB side working, and a reset of the APB side alone
leaves the core working with its registers intact.

The handshake outputs fall with their reset, without a clock edge
(``lane_ready``, ``shrink_ready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` with ``rst_n``, ``apb_pready`` with ``presetn``). A
neighbour that kept running could see such a fall inside its setup window.
The neighbours must therefore be reset as follows:

* the four lane sources, the index-fetch unit and the AXI4 slave with
  ``rst_n``,
* the APB master with ``presetn``.

After any scan shift, both resets must be asserted before functional use,
because shifting leaves the block in an arbitrary state.

3 Ports, budgets and edges
==========================

The budgets below are the external delays that the block is built for,
counted from the mean clock arrival at the block's registers. The chip's clock
tree must deliver the neighbours' clocks balanced to that arrival. The
insertion delay inside the block will be reported with the views. Every port
is timed as driven by ``BUFx2_ASAP7_75t_R`` and loaded with 2 fF. A neighbour
with a weaker driver, a heavier load or a longer wire takes the difference
out of its own side of the budget.

.. table:: Port budgets and edges

   ==================  ======  =========  ==========  =============================================
   Ports               Clock   In         Out         Edge
   ==================  ======  =========  ==========  =============================================
   lane_*              clk     0.45 ns    0.50 ns     west, from the spine to the north edge
   shrink_*            clk     0.50 ns    0.50 ns     inner edges of the notch, at its corner
   m_axi_*             clk     0.55 ns    0.60 ns     east, below the notch
   apb_*               pclk    4 ns       4 ns        south, under the drain column at the east end
   scan_in, scan_out   own     40%        40%         south, beside the banks' chains
   scan_en             clk     40%        none        south, near the middle
   clk, pclk           none    none       none        south, near the middle
   rst_n, presetn      own     0 ns       none        south, near the middle
   ==================  ======  =========  ==========  =============================================

The specification gives no budget for ``shrink_ready``, so it is built for
0.50 ns, as ``lane_ready`` is. The scan ports and ``scan_en`` have 40% of
their clock's period outside in both modes, which is 0.444 ns on ``clk`` in
``func`` and 4 ns in ``shift`` and on ``pclk`` (chain 56). Nothing outside
samples the scan ports in ``func``. ``scan_en`` is held constant in each mode.
The asynchronous fall of each reset reaches its gated outputs within one
period of its clock.

The block is an L, a 2:1 rectangle of 535.68 x 267.84 um with its northeast
quarter (267.84 x 133.92 um) left free for the index-fetch unit, which must
abut the tile's NoC router. These are the figures of the first top placement
(commit ``3ec15f0``). The shrink pins face that unit on the notch's inner
edges. Exact pin positions will be given by the top's LEF view, which is not
built yet.

Every output is driven from a flop, the handshake outputs through the reset
AND and ``m_axi_bready`` straight from the core reset synchronizer. Every
input goes to a flop before other logic. No path runs combinationally from an
input to an output.

4 AXI4 write master
===================

The master writes only and has no read channels. Its fixed fields are listed
below.

.. table:: AXI4 master fields

   ====================  ==========================================================
   Field                 Value
   ====================  ==========================================================
   m_axi_awsize          3'b101, 32 bytes a beat
   m_axi_awburst         2'b01, INCR
   m_axi_awlen           0 to 15. A burst never crosses a 512-byte boundary, so
                         never a 4 KB one.
   m_axi_awid            the AXI_ID register, sampled when a shrink is accepted
   m_axi_awaddr          40 bits, base + 16 x row, rounded down to 32 bytes
   m_axi_wstrb           all set, except 0xFFFF0000 for a lone odd row at the start
                         of a drain and 0x0000FFFF for a lone even row at its end
   m_axi_bready          1 whenever the core is out of reset
   m_axi_bid             not checked
   m_axi_bresp           anything but OKAY is counted in ERROR_COUNT, and the drain
                         goes on
   ====================  ==========================================================

The number of bursts awaiting a response is not limited, so the slave or the
interconnect must accept as many as it offers ready for. A write address goes
out at most every other cycle, and always before the first beat of its burst,
which is offered at the second edge after the address is accepted at the
earliest. The other beats of a burst follow back to back while the slave is
ready. The master has no AWLOCK, AWCACHE, AWPROT, AWQOS, AWREGION or user
signals, so the interconnect must drive its own defaults for them, and its
read channels must be tied off.

5 APB
=====

The APB slave has a 12-bit byte address, 32-bit data and wait states
(``apb_pready``) with an error response (``apb_pslverr``). It has no
``pprot`` or ``pstrb``. Every register lives in the core clock domain, so an
access takes at least four ``pclk`` cycles. While the core is in reset, and
for up to three ``pclk`` cycles after ``rst_n`` rises, accesses end with
``apb_pslverr`` and no effect.

6 Scan and modes
================

The block has two modes, functional (``func``) and scan shift (``shift``).
Scan is full, with 57 chains of at most 600 flops, each in one clock domain.
The scan ports are listed below.

.. table:: Scan ports

   ==========  =====  =====  ==============================================================
   Port        Dir    Bits   Use
   ==========  =====  =====  ==============================================================
   scan_en     in     1      0 in ``func``, 1 in ``shift``
   scan_in     in     57     chains 0 to 39 in the banks (bank *b* holds 10 *b* to
                             10 *b* + 9), 40 to 55 in the top's core logic on ``clk``, 56 in
                             the APB logic on ``pclk``
   scan_out    out    57     the same chains
   ==========  =====  =====  ==============================================================

In ``shift`` both clocks run at 10 ns. Capture is not a separately timed
mode, so at-speed capture is not supported. Clock gates pass the clock while
``scan_en`` is 1. The reset and crossing synchronizers are the only flops
outside the chains. Shifting does not depend on the resets. The SRAMs are not
tested by scan.

7 Power
=======

The block has one supply pair (VDD and VSS). The banks' grid runs on M1, M2,
M5 and M6. The top adds straps on M7, M8 and M9, and M8 and M9 carry power
only. The block is fed at bump points on M9. The static IR-drop limit of 3%
a rail covers the path from those bump points to the cells, split as 1% in
the banks and 2% at the top, so the chip's drop above the bumps is outside
it.

The macro power used for the drop is 3 mW for each of the 16 row SRAMs and
4 mW for each of the two staging SRAMs, 56 mW in all. These figures are
estimates, because both SRAMs have a typical timing view only. The logic
power will come from the sustained workload's activity. The first estimate of
the drop at the top is given in the specification, section 8.3. The top's LEF
is to obstruct M1 to M7 over the whole outline, and M8 and M9 carry its
straps, so chip wires must not cross the block.

8 Hand-off views
================

The block is to hand chip integration the views listed below, for the base
revision and for the change-order revision. The table gives what the flow
builds today, from a clean checkout into the build folder.

.. table:: Hand-off views

   ========  ===================================================  ====================================
   View      Contents                                             Target, file in the build folder
   ========  ===================================================  ====================================
   GDS       merged layout of ``obf`` with its four banks         ``make top-gds``, ``obf/6_final.gds``
   LEF       abstract of ``obf``: pins, obstructions on M1 to     ``make top-views``, ``obf/views/``
             M7                                                   ``obf.lef``
   Liberty   timing model of ``obf`` at SS, TT and FF in          ``make top-views``,
             ``func``, one corner a session                       ``obf/views/obf_{slow,typ,fast}.lib``
   Netlist   Verilog of the routed ``obf`` and ``obf_bank``       ``make top-final``, ``obf/6_final.v``
                                                                  and ``obf_bank/6_final.v``
   SPEF      parasitics of each level                             ``obf/6_final.spef``,
                                                                  ``obf_bank/6_final.spef``
   SDC       constraints of ``func`` and ``shift``                ``constraints/``, one file a level
   ========  ===================================================  ====================================

``make views`` builds them all for the base revision. The LEF gives the
bounding box of the L as its size and does not yet describe the notch, so the
tile must keep the index-fetch unit's area clear by the floorplan of this
document rather than by the LEF. No view of the change-order revision exists
yet.

9 Status
========

The RTL, the testbench, the constraints of both modes and the flow to GDS of
both levels are written and run. Both levels have passed their whole
sign-off. The measured figures are given in the
specification, section 12. The change order awaits the customer's approval
and is not yet built.
