==========================================
Nathdwara-OBF interface and register model
==========================================

1 Design
========

Nathdwara-OBF is the output buffet of one sparse-dense tile. It holds an
output tile of 4,096 rows, each row four FP32 values, and adds every update
that arrives on its four lanes into the row that the update names. When the
tile's index-fetch unit sends a shrink command, the buffet writes the rows up
to the command's bound to memory over a 256-bit AXI4 write master and clears
them. Configuration and counters are reached over APB on a clock of their
own.

This document states what is seen at the ports and registers. It is complete
enough to build a testbench from, and every rule that a test needs is given
here once. Internal structure is described in the specification.

2 Clocks and resets
===================

The buffet has two clocks and two resets. Each reset is asserted
asynchronously and released synchronously inside the buffet.

.. table:: Clocks and resets

   =========  =========  ===========  ===========================================
   Port       Direction  Frequency    Use
   =========  =========  ===========  ===========================================
   clk        in         900 MHz      core: lanes, shrink, AXI4, tile store
   pclk       in         100 MHz      APB, asynchronous to clk
   rst_n      in         --           core reset, active low
   presetn    in         --           APB reset, active low
   =========  =========  ===========  ===========================================

2.1 Core reset
--------------

While ``rst_n`` is low, and until the second rising edge of ``clk`` after it
rises, the core is in reset. During that time:

* ``lane_ready``, ``shrink_ready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
  ``m_axi_bready`` are 0. They fall with ``rst_n`` itself, without waiting for
  a clock edge.
* No lane update, shrink command, AXI4 write or response is accepted.
* Every row of the tile reads as +0.0 afterwards (every first-touch bit is
  cleared), the drain pointer is 0, every counter and status bit is 0,
  the base address is 0 and the AXI ID is 0.
* APB accesses end with ``apb_pslverr`` = 1 and no effect (section 6.3).

A core reset in mid-traffic discards every update that has been accepted and
every row that is being drained. The AXI slave, the lane sources and the
index-fetch unit must be reset with ``rst_n``, because the ready outputs
fall asynchronously: a source that kept running could see ``lane_ready`` or
``shrink_ready`` fall inside its setup window and capture a mixed word.

2.2 APB reset
-------------

While ``presetn`` is low, and until the second rising edge of ``pclk`` after
it rises, the APB side is in reset, and ``apb_pready`` is 0 (it falls with
``presetn``). The core keeps working: updates, drains and AXI4 writes go on
unchanged, and every register keeps its value. The APB master must be reset
with ``presetn``.

A register write that is in progress when ``presetn`` falls is either done
whole or not at all. No register ever takes part of a write.

2.3 Reset length and clock stops
--------------------------------

Each reset must stay low for at least 40 ns. The figure is the longest of
what the resets must clear:

* The core status seen by the APB side passes a two-flop synchronizer into
  ``pclk``, and the register handshake needs one more ``pclk`` edge to see
  that the core has left its request idle: three ``pclk`` periods (30 ns).
* The APB request seen by the core passes a two-flop synchronizer into
  ``clk``: two ``clk`` periods (2.2 ns).

A reset may fall just after a ``pclk`` edge, so that the first edge which
sees it comes nearly a period later. One more period covers that, which
gives 40 ns, four ``pclk`` periods or 36 ``clk`` periods.

These figures are for the rated clocks of 900 MHz and 100 MHz. At other
frequencies each reset must last at least four ``pclk`` periods and 36
``clk`` periods, and the window of section 2.4 after ``rst_n`` rises is four
``pclk`` cycles plus two ``clk`` cycles.

Both clocks must run for at least the minimum length of a reset before it is
released. The outputs of section 2.1 fall with ``rst_n`` whether or not
``clk`` runs. Both resets may be asserted together or one at a time, in any
phase of either clock.

Outside a reset, ``clk`` may stop at any time, and ``pclk`` while the APB is
idle. No transfer is lost and every register keeps its value, and an APB
access that starts or is in progress while ``clk`` is stopped completes once
both clocks run.

2.4 Access after a reset
------------------------

* Lanes and shrink: ``lane_ready`` and ``shrink_ready`` rise within four
  rising edges of ``clk`` after ``rst_n`` rises. A source that offers an
  update in the first cycle after the reset holds it until ready is seen.
* APB after ``presetn``: an access that starts in the first ``pclk`` cycle
  after ``presetn`` rises is held with ``apb_pready`` = 0 until the APB side
  leaves reset, then completes normally.
* APB after ``rst_n``: an access that starts within three ``pclk`` cycles
  after ``rst_n`` rises (at the rated clocks, section 2.3) may end with
  ``apb_pslverr`` = 1 and no effect, as if the core were still in reset. A
  later one completes normally.

3 Ports
=======

Every output is driven from a flip-flop, except that the handshake outputs
named in section 2 are also gated by the reset. Apart from their fall with
the reset, no path runs combinationally from an input to an output. The
inputs listed below pass logic before their first flip-flop, and the port
budgets of the chip integration notes, section 4, cover those paths.

.. table:: Inputs with logic before their first flip-flop

   =========================  =========================================================
   Input                      Logic before the first flip-flop
   =========================  =========================================================
   lane_valid                 next state of the lane group FIFO and of ``lane_ready``,
                              update and stall counts
   shrink_valid               command acceptance, DRAIN_BUSY and the place of the drain
                              marker in the lane group FIFO (in revision B1 also
                              DRAIN_DONE)
   m_axi_awready              next state of ``m_axi_awvalid``
   m_axi_wready               move of the staged beat to the write data register, the
                              staging SRAMs' read enable (in revision C also their clock
                              gates' enable), the read pointers, the release of a
                              staging SRAM and the end of a drain
   m_axi_bvalid, m_axi_bresp  AXI error flag
   apb_psel, apb_penable      APB access sequence and the load of the held address and
                              data
   scan_en                    test enable of every clock gate
   =========================  =========================================================

Every other input reaches a flip-flop directly or through that flip-flop's
load select, and each reset goes to its synchronizer.

3.1 Lanes
---------

Each of the four lanes carries one update a transfer. Lane *l* uses the
bits given below.

.. table:: Lane ports

   =================  =====  =====  ===========================================
   Port               Dir    Bits   Function
   =================  =====  =====  ===========================================
   lane_valid         in     4      bit *l*: lane *l* offers an update
   lane_row           in     48     bits [12l+11:12l]: row index of lane *l*
   lane_data          in     512    bits [128l+127:128l]: four FP32 values
   lane_ready         out    4      all four bits are equal
   =================  =====  =====  ===========================================

A transfer takes place on lane *l* at a rising edge of ``clk`` where
``lane_valid[l]`` and ``lane_ready[l]`` are both 1. The source must hold its
row and data while ``lane_valid`` is 1 and ``lane_ready`` is 0. Element *j*
of a lane's data (bits [32j+31:32j] of its 128 bits) is added into element
*j* of the row.

3.2 Shrink command
------------------

.. table:: Shrink ports

   =================  =====  =====  ===========================================
   Port               Dir    Bits   Function
   =================  =====  =====  ===========================================
   shrink_valid       in     1      the index-fetch unit offers a command
   shrink_bound       in     12     last row to drain
   shrink_ready       out    1      the buffet can take a command
   =================  =====  =====  ===========================================

A command is accepted at a rising edge of ``clk`` where ``shrink_valid`` and
``shrink_ready`` are both 1.

3.3 AXI4 write master
---------------------

The master writes only. It has no read channels, and it has no AWLOCK,
AWCACHE, AWPROT, AWQOS, AWREGION or user signals. The interconnect ties
them to 0 (normal, non-bufferable, unprivileged, secure data access).

.. table:: AXI4 ports

   =================  =====  =====  ===========================================
   Port               Dir    Bits   Function
   =================  =====  =====  ===========================================
   m_axi_awvalid      out    1      write address valid
   m_axi_awready      in     1      write address ready
   m_axi_awid         out    4      the AXI_ID register
   m_axi_awaddr       out    40     byte address of the first beat
   m_axi_awlen        out    8      beats in the burst, less one (0 to 15)
   m_axi_awsize       out    3      always 3'b101 (32 bytes a beat)
   m_axi_awburst      out    2      always 2'b01 (INCR)
   m_axi_wvalid       out    1      write data valid
   m_axi_wready       in     1      write data ready
   m_axi_wdata        out    256    two rows
   m_axi_wstrb        out    32     byte strobes
   m_axi_wlast        out    1      last beat of a burst
   m_axi_bvalid       in     1      write response valid
   m_axi_bready       out    1      1 whenever the core is out of reset
   m_axi_bid          in     4      not used
   m_axi_bresp        in     2      response, OKAY is 2'b00
   =================  =====  =====  ===========================================

3.4 APB
-------

.. table:: APB ports

   =================  =====  =====  ===========================================
   Port               Dir    Bits   Function
   =================  =====  =====  ===========================================
   apb_psel           in     1      select
   apb_penable        in     1      access phase
   apb_pwrite         in     1      1 for a write
   apb_paddr          in     12     byte address
   apb_pwdata         in     32     write data
   apb_prdata         out    32     read data, valid while apb_pready is 1
   apb_pready         out    1      ends the access
   apb_pslverr        out    1      error, valid while apb_pready is 1
   =================  =====  =====  ===========================================

The protocol is AMBA APB3, with wait states (``apb_pready``) and error
responses (``apb_pslverr``), and without ``pprot`` or ``pstrb``. An access
that reaches the core takes at least four ``pclk`` cycles, because every
register lives in the core clock domain. One refused because the core is in
reset (section 6.3) can end after two. Between responses ``apb_prdata`` and
``apb_pslverr`` hold the values of the last response, and both are 0 from
the APB reset until the first response after it.

3.5 Scan
--------

.. table:: Scan ports

   =================  =====  =====  ===========================================
   Port               Dir    Bits   Function
   =================  =====  =====  ===========================================
   scan_en            in     1      0 in functional mode, 1 in shift mode
   scan_in            in     57     chain inputs
   scan_out           out    57     chain outputs
   =================  =====  =====  ===========================================

Chains 0 to 39 run through the bank partitions (bank *b* holds chains
10b to 10b+9), chains 40 to 55 through the core logic of the top, and chain
56 through the APB logic on ``pclk``. ``scan_en`` must be 0 in functional
operation. In shift mode both clocks run at 100 MHz. Shifting leaves the
state undefined, so both resets must be applied before functional use. The
chains are stitched after synthesis, so in the RTL the scan outputs are 0.

4 Updates
=========

4.1 Rows and sums
-----------------

The tile holds rows 0 to 4,095 (``ROWS_PER_BANK`` = 1,024 rows in each of
four banks, the built value). Row *r* lives in bank ``r[1:0]`` at local
row ``r[11:2]``. Every row reads as +0.0 in all four elements after the
core reset and after the row has been drained.

Each accepted update adds its four values into its row, element by element,
in FP32 (section 4.3). Updates to one row are added in the order in which
they were accepted. Updates accepted at the same edge are ordered by lane
index, lane 0 first. This order makes every sum bit-reproducible: for a
given sequence of transfers the drained values are exactly determined.

The first update of a row after reset or after a drain is added to +0.0. So
a row whose first update carries -0.0 in an element reads +0.0 there.

4.2 Flow control
----------------

``lane_ready`` depends only on the buffet's state. Ready may be 0 for any
number of cycles. The buffet accepts up to four updates a cycle. With all
four lanes valid and rows drawn uniformly at random, it accepts at least
2.0 updates a cycle on average (section 9).

An update that is not accepted has no effect. Updates that name the same row
in the same cycle are legal.

4.3 FP32 addition
-----------------

Each element is an IEEE 754 binary32 value. Addition follows the standard
with round to nearest, ties to even, and with these exceptions:

* A subnormal input is read as a zero of its own sign.
* A result whose magnitude is below 2^-126 is written as a zero of the
  exact result's sign. Such a result is always exact, so rounding does not
  enter.
* Every NaN result is the quiet NaN 0x7FC00000. A NaN input gives this NaN,
  whatever its payload, and so does the sum of +Inf and -Inf.
* An exact zero sum of operands of opposite signs is +0.0. The sum of -0.0
  and -0.0 is -0.0.
* A finite result too large for binary32 is the infinity of its sign.

No flag is raised.

5 Shrink and drain
==================

5.1 Commands
------------

The buffet keeps a drain pointer *P*, which is 0 after the core reset. A
command with bound *B* is accepted only while ``shrink_ready`` is 1.

* If *B* is at least *P*, rows *P* to *B* are drained in ascending order and
  *P* becomes *B* + 1 (0 after *B* = 4,095). DRAIN_POINTER reads the new
  value no later than the edge at which ``shrink_ready`` rises again.
* If *B* is below *P*, nothing is drained. ERROR_COUNT is incremented,
  STATUS.BOUND_ERROR is set, and *P* is unchanged.

``shrink_ready`` falls only at the edge that accepts a command, and with
``rst_n`` (section 2.1). After a bound error it rises again within two
cycles. After a drain it stays 0 until the drain's last beat has been
accepted on the write data channel, and rises no later than eight cycles
after that. A drain's base address is held until its
last beat, so no command may start before then. No command is ever taken
twice or lost.

Every row from *P* to *B* is drained, whether or not it was updated, and
every drained row is then cleared to +0.0.

5.2 What a drain contains
-------------------------

A drained row holds the sum of every update to that row accepted at or
before the edge that accepted the shrink command, and accepted after the
previous drain of that row (or after reset). Updates accepted at the same
edge as the command are included.

An update accepted after the command, for a row from *P* to *B* of a drain
that is still pending, is an interface error. It is added into exactly one
of the two: the drained value of its row, or the row's next sum. Which of
the two is free. Updates to rows outside *P* to *B* that are accepted while
a drain is pending are ordinary traffic and are summed exactly.

5.3 AXI4 writes
---------------

The base address is the value of BASE_HI and BASE_LO when the command is
accepted. Its bits [4:0] are 0. Row *r* is written at byte address
base + 16 *r*, modulo 2^40, element *j* at bytes 4 *j* to 4 *j* + 3,
little-endian. So a beat at an address that is a multiple of 32 holds an
even row in ``m_axi_wdata[127:0]`` and the next odd row in
``m_axi_wdata[255:128]``.

A drain of rows *P* to *B* covers beats from address base + 16 *P* rounded
down to a multiple of 32, to base + 16 *B* rounded down likewise. Where *P*
is odd, the first beat carries only row *P* and ``m_axi_wstrb`` is
0xFFFF0000. Where *B* is even, the last beat carries only row *B* and
``m_axi_wstrb`` is 0x0000FFFF. Every other beat has all strobes set. Bytes
without a strobe are 0.

Beats are grouped into INCR bursts. A burst ends at the drain's last beat or
where the next beat's address is a multiple of 512, so no burst is longer
than 16 beats, none crosses a 4 KB boundary and none wraps at 2^40. Bursts
are issued in ascending row order. ``m_axi_awvalid`` of each burst rises no
later than ``m_axi_wvalid`` of its first beat, and beats follow in row order.
The first beat does not wait for ``m_axi_awready``, so the slave may take a
burst's address and data in either order. The number of bursts that await
their responses is not limited.

Each write response with ``m_axi_bresp`` other than OKAY increments
ERROR_COUNT and sets STATUS.AXI_ERROR. The drain goes on, and the rows are
cleared all the same. ``m_axi_bid`` is not checked.

AXI4 back-pressure of any length stops the drain without losing a row.
Updates to other rows are still accepted while the drain is stopped, until
the buffet's queues fill.

5.4 Drain rate
--------------

With the lanes idle and the AXI slave always ready, a drain of the whole
tile moves at least one row a cycle (section 9).

6 Registers
===========

6.1 Register map
----------------

Every register is 32 bits wide and lives in the core clock domain. Offsets
are byte addresses on ``apb_paddr``. Bits not listed read as 0 and ignore
writes.

.. table:: Registers

   ======  ===============  ======  =====================================================
   Offset  Name             Access  Contents
   ======  ===============  ======  =====================================================
   0x000   ID               RO      0x4F424601
   0x004   STATUS           RW1C    bit 0 BOUND_ERROR, bit 1 AXI_ERROR (sticky);
                                    bit 8 DRAIN_BUSY (read-only, 1 from a command's
                                    acceptance until ``shrink_ready`` rises,
                                    bound errors included)
   0x008   BASE_LO          RW      bits [31:5]: base address bits [31:5]
   0x00C   BASE_HI          RW      bits [7:0]: base address bits [39:32]
   0x010   AXI_ID           RW      bits [3:0]: ``m_axi_awid``
   0x014   DRAIN_POINTER    RO      bits [11:0]: the drain pointer *P*
   0x020   UPDATE_COUNT     RO/WC   updates accepted on all lanes
   0x024   ROW_COUNT        RO/WC   rows drained (taken from the bank partitions)
   0x028   STALL_COUNT      RO/WC   cycles with a lane valid and ``lane_ready`` 0
   0x02C   SHRINK_COUNT     RO/WC   shrink commands accepted, bound errors included
   0x030   ERROR_COUNT      RO/WC   bound errors plus AXI error responses
   ======  ===============  ======  =====================================================

RW1C bits are cleared by writing 1 and keep their value when 0 is written. An
RO/WC counter is read-only, and any write clears it to 0, whatever the data.
Reads never change a register. Counters are 32
bits and wrap. STALL_COUNT counts cycles out of reset only.

A register write takes effect at one ``clk`` edge during its access, the same
for every register. UPDATE_COUNT, STALL_COUNT and SHRINK_COUNT take their
event at the first ``clk`` edge after the edge of the transfer or stalled
cycle that makes it, and so do ERROR_COUNT and STATUS.AXI_ERROR for an AXI
error response. A bound error counts in ERROR_COUNT and sets
STATUS.BOUND_ERROR at the second edge after the command's acceptance. A
drained row counts in ROW_COUNT at an edge between its command's acceptance
and its write beat.

A counter event at the edge of a clearing write is lost. A status event at
the edge of a clearing write leaves the bit set.

6.2 Changes of configuration
----------------------------

BASE_LO, BASE_HI and AXI_ID may be written at any time. A drain uses the
values sampled when its command was accepted, so a write during a drain
takes effect from the next command. A write that takes effect at the edge
that accepts a command is not seen by that drain. A command accepted between
the writes of BASE_LO and BASE_HI uses the new low and the old high half, so
software changes the base only while no command can arrive.

6.3 Access errors
-----------------

An access ends with ``apb_pslverr`` = 1 and no effect when:

* ``apb_paddr`` names no register, or its bits [1:0] are not 0,
* it writes ID or DRAIN_POINTER,
* the core is in reset, as seen by the APB side (section 2.4).

A read that ends with an error returns 0 on ``apb_prdata``.

6.4 STATUS of revision B1
-------------------------

Revision B1 adds DRAIN_DONE to STATUS. Every other register and bit is as
above.

.. table:: STATUS in revision B1

   ======  ===============  ======  =====================================================
   Offset  Name             Access  Contents
   ======  ===============  ======  =====================================================
   0x004   STATUS           RW1C    bit 0 BOUND_ERROR, bit 1 AXI_ERROR, bit 2 DRAIN_DONE
                                    (sticky); bit 8 DRAIN_BUSY (read-only, 1 from a
                                    command's acceptance until ``shrink_ready`` rises,
                                    bound errors included)
   ======  ===============  ======  =====================================================

DRAIN_DONE is set at the edge at which DRAIN_BUSY falls, for every accepted
command, bound errors included, and keeps the rules of the other RW1C bits.
A STATUS read therefore never returns DRAIN_BUSY = 0 and DRAIN_DONE = 0
after a command has ended and before software has cleared the bit. A core
reset clears it, the APB reset alone does not.

7 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one row,
memory or resource.

.. table:: Outcomes of concurrent requests

   ===============================================  ===============================================
   Case                                             Outcome
   ===============================================  ===============================================
   Two updates to one row, any distance apart       added in acceptance order, lane order within
                                                    a cycle
   Four updates to one row in one cycle             added in lane order
   Updates to rows in one memory macro              each row exact, no effect on ordering
   Update and drain of its row, update accepted     the update is in the drained value
   at or before the command's edge
   Update to a row of a pending drain, accepted     interface error: in the drained value or the
   after the command's edge                         row's next sum, exactly one, which is free
   Update to a row outside the pending drain        summed exactly, as ordinary traffic
   Shrink while a drain is pending                  not possible: ``shrink_ready`` is 0
   Shrink and updates at the same edge              the updates are in the drain
   Two drains of one row (bounds wrap)              the second holds only updates after the first
   APB access while the core is in reset            no effect, ``apb_pslverr`` = 1
   APB write completing as ``rst_n`` falls          may end OKAY; the reset then sets the
                                                    register to its reset value
   APB write interrupted by ``presetn``             done whole or not at all
   APB write to a counter and a counter event       counter reads 0 afterwards (event lost)
   APB write of STATUS and a status event           bit stays set
   AXI back-pressure during a drain                 drain stops, no row lost, updates go on
   AXI error response                               counted, drain goes on
   ===============================================  ===============================================

8 Bank partition ports
======================

The bank partition ``obf_bank`` is placed four times. Its ports are listed
below. They are seen only inside the buffet, but the testbench observes
them at ``u_bank0`` when the partition is checked where it stands.

.. table:: Bank partition ports

   ==================  =====  =====  ==========================================================
   Port                Dir    Bits   Function
   ==================  =====  =====  ==========================================================
   clk                 in     1      core clock
   rst_n               in     1      synchronous reset from the top's synchronizer, active low
   scan_en             in     1      shift enable
   scan_in             in     10     chain inputs
   scan_out            out    10     chain outputs
   in_valid            in     1      an update or a drain marker
   in_marker           in     1      1 for a drain marker
   in_row              in     10     local row; for a marker the first local row to drain
   in_data             in     128    four FP32 values; for a marker, bits [9:0] the last
                                     local row and bit 10 set when the bank has no row to drain
   in_credit           out    1      one cycle for each ingress entry freed
   drain_valid         out    1      a drained row
   drain_row           out    10     its local row
   drain_data          out    128    its four values
   drain_credit        in     1      one cycle for each drain-buffer entry freed by the top
   ==================  =====  =====  ==========================================================

The top holds eight ingress credits for each bank after reset, spends one for
each update or marker sent, and gets one back for each ``in_credit`` pulse.
The bank holds four drain credits after reset, spends one for each row it
drains and gets one back for each ``drain_credit`` pulse.

Every output of the partition is driven from a flip-flop, and no path runs
combinationally from an input to an output. Before its first flip-flop,
``in_valid`` passes the ingress FIFO's slot decode, pointer and count logic,
the ingress register's load with its clock gate's enable, and the credit
return. ``in_marker``, ``in_row`` and ``in_data`` pass the FIFO's bypass to
the ingress register, and ``scan_en`` reaches the test enable of every clock
gate. The bank port budgets of the specification, section 9.4, cover those
paths.

9 Figures
=========

The testbench prints two figures, which the specification bounds.

.. table:: Measured figures

   =====================  =====================================================  =======
   Figure                 Measurement                                            Limit
   =====================  =====================================================  =======
   updates_per_cycle      all lanes valid, rows uniformly random, accepted       >= 2.0
                          updates over 20,000 cycles after 2,000 cycles of
                          warm-up
   drain_rows_per_cycle   full-tile drain, lanes idle, AXI slave always ready:   >= 1.0
                          3,072 divided by the cycles between the first beats
                          holding rows 512 and 3,584
   =====================  =====================================================  =======

An update that meets no contention reaches its SRAM write at the 11th
``clk`` edge, counting the edge that accepts it at the lane port as the
first. The limit is 12.
