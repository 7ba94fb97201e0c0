===========================
Nathdwara-OBF specification
===========================

1 Design
========

Nathdwara-OBF is the output buffet of one sparse-dense tile of a
recommendation accelerator. It adds the FP32 partial products that arrive on
four update lanes into an output tile of 4,096 rows of four FP32 values
(128 bits a row). When the tile's index-fetch unit sends a shrink command, the
buffet writes the finished rows to memory over a 256-bit AXI4 write master and
clears them. Configuration and counters are reached over APB on a clock of
their own. The design is built in ASAP7 for a core clock of 0.9 GHz
(1.111 ns) at the SS corner (0.63 V, 100 C).

The design has two levels. The top, ``obf``, holds the lane crossbar, the
drain, the staging memories, the AXI4 master and the APB registers. The bank
partition, ``obf_bank``, is hardened once and placed four times as
``u_bank0`` to ``u_bank3``. Bank *b* holds the rows whose index has
``row[1:0]`` = *b*, at local row ``row[11:2]``. What is seen at the ports and
registers is defined in the Nathdwara-OBF interface and register model. This
document describes the structure behind it.

The units and their planned sizes are listed below. The sizes are what the
design needs after synthesis. A level's total is measured, and its split over
the units is estimated from each unit's registers, which synthesis keeps by
name, with the remaining logic shared by the units' datapaths.

.. table:: Units and planned sizes

   ======================  ========  ==================================================  =========  ======
   Unit                    Level     Contents                                            Registers  Cells
   ======================  ========  ==================================================  =========  ======
   Lane ingress            obf       registered ready, group FIFO of two groups of           1,135   3,500
                                     four updates
   Crossbar                obf       four bank queues (four deep, up to four writes a        2,832  13,500
                                     cycle), credit counters, transport registers
   Drain                   obf       shrink handling, drain buffers, row-pair merge,         2,296   7,500
                                     two staging SRAMs
   AXI4 write master       obf       AW, W and B control, burst split, response check          381   1,500
   APB and counters        obf       APB slave on pclk, register handshake, registers,         340   2,000
                                     32-bit counters, reset synchronizers
   Repeaters               obf       buffers on the spine wires, added in placement              0       0
   Bank ingress            obf_bank  eight-entry credit FIFO, ingress register and its       1,264   3,000
                                     clock gate
   Combining stage         obf_bank  in-flight row compare, stall, addend select                 0     600
   First-touch store       obf_bank  1,024 flops with set and clear, read mux                1,024   3,500
   Read-add-write path     obf_bank  four SRAMs, operand select, four FP32 adders in         1,278   9,300
                                     three stages, write stage
   Bank drain              obf_bank  drain sequencer and output register                       133     600
   ======================  ========  ==================================================  =========  ======

The plan is therefore about 17,000 cells a bank and 29,000 at the top. The
top's count is set by its registers, about 6,900 (lane groups, bank queues,
transport registers and drain buffers, about 140 bits an entry). Every flop
of the kit that synthesis may use has only an inverted output, so most
registers bring an inverter with them, and the top's registers and their
inverters alone come to about 14,600 cells. The statement of work estimated
26,000 cells a bank and 14,000 at the top, 118,000 in all. The sign-off
limits carry each level's size bar at twice that estimate (52,000 and
28,000), and sign-off allows 1.5 times the bar. The design is neither padded
nor cut to come nearer the estimates.

The counts of synthesis and of the routed layouts are listed below. The top
is synthesized with the banks as black boxes, and its count holds the top's
own cells only. Routed counts include the clock trees and the repair buffers
but no taps or fillers.

.. table:: Cells after synthesis and routing

   ========  =========  =========  ======  ======  ==============
   Level     Synthesis  Registers  Routed  Copies  Routed in tile
   ========  =========  =========  ======  ======  ==============
   obf_bank     17,097      3,699  18,943       4          75,772
   obf          28,794      6,984  36,935       1          36,935
   Tile                                                   112,707
   ========  =========  =========  ======  ======  ==============

The counts come from the whole sign-off run base-1 at ``e8176cf``. The tile's
112,707 routed cells compare with the statement of work's 118,000.

Rows per bank (``ROWS_PER_BANK``) is the size lever. It sets the number of
256x128 SRAMs and first-touch flops in a bank, from 768 to 1,536 in steps of
256. It stays at 1,024. Values above 1,024 cannot be addressed with the 12-bit
row index, and 768 would take the bank further below its estimate, so 1,024
is the accepted value nearest 26,000 cells. The RTL is written for 1,024 only
(a 10-bit local row), and the handling of rows beyond the tile that 768 would
need is not built. An elaboration check in both levels refuses any other value.

2 Data flow and pipeline
========================

2.1 Ingress and crossbar
------------------------

The four lanes share one registered ready. The updates accepted at one edge
(one to four) form a group, which is written straight into the two-entry
group FIFO. The oldest group is dispatched when every bank queue that it names
has room, and the updates of a group enter their bank queues in lane order. A
bank therefore receives its updates in acceptance order, lane order within a
cycle, and its sums are formed in that order.

Each bank queue sends at most one update a cycle, through a transport register
in the spine, to the bank's eight-entry ingress FIFO. The top holds eight
credits a bank after reset, spends one for each update or drain marker sent
and regains one for each ``in_credit`` pulse. The bank sends that pulse when
an entry, a marker included, moves into D, whether from the FIFO or past the
empty FIFO. Eight credits keep a bank fed at one update a cycle as long as a
credit returns within eight cycles. The loop (transport register, ingress
register, the bank's credit flop and the top's return register) takes four
cycles.

2.2 Bank pipeline
-----------------

The bank pipeline has the stages listed below. Only the ingress register
stalls. Every later stage advances each cycle, and a stall sends a bubble into
R.

.. table:: Bank pipeline stages

   =========  ==================================================================
   Stage      Work
   =========  ==================================================================
   D          ingress register (clock-gated), combining decision
   R          SRAM read request (``ce_in``, address), first-touch lookup
   M          SRAM data, operand select with the first-touch mask
   A1 to A3   four FP32 adds, A3 giving the rounded sum
   W          SRAM write of the sum, first-touch set or clear
   =========  ==================================================================

2.3 Latency
-----------

The table below counts the edges from the lane port to the SRAM write. Edge 1
is the edge that accepts the update at the lane port.

.. table:: Latency of an uncontended update

   =======  ========================================================
   Edge     Register
   =======  ========================================================
   1        group FIFO
   2        bank queue
   3        transport register
   4        bank ingress register (the FIFO is bypassed when empty)
   5 to 10  R, M, A1, A2, A3, W
   11       SRAM write
   =======  ========================================================

The SRAM write is at edge 11 against the specification's limit of 12. The
latency check (``make latency``) sends one update at a time through every
lane, bank and macro and takes the worst. The register count on every path
between ports is fixed by this table, because the port traces of the first
RTL are the reference for the loop closure. The trace comparison
(``make traces``) runs every testbench run with the current combining logic
and with that of commit ``315527d``, the first to pass every run, and fails
on the first difference at a port. Long paths are closed by restructuring the
logic between these registers. A new stage is a change of this
specification, with its reason, a new review and new reference traces.

3 Combining rules
=================

3.1 Decision
------------

The combining decision is made in D, in one cycle. It compares the row of the
operation in D with the valid rows in R, M, A1, A2 and A3, and its macro
(local row ``[9:8]``) with the macro that A3 will write. In the same cycle it
selects the addend source, decides whether to stall, enables the ingress
register's clock gate and pops the ingress FIFO. The next operation sees the
result at the next edge. This loop is one cycle by specification.

M holds one 128-bit forward register. When the operation in R forwards, the
register captures A3's output at the edge that ends R, and the operand select
in M takes it in place of the SRAM data.

Let X be the operation in D and Y the youngest older operation of the same
row. The outcome for each position of Y is given below.

.. table:: Same-row outcomes

   ===============  ==================================================  =============================
   Y in             Base design                                         Change order
   ===============  ==================================================  =============================
   R                stall one cycle and decide again                    as base
   M                stall one cycle and decide again                    as base
   A1               stall one cycle and decide again                    as base
   A2               forward Y's sum from A3's output into M's forward   as base
                    register at the edge that ends R, no read
   A3               stall one cycle and decide again                    forward from the W register,
                                                                        no read
   W or later       read the SRAM, masked by the first-touch bit        as base
   no such Y        read the SRAM, masked by the first-touch bit        as base
   ===============  ==================================================  =============================

An update that follows Y in the next cycle is stalled three times and then
forwards, so a stream of updates to one row passes D every fourth cycle and
each takes the sum of the one before.

3.2 Macro collision
-------------------

A single-port macro cannot read and write in one cycle. An operation that
reads stalls when A3 holds an update of the same macro, because that write
takes place in the cycle of its read. The compare does not look at the
first-touch bit, so an operation stalls even where its read will be masked.
A drain operation in A3 writes nothing and stalls no read of another row, and
an operation that forwards makes no read.

Nothing enters R while D waits, so the stages from R to A3 empty in five
cycles and no operation stalls for more than five cycles in a row. Five
stalls in a row occur when R to A3 all hold updates of one macro as the next
update of that macro reaches D, one stall for each of them in A3
(Nathdwara-OBF protocol models, section 6.6).

3.3 First-touch
---------------

Each bank keeps one first-touch bit for each local row, in 1,024 flops. The
bit is read in R and folded into the registered macro selects of M, so the
mask acts on the SRAM leg of the operand select, ahead of the forward mux. A
forwarded sum passes unmasked. A mask after the forward mux would turn the
forwarded sum of a fresh row into +0.0 and lose the first update, because
the row's bit is still clear when the second update looks it up
(Nathdwara-OBF protocol models, section 6.3).

An update sets its row's bit at the edge that ends W, together with its SRAM
write, and a drain operation clears the bit at that edge. A lookup in R sees
the change from the next cycle. The core reset clears all bits. The SRAM
contents are never cleared. A row whose bit is clear reads as +0.0, so the
first update after reset or after a drain is added to +0.0.

When X reads, every older operation of its row has passed W, so the lookup in
R sees their bits. An older operation in W while X is in R was in A3 while X
was in D. X then stalled, or forwarded from a younger operation in A2, or in
the change order forwarded from W, and in none of these cases does it read
the bit that W is changing.

3.4 Drain operations
--------------------

A drain operation is an update with no data that takes the same path and
obeys the same decision. It reads the SRAM when it does not forward. At the
operand select in M it sends the row's value (the masked SRAM data or the
forward register) to the bank's drain output register. Both of its A1
operands are then forced to +0.0, so its sum is +0.0. It writes no SRAM and
clears the row's first-touch bit at W.

An update of the same row that follows it therefore starts from +0.0, whether
it forwards the drain operation's sum or reads the SRAM after the bit has been
cleared. A drain operation in A3 still stalls a following update of its own
row, as any Y in A3 does. The macro compare would not stop that update,
because a drain writes nothing, and it would read while the bit is still set
and add the drained sum again (Nathdwara-OBF protocol models, section 6.2). A
bank issues a drain operation only while it holds a drain credit.

4 Shrink and drain
==================

4.1 Commands and the pointer
----------------------------

The top keeps the drain pointer *P*, which is 0 after the core reset, and one
drain description (base address, AXI ID, first and last row). A command with
bound *B* is accepted at an edge where ``shrink_valid`` and ``shrink_ready``
are both 1. If *B* is at least *P*, rows *P* to *B* are drained in ascending
order. If *B* is below *P*, nothing is drained. The table below gives the
edges that follow, with the accepting edge as edge 0.

.. table:: Shrink command timing

   ===================  ================================================  ================================================
   Edge                 *B* at least *P*                                  *B* below *P*
   ===================  ================================================  ================================================
   0                    ``shrink_ready`` falls. The bound, pointer, base  as for a drain
                        and AXI_ID are sampled, and a marker flag joins
                        the newest group.
   1                    the bound is compared with the pointer            as for a drain
   2                    *P* takes *B* + 1 (0 after row 4,095). The        the marker is cancelled, ERROR_COUNT and
                        marker contents are ready and the drain starts.   STATUS.BOUND_ERROR count the error, and
                                                                          ``shrink_ready`` rises
   last beat accepted   ``shrink_ready`` rises at the edge that accepts   no write beat
                        the drain's last write beat
   ===================  ================================================  ================================================

A new command can therefore be accepted at the edge after the one that accepts
the drain's last beat, or at edge 3 after a bound error. DRAIN_POINTER reads
*B* + 1 from edge 2 on, which is no later than the rise of ``shrink_ready``
that the interface requires. STATUS.DRAIN_BUSY is set at edge 0 and cleared
when ``shrink_ready`` rises, also after a bound error.

``shrink_ready`` waits for the last write beat rather than for the last row
to leave the banks, because the top holds one description. Raised when the
last row had left the banks, it would let a second command be accepted while
rows of the first still waited for the slave, and the new base would
overwrite the one that those rows are written at (Nathdwara-OBF protocol
models, section 6.1).

The base address (BASE_HI and BASE_LO, bits [4:0] read as 0) and AXI_ID are
sampled at the accepting edge. A register write that takes effect at that
edge is not seen by that command.

4.2 Drain markers
-----------------

A drain marker follows every update accepted at or before the accepting edge.
It travels as a flag on the newest of those groups in the group FIFO and
leaves one cycle after that group's updates, into every bank queue at once,
when each queue has room and the marker contents are ready. Groups accepted
later wait behind it. A marker carried inside its group could never leave when
four lanes name one bank, because the group and the marker would need five
entries of a four-entry queue.

A marker carries the bank's first and last local rows, or the flag that the
bank has no row to drain (interface and register model, section 8). For
bank *b* they are::

   first_row = P + ((b - P) mod 4)        first local row = first_row / 4
   last_row  = B - ((B - b) mod 4)        last local row  = last_row / 4
   no row to drain when first_row > B     (mod gives 0 to 3)

When the marker reaches D it stays there, and the bank's drain sequencer
issues one drain operation a cycle for the local rows in ascending order, as
drain credits and the combining decision allow. Updates behind the marker wait
in the ingress FIFO until the last drain operation has been issued, so an
update accepted after the command always lands in the row's next sum.

4.3 Merge, staging and bursts
-----------------------------

Each bank's drained rows enter a four-entry drain buffer at the top. When a
row leaves the buffer for staging, the top sends a ``drain_credit`` pulse to
its bank. The merge takes rows in ascending index order, which visits the
banks in turn, and packs two rows into a 256-bit beat, the even row in bits
[127:0]. A lone row at either end of a drain fills half a beat, with the other
half zero on ``m_axi_wdata`` and its strobes clear.

The merge ends a drain at the beat that holds the bound. Comparing with the
bound is safe because the merge serves one drain at a time and no drain passes
row 4,095. A design that held two descriptions would have to count the rows
that it owes instead, because two whole-tile drains end on the same row
(Nathdwara-OBF protocol models, section 4, decision 4). The AXI4 master counts
the beats that it owes.

Beats are written into the two 64x256 staging SRAMs, used as a ping-pong pair,
and each SRAM holds beats of one drain at most. They are read out to the AXI4
master in INCR bursts of 32-byte beats, at the base address plus 16 bytes a
row, modulo 2^40. A burst ends at the drain's last beat or before an address that is a
multiple of 512, so no burst is longer than 16 beats or crosses a 4 KB
boundary.

The master's address register loads only when it is empty, so a write address
is issued at most every other cycle. A burst counts as open from the edge that
loads its address, which raises ``m_axi_awvalid``. Its first beat is offered
at the second edge after that load at the earliest, because the count of open
bursts takes the load from a register. The beat never waits for
``m_axi_awready``, because an AXI4 slave may wait for ``m_axi_wvalid`` before
it accepts the address. ``m_axi_awvalid`` of a burst thus rises no later than
``m_axi_wvalid`` of its first beat, and the slave may take beats before their
address. The other beats of the burst follow back to back while
``m_axi_wready`` is 1.
``m_axi_bready`` is 1 in every cycle out of reset.

The interface asks for one row a cycle at least. Section 4.5 derives the rate
that this structure delivers, 256 rows in 129 cycles, and the testbench holds
the design to it.

AXI4 back-pressure first fills the staging pair and then the drain buffers.
The banks' drain credits then run out and the sequencers wait, so no row is
lost and no first-touch bit is cleared for a row that has not been taken.

4.4 Updates during a drain
--------------------------

An update accepted after the command, for a row from *P* to *B* of the
pending drain, is an interface error. Whether it enters the drained value or
the row's next sum is free (interface and register model, section 5.2). In
this design it waits behind the marker and enters the next sum, but a test
must accept either outcome. Updates to rows outside *P* to *B* are ordinary
traffic and are summed exactly.

4.5 Drain rate
--------------

The interface's one row a cycle is the floor that the tile needs. The tile's
schedule and the integration notes rely on the rate that the design
delivers, which is derived here for a whole drain with an AXI4 slave that is
always ready and no update traffic. Each step from the banks to the port is
taken in turn.

* Banks. A bank issues at most one drain operation a cycle, and only while it
  holds a drain credit. Drain operations write no SRAM and name distinct
  rows, so the combining decision stalls none of them. Counting the edge
  that spends a credit as edge 1, the row is in the bank's drain output
  register after edge 3 and in the top's drain buffer after edge 4. The
  merge can take it in the next cycle, whose edge 5 sets the
  ``drain_credit`` pulse; the bank registers the pulse at edge 6 and counts
  the credit again at edge 7, so it can be spent again at edge 8. A credit
  is thus spent at most once in seven cycles, and four credits carry 4/7 of
  a row a cycle from each bank.
* Merge. A beat takes its two rows from banks 0 and 1 or from banks 2 and 3,
  in turn, so one beat a cycle takes half a row a cycle from each bank, less
  than the 4/7 that the credits carry. With every drain buffer holding a row,
  the merge writes one beat a cycle into the open staging memory.
* Staging pair. Each memory holds 64 beats. If the merge writes a memory's
  first beat in cycle *s*, it closes the memory at the edge that ends cycle
  *s* + 63. The AXI4 master reads it from cycle *s* + 64, a beat a cycle, and
  reads its last beat in cycle *s* + 127. That beat moves to the write data
  register at the edge that ends cycle *s* + 128, which releases the memory,
  so the merge can write it again from cycle *s* + 129. A memory thus turns at
  most once in 129 cycles, and while one is read the other is filled, so the
  pair moves 128 beats in 129 cycles. This is the one step that the drain
  waits for.
* AXI4 master. It reads one beat a cycle and sends one a cycle while
  ``m_axi_wready`` is 1. It issues a write address at most every other cycle
  and needs one for every 16 beats, so after the first burst the addresses
  run ahead of the data and no burst's first beat waits for its address to
  be loaded.

The steady rate is therefore 256 rows in 129 cycles, 1.9845 rows a cycle.
The drain_rate run measures from the first beat of row 512 to that of row
3,584 (interface and register model, section 9): 3,072 rows, or 1,536 beats,
which are twelve turns of the staging pair at any phase of the pair, so at
most 12 x 129 = 1,548 cycles. The run fails if the window takes longer. The
start of the drain and its last memory lie outside the window.

5 FP32 addition
===============

Each bank has four FP32 adders, one for each element, spread over A1 to A3.
The arithmetic rules (round to nearest even, subnormal inputs read as zero,
results below 2^-126 flushed, a single quiet NaN, the sign of a zero sum) are
those of the interface and register model, section 4.3, and are not repeated
here. A3's output is the rounded sum, because the forward register takes it
without further logic. A drain operation's adds see +0.0 on both inputs and
give +0.0.

6 Memories
==========

The two memories are listed below. Both are the kit's fakeram abstracts, with
no write mask.

.. table:: Memories

   ===================  =======  ==============  ============  ==============================
   Macro                Count    Size (um)       Power (est.)  Use
   ===================  =======  ==============  ============  ==============================
   fakeram_256x128      16       16.72 x 84.0    3 mW each     rows, four a bank, macro =
                                                               local row [9:8]
   fakeram7_64x256      2        33.25 x 46.8    4 mW each     staging ping-pong at the top
   ===================  =======  ==============  ============  ==============================

Both macros have a typical timing view only, so their timing carries a 10%
derate in place of the 5% OCV derate, and every figure that rests on them is
an estimate. Their clock to output is 0.218 ns (0.240 ns with the derate) and
their input setup 0.050 ns (0.055 ns). The power figures are those of the
statement of work and are estimates too.

Each macro is instantiated through a wrapper, as are clock gates and
synchronizers. All signal pins are on M4 at the macro's left edge, so the
macros are placed R0 or MY only, with the pins towards their logic.

The project writes its own simulation model for both macros, with plain
overwrite on write, and names it under ``[[macro]]`` in the sign-off
configuration of each level. The kit's 256x128 model ORs the write data into
the stored word, which would corrupt every second update of a row (two updates
of 1.0 to a fresh row would store +Inf), and the kit's 64x256 file is an empty
black box.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The clocks are listed below for both modes.

.. table:: Clocks

   =====  ===========  ============  =============  ============  =============
   Clock  func period  shift period  Setup uncert.  Hold uncert.  Domain
   =====  ===========  ============  =============  ============  =============
   clk    1.111 ns     10 ns         35 ps          8 ps          core, banks
   pclk   10 ns        10 ns         300 ps         8 ps          APB side
   =====  ===========  ============  =============  ============  =============

``pclk`` is asynchronous to ``clk``. In ``func`` ``scan_en`` is 0, and in
``shift`` it is 1 and both clocks run at 10 ns. Capture is not a separately
timed mode. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with
5% OCV.

Every path between the clocks passes a two-flop synchronizer or a handshake
whose data is held. Such paths are bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold`` (section 9.5), never by
clock groups.

7.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other flop has a synchronous reset or
none, so that every flop except the synchronizers can be a scan flop (ASAP7
has no scan flop with an asynchronous reset). The handshake outputs
``lane_ready``, ``shrink_ready``, ``m_axi_awvalid`` and ``m_axi_wvalid`` are
each the AND of their flop and the core reset synchronizer's output, and
``apb_pready`` likewise with the APB one. ``m_axi_bready`` is the core reset
synchronizer's output flop itself, so it is 1 in every cycle out of reset.
These outputs fall with the reset and not at the next edge, also with the
clock stopped, so no port accepts a transfer while the logic behind it is in
reset.

Each bank registers ``rst_n`` at its boundary, so that its reset tree starts
from a flop and has the whole cycle. A bank therefore enters and leaves reset
one edge after the top's synchronized reset. No update reaches a bank while
it is still in reset, because the first update accepted after a reset reaches
the transport register no sooner than the fourth edge after the top leaves
reset.

The table below gives what a reset of one domain alone does.

.. table:: Reset of one domain alone

   =========  ==========================================  ========================================
   Reset      Cleared                                     Other domain
   =========  ==========================================  ========================================
   rst_n      queues, credits, pipelines, first-touch     The APB side answers every access with
              bits, drain pointer, counters, status,      ``apb_pslverr`` and no effect while it
              BASE and AXI_ID. Accepted updates and       sees the core in reset, until at most
              rows being drained are lost.                four pclk cycles plus two clk cycles
                                                          after ``rst_n`` rises.
   presetn    the APB state machine and the request       The core goes on. Registers keep their
              flop                                        values, and a write in flight is done
                                                          whole or not at all.
   =========  ==========================================  ========================================

The synchronizers of the register handshake carry no reset, so with the
clocks running they show the other side's state within two edges.

7.3 Register handshake
----------------------

Every register lives in the core domain, and each APB access crosses by a
four-phase level handshake. The signals that cross are listed below.

.. table:: Crossings

   =======================  ==========  ================================================
   Signal                   Direction   Scheme
   =======================  ==========  ================================================
   request                  pclk > clk  two-flop synchronizer
   address, data, write     pclk > clk  held, loaded one pclk edge before the request
   acknowledge              clk > pclk  two-flop synchronizer
   read data                clk > pclk  held, loaded one clk edge before the
                                        acknowledge
   core reset status        clk > pclk  two-flop synchronizer
   =======================  ==========  ================================================

An access runs as follows. The APB side loads the held address, data and
direction at one pclk edge and sets the request at the next. The core sees the
request through its synchronizer, performs the access, loads the read data
and then sets the acknowledge. The APB side sees the acknowledge, ends the
access with ``apb_pready``, and clears the request. The core then clears the
acknowledge. The core accepts a request only after it has seen the request
line low since its own reset, and the APB side starts one only after it has
seen the acknowledge low since its own reset.

The APB side obeys three further rules:

* the held address and data are loaded one pclk edge before the request is
  set,
* the request is set only while the APB side is out of reset,
* the held registers stay closed until the acknowledge is seen low.

Together they keep the held word stable for at least one pclk period before
the request rises and for as long as the core may read it. An asynchronous
``presetn`` fall can therefore cut a request short, but it cannot send a
mixed address and data word, even when the request flop and the held
registers' enables see the reset at different times. A request that the core
has seen is carried out whole.

While the APB side sees the core in reset, it ends each access with
``apb_pslverr`` and no effect, clears any request and waits for the
acknowledge to be low.

7.4 Minimum reset length
------------------------

Each reset must stay low for at least 40 ns. The longest chain that a reset
must clear is the core reset status into the APB side. The status passes two
pclk flops, and the APB side needs one more edge to end the access and clear
its request, so the status must be seen at three pclk edges (30 ns). The
reset falls at any phase of pclk, and the first edge after it can miss the
change when it lands in that flop's setup window, which adds up to one
period. Four pclk periods (40 ns, 36 clk periods) are therefore required at
the rated clocks. At other frequencies each reset must last four pclk periods
and 36 clk periods, whichever is longer.

The other chains are shorter. After a ``presetn`` fall the request is cleared
at the first pclk edge (10 ns), the core sees it low within two clk edges and
clears the acknowledge, and the acknowledge passes two pclk flops (20 ns), in
about 33 ns in all. The core side needs two clk edges for its reset
synchronizer and two for the request synchronizer (4.4 ns), and a bank two
more to take the reset through its boundary register. The derivation counts
clock edges, so both clocks must run for at least the minimum length before a
reset is released. The outputs that fall with ``rst_n`` do so whether or not
``clk`` runs.

7.5 Neighbours
--------------

The ready outputs fall asynchronously, and a neighbour that kept running could
see ``lane_ready`` or ``shrink_ready`` fall inside its setup window and leave
its flops inconsistent. The lane sources, the index-fetch unit and the AXI
slave must therefore be reset with ``rst_n``, and the APB master with
``presetn``. The testbench drivers follow the same rule.

8 Floorplan
===========

8.1 Top
-------

The outline is an L, a 2:1 rectangle with its northeast quarter removed for
the index-fetch unit, which must abut the tile's NoC router. The floorplan is
drawn below, north up and not to scale. S marks the shrink pins.

::

    y (um)
    268 +---------------------------------+
        | crossbar          +-----------+ |
        | lane pins         | u_bank0   | |              notch
        | (west)            | MX        | |       (index-fetch unit)
        |                   | pins S    | |
    134 |                   +-----------+ S---------------------------------+
        |======= spine: bank queues, transport, drain merge ================| AXI4
    103 +---------+  +---------+  +---------+  +----------------------------+ pins
        | u_bank1 |  | u_bank2 |  | u_bank3 |  | staging SRAMs              |
        | R0      |  | R0      |  | R0      |  | AXI4 master                |
        | pins N  |  | pins N  |  | pins N  |  | APB, registers             |
      0 +---------+--+---------+--+---------+--+-----------APB--------------+
        0                                  268                            536  x (um)

``u_bank1`` to ``u_bank3`` stand in a row on the south edge with their pins
north. ``u_bank0`` is mirrored (MX) against the north edge and the notch, with
its pins south, and the crossbar lies west of it. A horizontal spine, a top
logic region and not a plain channel, runs from the crossbar to the drain
column at the east edge, under the notch. Crossbar buses run east along the
spine and drop into each bank, so ``u_bank3``, beyond the elbow, is fed over
about 350 um. The drain gathers back along the spine to the staging SRAMs,
which are stacked in the drain column beside ``u_bank3`` with their pins east
towards the AXI4 logic. Plain channels between banks are at most 12 um wide.

The lower half of the die must hold a bank and a spine of at least 30 um, so
the bank's height sets the outline. Four times the sum of the bank height
(101.52 um), the spine and two core margins of 1.08 um, rounded up to four row
heights, gives a width of 535.68 um and, at 2:1, a height of 267.84 um. The
row of three banks with two channels of about 10.8 um and the minimum drain
column of 56 um needs only about 459 um, so the drain column takes the rest,
about 133 um. The outline figures of the first top placement are listed below
(run record "Top floorplan, grid and placement", commit ``3ec15f0``).

.. table:: Top outline

   =============================  =====================
   Figure                         Value
   =============================  =====================
   Bounding box                   535.68 x 267.84 um
   L (three quarters of it)       107,607 um2
   Notch                          267.84 x 133.92 um
   Spine                          30.24 um
   Channels between banks         10.79 um
   Rows after macros and halos    47,406 um2
   =============================  =====================

East of ``u_bank2`` the spine carries the update bus of ``u_bank3`` and the
drain buses of three banks, about 560 wires, against about 1,090 horizontal
tracks on M4 and M6 in 30 um. A trial global route of an early top placement
used 11% of the tracks, with 7 overflows on M6.

The pin edges are listed below. Lengths assume a pin on every fourth track
(0.192 um on M4 and M5).

.. table:: Pin edges of the top

   ===============  ====  ============================================  ==========================
   Interface        Pins  Edge                                          Length
   ===============  ====  ============================================  ==========================
   Lanes            568   west, from the spine to the north edge        109 um of about 165 um
   Shrink           14    notch inner edges, at the inner corner        3 um, half on each edge
   AXI4             358   east, below the notch                         69 um of about 134 um
   APB              81    south, under the drain column                 16 um
   Clocks, resets   4     south, channel between u_bank2 and u_bank3    1 um
   Scan             115   south, ``scan_en`` beside the clocks, chains  22 um
                          in the channels and the drain column
   ===============  ====  ============================================  ==========================

8.2 Bank
--------

A bank is 126.4 x 101.5 um (run ingress-write, ``9b36eaa``), taller and
narrower than the first plan of 140 x 95 um. Its four SRAMs stand in two pairs
at the west and east ends, flush with the south edge of the core, with the
datapath column between them and a strip of rows 10.8 um high above them. The
height follows from the macros (84.0 um), the halo, that strip and the core
margins. The west pair is placed MY and the east pair R0, so that every
macro's pins face the datapath column. The outer macro of each pair reaches
the column over its inner neighbour on M6, and a 4.32 um channel inside each
pair, kept free of rows, lets its wires climb from M4. In the top's frame the
macros of ``u_bank0`` appear as MX and R180.

All signal pins are on M5 on the north edge above the datapath column, with
the ingress pins in its western half towards the crossbar, the drain pins in
its eastern half towards the AXI4 master, and clock, reset and scan pins in
the free slots.

Utilization is 53%, counted as standard-cell area over the rows that remain
after the macros and their halos. The floorplan sets the bank's width from
the synthesized cell area at 53%, with every flop counted at the area of the
scan flop that replaces it. Port buffers and placement repair then take the
rows to 54.9%, with 2,719 um2 of cells (run ingress-write). These figures
rest on the SRAM abstracts and are estimates.

8.3 Layers and power
--------------------

The banks route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The bank grid has M1 and M2 rails and M5 and M6 straps at a 5.4 um
pitch, M5 running over the SRAMs' M4 supply pins, and its supply pins are on
M6. The top grid has M5 straps at 5.4 um, M7 straps at 5.4 um over the banks
and 1.6 um M8 and M9 straps at 6.48 um, and drops onto the banks' M6 pins
through M7. The top is fed at bump points on a 43.2 um grid on M9 rather than
over all its straps.

The static drop limit of 3% a rail is divided between the levels, because
their drops add. The bank is given 1% and the top 2%. The drop is computed
with 3 mW for each 256x128 macro and 4 mW for each 64x256 macro, which are
estimates, and with the logic's power at TT (0.70 V, 25 C) from the
sustained workload's activity. At the first top placement the flow's own
analysis, which takes the cells' power at SS (0.63 V, 100 C), read a static
drop from the bumps of 1.16% on VDD and 1.26% on VSS (``make top-ir``,
commit ``3ec15f0``), with 30 mW for each bank and an input activity of 0.1,
both estimates. Packing the M8 and M9 straps to a 6.48 um pitch brought it
down from 3.1%, because those two layers carried most of the drop. The core
straps keep 1 um off every bank, because the grid generator otherwise placed
via arrays that broke the V6 cut spacing along the banks' edges. On the
routed layouts sign-off read 0.23% in the bank (run route-2, ``0855d39``)
and 1.59% at the top (run top-route-4, ``c903ff8``), 1.82% in all, which
``make signoff`` holds to 3%.

9 Timing budget
===============

9.1 Cycle
---------

The 1.111 ns cycle less 35 ps of uncertainty leaves 1.076 ns. With the 5%
late derate, the delays from clock pin to clock pin may add up to 1.025 ns
before derating. At SS the kit's RVT scan flop (SDFHx1) takes about 0.09 ns
from clock to output and about 0.04 ns of setup at light load, so about
0.9 ns remain for logic and wire between two flops. SLVT cells may make up
at most 32% of the cells, and LVT cells are not limited.

9.2 Long paths
--------------

The paths expected to be longest are listed below with their slack at
placement. Bank figures come from the run adder-restructure (``93b667f``) and
top figures from the first top placement (``3ec15f0``), both at SS with ideal
clocks, so the clock tree and routing will take some of this margin.

.. table:: Long paths

   ===============================  ==================================================  ==========
   Path                             Contents                                            Slack
   ===============================  ==================================================  ==========
   FP32 add stages A1 to A3         logic of the adders, worst A2 to A3                 +54.6 ps
   SRAM read in M                   SRAM output at 0.240 ns, then the macro mux with    +534 ps
                                    the first-touch mask in its selects, then the
                                    forward mux
   Combining loop                   row compares in D to the stall, the FIFO pop and    +426 ps
                                    the clock gate's enable
   SRAM address and data            W and R registers to the macro pins                 +309 ps
   Crossbar transport               a repeated wire of about 350 um to ``u_bank3``      +205 ps
   Bank scan outputs (``func``)     bank ``scan_out`` pins to the top's ports           +68.6 ps
   ===============================  ==================================================  ==========

The adders set the bank's slack, because synthesis builds their logic just
fast enough for the clock and takes the rest back as area. The worst paths of
the top in ``func`` carry the banks' scan outputs about 250 um to the pins
under the drain column. The first functional paths of the top follow at
+105 ps, and every other functional path of the top, the drain gather
included, has more slack than that.

9.3 Top port budgets
--------------------

The port budgets are the external delays of the specification, counted from
the mean clock arrival at the registers. Each port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 2 fF. The table below gives each budget
and the time left inside the block, which is the period less the uncertainty
and the budget.

.. table:: Top port budgets

   ================================  ======  ======  ========  ========
   Ports                             Clock   Dir     External  Internal
   ================================  ======  ======  ========  ========
   lane_valid, lane_row, lane_data   clk     in      0.45 ns   0.626 ns
   lane_ready                        clk     out     0.50 ns   0.576 ns
   shrink_valid, shrink_bound        clk     in      0.50 ns   0.576 ns
   shrink_ready                      clk     out     0.50 ns   0.576 ns
   m_axi inputs                      clk     in      0.55 ns   0.526 ns
   m_axi outputs                     clk     out     0.60 ns   0.476 ns
   apb inputs and outputs            pclk    both    4 ns      5.7 ns
   scan, chains 0 to 55, func        clk     both    0.444 ns  0.632 ns
   scan, chains 0 to 55, shift       clk     both    4 ns      5.965 ns
   scan, chain 56, both modes        pclk    both    4 ns      5.7 ns
   ================================  ======  ======  ========  ========

The specification gives no budget for ``shrink_ready``, so it takes 0.50 ns,
as ``lane_ready`` does. Every scan port of the top, ``scan_en`` included, has
40% of its clock's period outside in both modes. Nothing outside samples the
scan ports in ``func``, but sign-off rejects a zero budget there, so they keep
the same share. ``scan_en`` is also held by case analysis in each mode.

9.4 Bank port budgets
---------------------

Every bank port has a register on each side, and its budget is derived from
the top's register on the other side. Some bank inputs pass the ingress
FIFO's decode or bypass before the bank's register (interface and register
model, section 8). The table below gives them.

.. table:: Bank port budgets

   ==========================================================  =====  ========  ========
   Ports                                                       Dir    External  Internal
   ==========================================================  =====  ========  ========
   rst_n, in_valid, in_marker, in_row, in_data, drain_credit   in     0.444 ns  0.632 ns
   in_credit, drain_valid, drain_data                          out    0.667 ns  0.409 ns
   scan_in, scan_out (shift)                                   both   4 ns      5.965 ns
   ==========================================================  =====  ========  ========

The inputs get 40% of the cycle outside the bank. Their top register (the
transport register or the drain credit flop) stands in the spine beside the
bank's north edge, so its clock to output (about 0.09 ns) and a short hop fit
in 0.444 ns. The outputs get 60% outside, because the drain buffers and the
credit counters are reached along the spine, over up to about 350 um (about
0.3 ns). The bank keeps 0.409 ns from its output registers, which stand under
the north-edge pins. The bank's ``rst_n`` comes from the core reset
synchronizer and goes to the bank's boundary register like any other input.
In ``func`` the bank's scan ports take the budgets of its other ports. Flat
timing across both levels checks the split.

The top's repair sees only the top's own slack, and a path from a bank pin
can meet that and still miss the bank's budget. The speed grade and
revision C, whose tops must meet their banks' budgets, therefore run a
budget stage between the routed repair and the final stage. It measures
every bank pin as the boundary check does, the latest side at SS and the
earliest at FF, each in a session of its own. A pin left less than 30 ps
within its latest budget gets every buffer and inverter on its worst path
upsized, and one left less than 5 ps within its earliest budget gets a
BUFx2 between the pin and the top's first cell on its shortest path. The
stage repeats up to four rounds and stops with an error if a pin still
misses its budget. Revision B's top meets its budgets without it, and the
base keeps shares that its top does not meet (section 13.3).

9.5 Resets and crossings
------------------------

The bounds on the asynchronous and crossing paths are listed below.

.. table:: Bounds on asynchronous paths

   ======================================================  ======  ==========================================
   Path                                                    Bound   Reason
   ======================================================  ======  ==========================================
   rst_n to its synchronizer and the gated clk outputs     1.0 ns  outputs fall within one clk period
   presetn to its synchronizer and apb_pready              9.0 ns  apb_pready falls within one pclk period
   request, acknowledge and core status to synchronizers   1.0 ns  the reset length counts edges from the
                                                                   change
   held address, data and direction, pclk to clk           10 ns   loaded one pclk edge before the request
   held read data, clk to pclk                             1.0 ns  loaded one clk edge before the
                                                                   acknowledge
   ======================================================  ======  ==========================================

Each bound is a ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The resets carry an input delay of 0 against their
own clock.

10 Test
=======

Scan is full. Every flop except the ten synchronizer flops (two for each
reset, two each for the request, the acknowledge and the core reset status)
is a scan flop. Chains hold at most 600 flops, are stitched by location after
the first global placement, and each stays in one clock domain. Each bank has
its own chains behind its ``scan_in`` and ``scan_out`` ports, and the top
connects chain *k* of bank *b* to top chain 10 *b* + *k*. The chains are
listed below.

.. table:: Scan chains

   ==========  ======  =======  =================
   Level       Clock   Chains   Top chain numbers
   ==========  ======  =======  =================
   each bank   clk     10       10b to 10b+9
   top core    clk     16       40 to 55
   APB side    pclk    1        56
   ==========  ======  =======  =================

The 57 chains are fixed by the package. Synthesis counts 3,709 registers in a
bank (run ingress-write), about 371 a chain, and 6,882 at the top for both
clocks (run first-placement), about 420 a core chain. Shifting does not depend
on the resets, because every reset in a scan flop is synchronous and the scan
input bypasses it.

Clock gates are the kit's ICG cells behind a wrapper, with the test enable
tied to ``scan_en``. Synthesis may infer further gates on register enables,
and their test enable is tied to ``scan_en`` too. The floorplan and scan check
in CI holds the test pin of every ICG and the enable of every scan flop to
``scan_en`` and counts the flops of each chain. A shift simulation through
every chain (``make scan-check``) checks the stitching on the final routed
netlists of both levels of every implementation, since the clock tree and
repair stages still edit scan paths after placement. Capture is not timed.

11 Change order
===============

The change order extends the combining match to the write stage. An operation
in D whose youngest older operation of the same row is in A3 would read in the
cycle in which that row is written. In the base it stalls for one cycle. After
the change it takes the sum from the W register into M's forward register at
the edge that ends R, and makes no read, so it causes no macro collision. The
forwarded sum passes unmasked, as a sum forwarded from A3 does, and the macro
compare is unchanged.

The forward register, its clock leaf and its scan chain exist in the base.
The change adds a second input to the register's mux and new compare terms.
The mux select can be formed in R from the rows held in A3 and W, youngest
first, so no flop is added. Sums and their order are unchanged, and so is the
latency. Stall cycles are fewer, so ``lane_ready`` traces change. The change
order's port traces are therefore compared with the frozen loop-closure
reference of the combining logic with the same patch applied, and not with
the base. The pipeline model holds every check with the change order
(Nathdwara-OBF protocol models, section 5).

The base routed database, SRAM placement, clock tree and top stay frozen. At
most 300 existing cells move in each partition, and any new flop would join
an existing clock leaf and scan chain. The RTL change is a patch that make
applies to a copy. The netlist change is a script on the base database, proved
equivalent to the changed RTL and signed off against the same targets as the
variant ``eco`` of each level. Both revisions are delivered.

The change is made in the bank, so only the bank's sign-off compares its
layout with the base's (ports, pins, pin order, outline and clock tree
frozen). The change order's top is the base's routed top itself: its
sign-off reads the base top's netlist and routed DEF, and has nothing to
compare at that level. Only its GDS is new, the base top's stream with the
changed bank's layout merged into each bank cell, and its timing, power,
static drop and level check are judged with the changed bank's views and
sign-off run.

12 Figures and status
=====================

The base revision was frozen at commit ``e8176cf``, and the change order is
built on its bank's layout, which its RTL, constraints and scripts rebuild
exactly. Since then its RTL changed only for the AXI4 master of section 4.3,
which rebuilt the top, and its testbench gained a step of NaN and infinite
updates through the forwarding paths, the bound of section 4.5 on the drain
rate and the check of beats taken ahead of their address. The testbench prints ``updates_per_cycle`` from the sustained
workload and ``drain_rows_per_cycle`` from a full-tile drain, measured as the
interface and register model, section 9, defines. The base's figures from the
whole sign-off run base-1, one ``make signoff`` from a clean checkout of
``e8176cf``, are listed below, with the top's from the release run
release-14, which laid the top out again with the mended AXI4 master.

.. table:: Measured figures of the base revision

   ================================  ==========  ==========  ==========================================
   Figure                            Value       Limit       Run
   ================================  ==========  ==========  ==========================================
   updates_per_cycle                 2.8254      >= 2.0      base-1
   drain_rows_per_cycle              1.9845      >= 1.9845   base-1; the bound held from release-4 on
   Lane port to SRAM write           11 edges    <= 12       base-1 (``make latency``)
   Bank sign-off                     PASS        PASS        base-1
   Top sign-off                      PASS        PASS        base-1
   Bank setup and hold               +96.8 ps,   >= 0        base-1
                                     +11.0 ps
   Top setup and hold                +134.3 ps,  >= 0        release-14
                                     +7.9 ps
   Flat setup and hold               +93.2 ps,   >= 0        release-14 (``make flat-timing``)
                                     +10.4 ps
   Static drop, bank and top         0.24%,      1%, 2%      base-1; top release-14
                                     1.59%
   ================================  ==========  ==========  ==========================================

The change order was built and signed off in the release run release-3 at
``518aacf``, one ``make signoff`` of both revisions from a clean checkout,
which also repeated the base's figures above. Its figures are listed below.

.. table:: Measured figures of the change order

   ================================  ==========  ==========  ==========================================
   Figure                            Value       Limit       Run
   ================================  ==========  ==========  ==========================================
   updates_per_cycle                 2.8130      >= 2.0      release-3
   drain_rows_per_cycle              1.9845      >= 1.9845   release-3; the bound held from release-4 on
   write_hit_stall_cycles            0           0           release-3 (the base: 138)
   Port traces, 12 runs              equal       equal       ``make eco-traces`` against the patched
                                                             frozen reference, CI at ``98a2c54``
   Base cells moved or removed       148         <= 300      release-3 (``make eco-moves``)
   Bank and top sign-off             PASS        PASS        release-3
   Bank setup and hold               +54.4 ps,   >= 0        release-3
                                     +15.4 ps
   Top setup and hold                +134.3 ps,  >= 0        release-14
                                     +7.9 ps
   Flat setup and hold               +40.5 ps,   >= 0        release-14
                                     +10.4 ps
   Static drop, bank and top         0.24%,      1%, 2%      release-3; top release-14
                                     1.59%
   ================================  ==========  ==========  ==========================================

The release run release-4 at ``5811f7f``, one ``make signoff`` of both
revisions from a clean checkout, repeated every figure of both tables. It
rebuilt the same layouts byte for byte, held the drain rate to the bound of
section 4.5, under which the interface's 1.0 stays the floor, and caught
both drain-rate mutants at their level in both revisions. The release run
release-5 at ``6f99438`` rebuilt both revisions byte for byte again beside the
speed grade of section 13, and repeated every figure of both tables.

The release run release-9 at ``a688a71`` rebuilt the base, the change
order, the speed grade and its change order byte for byte beside revision B
(section 15.10), with every sign-off run compared with the record, and
repeated every figure of both tables. The release run release-10 at
``23ce6c3`` rebuilt all five byte for byte beside revision B1 (section
16.10) and repeated every figure again. The release run release-14 at
``3d7e9ba`` rebuilt both banks byte for byte and the top anew with the
mended AXI4 master, and gave the top's figures above.

The change order's workload sees other rows than the base's, because the
testbench's sources draw new rows while their queues have room, so its
sustained rate is no measure of the change. The patch adds no flop, and the
bank's setup slack is now set by the forward register's path from A3 through
its new mux.
Timing through the SRAMs rests on their typical views, and those paths are
estimates.

13 Speed grade at 1.0 GHz
=========================

13.1 Scope
----------

The speed grade is the base revision re-implemented for a core clock of
1.0 GHz. Its function, RTL, testbench, outline and pins are those of the
base. Only the implementation changes: the constraints set a functional
period of 1.0 ns and the bank's port shares of section 13.3, and both levels
are synthesized, placed, routed and signed off anew as ``obf_bank_1ghz`` and
``obf_1ghz``. The scan shift clock and ``pclk`` stay at 10 ns. Uncertainty,
derates, the drop split between the levels, the layers, the SLVT bar and both
die-area goals are those of the base. The 0.9 GHz base and the change order
stay delivered as released.

The grade is built in a folder of its own by the base's own flow, with its
own constraints, which set the period and the shares and then read the
base's. The top takes every pin's layer, shape, place and status from the
base top's floorplan, and the bank keeps the base's core width of 122.04 um,
so both levels keep the base's outlines and the grade drops into the tile
where the base top stands. Section 7.4 counts edges, so its 40 ns of minimum
reset length hold at 1.0 GHz too (40 clk periods, and 4.0 ns for the core
side's four edges).

13.2 Starting point
-------------------

The released layouts of run release-4 were timed at 1.0 ns in ``func`` before
anything was changed (run record "Speed grade, the released layouts at
1.0 ns"). Every failing endpoint belongs to one of the classes below.
Hold, clock slews, electrical limits and the shift mode passed.

.. table:: Failing classes of the 0.9 GHz layouts at 1.0 ns (SS)

   ====================================================  ========  =========  =========
   Class                                                 WNS       TNS        Endpoints
   ====================================================  ========  =========  =========
   Bank adders, ``a1_operand_b`` to ``a2_aligned``       -12.9 ps  -52.4 ps   5
   Bank adders, ``a2`` to ``a3_sum``, ``a3_near_shift``  -17.9 ps  -82.2 ps   10
   Top, ``m_axi_wready`` to ``u_axi_master.wdata_q``     -49.9 ps  -118.5 ps  3
   Top, ``m_axi_wready`` to a staging SRAM's ``ce_in``   -0.9 ps   -0.9 ps    1
   Top, ``u_shrink.first_q`` to ``next_address_q``       -38.9 ps  -182.0 ps  7
   ====================================================  ========  =========  =========

The figures come from the flow's own extraction, but for the SRAM's
``ce_in``, which only sign-off's timer listed. Sign-off read the bank at
-14.2 ps over 12 endpoints and the top at -45.6 ps over 11, and timed the
bank's view at the top 17.9 ps short of its period (the same adders). Flat
timing of both levels read -38.2 ps over 70 endpoints: the top's ten and
fifteen in each bank copy.

13.3 Cycle and port budgets
---------------------------

The 1.0 ns cycle less 35 ps of uncertainty leaves 0.965 ns, and about
0.92 ns before the 5% late derate. With the scan flop's 0.09 ns from clock to
output and 0.04 ns of setup at SS, about 0.79 ns remain for logic and wire
between two flops, 0.11 ns less than at 0.9 GHz. Where the launch and capture
clocks part early in the tree, the late and early derates of the branches
take another 20 to 30 ps.

The top's external delays stay those of the specification in nanoseconds,
so every core port keeps 111 ps less inside the block, and the functional
scan ports, whose budget is 40% of the period, keep 67 ps less. The table
below gives each budget at 1.0 ns.

.. table:: Top port budgets of the speed grade

   ================================  ======  ======  ========  ========
   Ports                             Clock   Dir     External  Internal
   ================================  ======  ======  ========  ========
   lane_valid, lane_row, lane_data   clk     in      0.45 ns   0.515 ns
   lane_ready                        clk     out     0.50 ns   0.465 ns
   shrink_valid, shrink_bound        clk     in      0.50 ns   0.465 ns
   shrink_ready                      clk     out     0.50 ns   0.465 ns
   m_axi inputs                      clk     in      0.55 ns   0.415 ns
   m_axi outputs                     clk     out     0.60 ns   0.365 ns
   apb inputs and outputs            pclk    both    4 ns      5.7 ns
   scan, chains 0 to 55, func        clk     both    0.40 ns   0.565 ns
   scan, chains 0 to 55, shift       clk     both    4 ns      5.965 ns
   scan, chain 56, both modes        pclk    both    4 ns      5.7 ns
   ================================  ======  ======  ========  ========

An input delay counts from the reference register, whose clock is taken
late, and the capture register's clock is taken early. On a clock tree of
about 0.37 ns the derates part them by 45 to 55 ps at SS, so an input keeps
about 50 ps less than the table shows (about 0.36 ns for the m_axi inputs).
Outputs lose nothing. Every output leaves a register through at most the
reset gate (``lane_ready``, ``shrink_ready``, ``m_axi_awvalid`` and
``m_axi_wvalid``), so 0.365 ns covers the clock to output, that gate and the
wire to the east pins. The tightest input is ``m_axi_wready``, which advances
the W channel and reaches every W channel data register and the staging
SRAMs' ``ce_in``. The next ones at 1.0 ns were ``shrink_valid`` into
``ready_q`` and ``lane_valid`` into the accepted count.

The bank takes 70% of the cycle outside on both sides. At 1.0 ns the top's
transport and drain gather run the length of the spine: in the grade's first
layouts the top delivered ``u_bank3``'s ``in_data`` 0.57 ns after the mean
clock arrival and a functional scan input 0.65 ns after it, and needed
0.67 ns after ``u_bank1``'s ``drain_data``. The base's 40% and 60% are not met
from the top's side, at 1.0 ns or at 0.9 GHz, where flat timing passed only
because each bank needs less than its share. The bank registers every port
beside its pin and keeps 0.265 ns on both sides. Its inputs pass an input
buffer, hold buffers and the ingress mux (``in_row`` into ``d_row``), and
its outputs a clock to output and a buffer, so both fit. Synthesis and repair
build those paths just fast enough for what they are given, so a first grade
bank with these shares kept +0.7 ps, and the grade's repair aims at 20 ps
beyond zero in the bank. Hold repair after the clock tree puts about 60 ps of
buffers back on those inputs, so release 1.1's bank kept +4.9 ps; with the
least input delay of section 14.2 the frozen grade's bank keeps +36.3 ps at
sign-off. A trial
with 65% on the inputs gave the bank +6.7 ps and left the top 1 ps over it on
a scan input, so 70% stays. The budgets below follow.

.. table:: Bank port budgets of the speed grade

   ==========================================================  =====  ========  =========
   Ports                                                       Dir    External  Internal
   ==========================================================  =====  ========  =========
   rst_n, in_valid, in_marker, in_row, in_data, drain_credit   in     0.70 ns   0.265 ns
   in_credit, drain_valid, drain_data                          out    0.70 ns   0.265 ns
   scan_in, scan_out (func)                                    both   0.70 ns   0.265 ns
   scan_in, scan_out (shift)                                   both   4 ns      5.965 ns
   ==========================================================  =====  ========  =========

In shift the bank's functional ports take the same shares of the 10 ns
period. An own
check reads the routed top with the banks' views and holds every bank pin to
these budgets from the top's side: an input's latest arrival after the mean
clock arrival, and the part of the cycle that the top needs after an output.
Flat timing checks the sum.

13.4 Classes and fixes
----------------------

Each failing class, its cause and its fix are listed below.

.. table:: Causes and fixes of the failing classes

   =======================  ==================================  ======================================
   Class                    Cause                               Fix
   =======================  ==================================  ======================================
   Bank adders              Synthesis built the adder stages    Synthesize for 1.0 ns, so that the
                            just fast enough for 1.111 ns       stages are mapped for the new clock.
                            (section 9.2), with RVT in most     Repair after placement may swap Vt
                            cells                               and size. The floorplan and outline
                                                                stay.
   ``m_axi_wready`` to      550 ps outside, 50 ps of derate     Synthesize and place for 1.0 ns. The
   ``wdata_q``              between the reference and capture   staging SRAMs' hold floor stays, so
                            clocks, and the W channel's         hold delay belongs on their
                            advance and fan-out to 256 data     ``ce_in`` branches only, and the
                            registers. The staging SRAMs'       class is watched in every layout.
                            ``ce_in`` on the same net needs
                            97 ps of hold at FF (50 ps from
                            the SRAM, 8 ps of uncertainty,
                            and the SRAM's extra clock
                            buffer), and hold repair put 48
                            to 127 ps of buffers on the
                            shared trunk
   ``m_axi_wready`` to      the same trunk                      as above
   ``ce_in``
   ``first_q`` to           A ripple adder and an incrementer   Synthesize for 1.0 ns, which maps the
   ``next_address_q``       chain in series, 0.95 ns from       sum and the carry for the new clock.
                            clock pin to data pin
   =======================  ==================================  ======================================

Synthesis for 1.0 ns closed every class in the first layouts (run record
"Speed grade, layouts at 1.0 ns"). The adders closed by mapping alone:
placement repair took the bank's SLVT cells from 7.9% of the synthesized
netlist down to about 1%, and the adders still kept more than 50 ps. The W
channel kept between +17.5 and +45.1 ps in the three layouts, with two or
three hold buffers still on its trunk, so it stays the top's worst class.
Section 14.2 gives why hold delay on the ``ce_in`` branches alone cannot be
placed, and the repair margin that the frozen grade's top takes instead.

Clock skew by design is not used. Sign-off holds each port register within
the larger of 5% of the period and 30 ps of the mean arrival, 50 ps at
1.0 ns, and the grade's port registers stand within about 8 ps of it. A
later clock on the W channel's data registers could recover up to about
40 ps, at the cost of their ``m_axi_wdata`` outputs, which kept about 0.1 ns.
It stays a fallback.

13.5 Power, drop and SLVT share
-------------------------------

Dynamic power scales with the clock, and leakage does not. From the base's
sign-off figures of run release-4, all at TT, a bank at 1.0 GHz is expected
to draw about 34 mW (30.6 mW at 0.9 GHz, 0.5 mW of it leakage) and the top
with its banks and staging SRAMs about 170 mW (153.3 mW). The locked macro
estimates scale the same way, to 3.34 mW per 256x128 SRAM and 4.45 mW per
64x256 SRAM. The static drop scales with the current, so about 0.27% in the
bank and 1.77% at the top are expected, 2.04% in sum, within 1% and 2% of the
levels and 3% of a rail.

Synthesis for 1.0 ns uses more LVT and SLVT cells on the long paths. The
grade's first layouts kept about 1% SLVT cells in the bank, where repair
returned most of them to RVT, and 3 to 4% at the top. With repair aiming at
20 ps in the bank (section 13.3), release 1.1's bank kept 8.4%, and the tile
6.8%, against the bar of 32%. The frozen grade of section 14.2 keeps 10.8%
in the bank, 2.4% at the top and 8.1% in the tile (release-7).

The release run measured the power at TT and the drop that were expected:
34.0 mW and 0.27% in the bank, 170.1 mW and 1.77% at the top, and 2.04% in
sum.

13.6 Drop-in
------------

The grade's top keeps the base top's outline, die area and every pin's
position, layer, size and status, and its bank keeps the base bank's outline
(126.36 x 101.52 um). An own check compares the grade's top LEF with the
base's, outline and pins, and fails on any difference. Obstructions inside
the outline may differ.

13.7 Figures
------------

The grade was signed off in the release run release-5, and again, frozen
with the changes of section 14.2, in the release run release-7, one
``make signoff`` of every revision from a clean checkout. Its top was laid
out again with the mended AXI4 master of section 4.3 and the budget stage
of section 9.4 and signed off in the release run release-14 at
``3d7e9ba``. The bank's figures are release-7's, which release-14
repeated, and the top's are release-14's.

.. table:: Measured figures of the speed grade

   ================================  ==========  ===========  ==========================================
   Figure                            Value       Limit        Run
   ================================  ==========  ===========  ==========================================
   Bank and top sign-off             PASS        PASS         release-7
   Bank setup and hold               +36.3 ps,   >= 0         release-7 (release-5: +4.9 and +13.1 ps)
                                     +12.6 ps
   Top setup and hold                +50.3 ps,   >= 0         release-14 (release-7: +17.7 and +11.2 ps)
                                     +7.2 ps
   Flat setup and hold               +37.4 ps,   >= 0         release-14 (``make grade-flat-timing``)
                                     +8.8 ps
   Top against the bank budgets      +70.3 ps    >= 0         release-14 (``make grade-boundary-check``)
                                     latest,
                                     +4.9 ps
                                     earliest
   Static drop, bank, top and sum    0.29%,      1%, 2%, 3%   release-14
                                     1.77%,
                                     2.06%
   Power at TT, bank                 34.0 mW                  release-14
   Power at TT, top with banks       170.1 mW                 release-14
   SLVT share of the routed tile     9.2%        <= 32%       release-14 (``make grade-tile-cells``)
   Top LEF against the base's        equal       equal        release-14 (``make grade-dropin``)
   updates_per_cycle                 2.8236      >= 2.0       release-14
   drain_rows_per_cycle              1.9845      >= 1.9845    release-14
   ================================  ==========  ===========  ==========================================

The top's setup slack fell from +28.4 to +17.7 ps: the top was placed anew
with the bank's new views, and its worst path is now the ``ce_in`` class of
section 14.2, which flat timing gives +24.8 ps.

14 Change order at 1.0 GHz
==========================

14.1 Scope
----------

The change order of section 11 is built a second time, on the speed grade.
Its RTL and testbench patches are the same. The netlist change is the same
scripted ECO, run on the grade's routed bank and signed off at 1.0 ns at
both levels as the variant ``1ghz-eco``, against the grade's locked limits.
The change order's rules of section 11 hold: the grade's routed bank, SRAM
placement, clock tree and top stay frozen, at most 300 existing cells of the
bank move or go, any new flop joins an existing clock leaf and scan chain,
and the ECO is proved equivalent to the changed RTL. As at 0.9 GHz, the
change is in the bank alone: the top of the grade's change order is the
grade's routed top itself, with the changed bank's views, run and layout.

14.2 The grade before the freeze
--------------------------------

Two changes were made to the grade before it was frozen (run record
"Speed grade, bank inputs' least delay and the W channel").

Least input delay of the bank. Every functional bank input had a least
input delay of 0 after the mean clock arrival, so hold repair put two
buffers of about 60 ps on the inputs, the path of the released bank's
+4.9 ps. The routed top changes no bank input earlier than 35.0 ps after
the mean clock arrival at FF (``u_bank3``'s ``rst_n``; the others from
37.9 ps). The grade's bank takes 25 ps in both modes, 10 ps below the top's
earliest. The scan inputs keep 0. The boundary check holds the top to it at
FF, against each bank's own mean clock arrival, which lies 1 to 6 ps after
the top's or a few ps before: on the frozen top the earliest bank input
changes 36.4 ps after its bank's mean (``u_bank1``'s ``in_data[119]``),
11.4 ps beyond 25 ps, and
flat timing with the changed bank of section 14.5 gives the top's paths into
the banks +52.7 ps of hold at FF. The
shift mode reaches the bank inputs with the same arrivals. The rebuilt bank
keeps +33.9 ps of setup in the flow (+3.5 ps before) with 251 fewer
buffers, and no class fails.

W channel. Hold delay on the staging SRAMs' ``ce_in`` branches alone, as
section 13.4 planned, cannot be placed: each ``ce_in`` pin has had a driver
of its own since placement (an AO21 of fan-out 1), the cone is shared before
it, and the ``ce_in`` path has only +11.5 to +22.1 ps of setup with its own
buffers, since ``m_axi_wready`` arrives anywhere from 0 to 550 ps after the
clock and the SRAM needs 50 ps of hold. The trunk buffers come from hold
repair at global route, and after routing they keep about 50 ps of hold
slack, so they are not needed there. The grade's top repair now aims 20 ps
beyond zero, as the bank's does. Placed anew with the new bank's views, the
frozen grade's top keeps about 81 ps on the W channel with no hold buffer on
its worst path, and the ``ce_in`` class is its worst at +22.1 ps in the
flow; the margin gained 1.5 to 2.1 ps there and halved the top's SLVT share.

The frozen grade is named by the SHA-256 of its routed DEFs and netlists in
that run record (bank DEF ``96f25c3769d3``, top DEF ``fbad9661c8cb``). The
0.9 GHz base and change order stay byte for byte those of release-4.

14.3 Measurement
----------------

The change order's ECO procedure, unchanged, was run on the frozen grade's
bank at 1.0 ns (run record "Change order of the speed grade", attempt 1). It
moved 58 cells and removed 191, 249 of the 300 allowed. The failing
endpoints fall into the three classes below, all of them paths of the
combining loop of section 9.2, which the change alters through the stall.

.. table:: Failing classes of the unchanged procedure at 1.0 ns (flow, SS)

   ================================================================  ========  =========  =========
   Class                                                             WNS       TNS        Endpoints
   ================================================================  ========  =========  =========
   ``in_valid`` to ``u_ingress.d_row``                               -40.9 ps  -320.4 ps  10
   ``in_valid`` to ``d_valid``, ``write_pointer``, ``fifo_count``,   -30.1 ps  -156.7 ps  8
   the ingress clock gate and ``in_credit``
   ``d_row`` to ``read_pointer`` and the drain sequencer's           -17.7 ps  -20.9 ps   2
   ``credits``
   ================================================================  ========  =========  =========

The worst path of the same layout read -42.5 ps in the level's final report
(``d_row[3]``), whose extraction differs slightly from the measurement's.
Flat timing of the changed bank under the grade's top failed by 8.6 ps, at
``read_pointer[2]`` in each bank copy, and passed hold and shift. The
forwarding path from ``a3_sum`` into ``forward_sum``, which the change
extends, did not fail: +33.1 ps (+98.3 ps in the grade's bank).

14.4 The combining loop and the forwarding path
-----------------------------------------------

The combining loop runs from the row compares in D to the stall, the FIFO
pop and the ingress clock gate's enable (section 9.2). The change alters the
stall (``stall_row`` is now the younger match alone), and the stall enables
the ingress registers, so the proof between the grade's routed bank and the
changed synthesis finds the ingress registers changed and the ECO rebuilds
their cones from the changed synthesis, down to ``in_valid``. That is where
the change order failed at 1.0 ns. The table below gives the loop's paths in
the grade's bank and in the changed bank of section 14.5 (flow, SS).

.. table:: Combining loop before and after the change at 1.0 ns (flow, SS)

   ============================================  ================  ====================================
   Path                                          Grade's bank      Changed bank
   ============================================  ================  ====================================
   Register to register into the ingress and     +142.8 ps         +37.9 ps (``d_row`` to ``credits``)
   the drain sequencer
   ``in_valid`` to ``d_row`` and ``fifo_count``  +33.9 ps          +27.5 ps at 0.60 ns outside
                                                 at 0.70 ns        (-72.5 ps at 0.70 ns)
   ``in_valid`` to the ingress clock gate        not measured      +54.8 ps
   ``in_row`` to ``d_row`` at 0.70 ns            +37.0 ps          +21.5 ps, the bank's worst path
   ============================================  ================  ====================================

The forwarding path starts at an A3 result register of one of the four
adders, runs through the adder's normalization and rounding
(``add_result``), and ends at the forward register, whose new mux selects
``add_result`` when the row in A3 equals the row in R and the W register
otherwise. The select is formed from A3's and R's rows, registered on both
sides, and reaches the mux at 0.62 to 0.83 ns, before the sum at 0.93 to
0.96 ns. In the changed bank the path takes 106 ps from clock to output at
``a3_sum``'s fan-out of 35, 0.68 ns of the adder's logic and 0.11 ns of the
new mux (two gates), against 1.0 ns less 35 ps of uncertainty and 20 ps of
setup, with the launch clock 27 ps later than the capture clock, 21 ps of
which the tree's shared part gives back. The grade's synthesis for 1.0 ns
mapped the adder for the new clock (section 13.4), so the path keeps
+33.6 ps with the change, where the same change took the 0.9 GHz bank to
+54.4 ps from +96.8 ps. It needs no fix. The W register's input to the mux
keeps at least +57.9 ps.

14.5 Classes, causes and fixes
------------------------------

Synthesis leaves the rebuilt ``in_valid`` cone 88 ps short of its 0.265 ns
in its own view: ``in_valid`` passes five to eight gates, two of them with
fan-outs of 20 and 11. In the grade's bank, placement repair had rebuilt and
buffered the same logic to +33.9 ps; in the ECO, repair works on the routed
level. Each fix below is kept in the change order's make (run record
"Change order of the speed grade", attempts 2 to 4).

.. table:: Causes and fixes of the change order's classes at 1.0 ns

   ===========================  ======================================  ======================================
   Class                        Cause                                   Fix
   ===========================  ======================================  ======================================
   All                          The ECO's setup repair ran with the     Slew and setup are repaired in the
                                scan enable free, as the 0.9 GHz ECO    mode's case analysis, as after the
                                does. At 1.0 ns the scan enable's       tree and at global route; hold still
                                0.70 ns outside leaves about 3,700      with the scan enable free (attempt 2:
                                paths into scan-enable pins short,      -40.2 ps).
                                which no mode times, and they filled
                                the repair.
   ``in_valid`` to the          At normal effort the router's setup     The ECO's repair runs at high effort,
   ingress registers;           repair on a routed level changes a few  which adds buffering: 51 buffers on
   ``d_row`` to                 cells at a time and stopped at          the fan-outs of 20 and 11 (attempt 3:
   ``read_pointer`` and         -44.7 ps.                               -9.7 ps, flat +16.5 ps, the register
   ``credits``                                                          to register class closed).
   ``in_valid`` to              The rebuilt cone still needs about      ``in_valid``'s budget is refined from
   ``u_ingress.d_row``          0.20 ns after the input buffers, and    the frozen top: the top delivers it at
                                the derate between the late reference   most 0.394 ns after the mean clock
                                clock and the early capture clock       arrival at SS, so the changed bank
                                takes 28 ps of every bank input's       takes 0.60 ns outside and 0.365 ns
                                0.265 ns at SS (as G3 found at the      inside (attempt 4: +21.5 ps, no class
                                top).                                   fails, flat +16.4 ps).
   ===========================  ======================================  ======================================

Every other port keeps the grade's budgets of section 13.3 and the least
input delay of section 14.2. The budget of ``in_valid`` is given below.

.. table:: Bank port budget changed by the change order at 1.0 GHz

   ============  =====  ==========  ==========  =================================================
   Port          Dir    External    Internal    Top's need on the frozen top (SS)
   ============  =====  ==========  ==========  =================================================
   ``in_valid``  in     0.60 ns     0.365 ns    0.181 to 0.394 ns (``u_bank1`` to ``u_bank3``)
   ============  =====  ==========  ==========  =================================================

In shift, ``in_valid`` keeps the grade's 70% of 10 ns. The changed bank
meets the grade's bank budgets on every port but ``in_valid``, whose cone
now needs 0.1 ns more inside than the grade's bank. It may be used only
under the frozen grade top, which delivers ``in_valid`` 0.206 ns within the
new budget: the change order's bank is signed off with it, and the boundary
check holds the frozen top to it. The grade's bank keeps 0.70 ns on
``in_valid``. A patch that kept the routed ingress cones and rewired only
the stall term might keep 0.70 ns; it was not tried.

A restructured patch of the RTL was not needed: the patches are those of the
0.9 GHz change order.

14.6 Cells, power, drop and SLVT share
--------------------------------------

The patch adds 297 cells, reuses 107 dead gates in place and removes 181,
and the repair adds 33: 330 cells added, 181 removed and 2 moved, 183 of the
300 allowed. It resizes 74, which is no move, and moves no SRAM and no clock
tree cell. The changed bank has 19,346 cells, 149 (0.8%) more than the
grade's. The forwarding mux takes about 255 new cells within two levels of
the 128 ``forward_sum`` registers, placed beside them. The change turns the
new muxes and the rebuilt ingress logic, so the bank's power was expected to
rise by well under 1 mW from the grade bank's 34.0 mW at TT, and its static
drop with it, from the grade bank's 0.294% in the bank, with the frozen top's
1.765%, about 2.1% in sum, within 1%, 2% and 3%. The changed bank holds
10.6% SLVT cells (10.8% in the grade's bank) and the routed tile 8.0%,
against 32%.

14.7 Figures
------------

The grade's change order was signed off at both levels in the release run
release-7, one ``make signoff`` of every revision from a clean checkout,
and again in the release run release-14 at ``3d7e9ba`` under the grade's
top laid out again. The bank's figures are release-7's, which release-14
repeated, and those that involve the top are release-14's.

.. table:: Measured figures of the change order at 1.0 GHz

   ================================  ==========  ===========  ==========================================
   Figure                            Value       Limit        Run
   ================================  ==========  ===========  ==========================================
   Bank and top sign-off             PASS        PASS         release-7
   Bank setup and hold               +24.2 ps,   >= 0         release-7
                                     +12.6 ps
   Top setup and hold                +50.3 ps,   >= 0         release-14
                                     +7.2 ps
   Flat setup and hold               +35.7 ps,   >= 0         release-14
                                     +8.8 ps
   Flat shift setup and hold         +425.9 ps,  >= 0         release-14
                                     +8.8 ps
   Base cells moved or removed       183         <= 300       release-7 (``make grade-eco-moves``)
   Equivalence with the changed RTL  EQUIVALENT  proved       release-7 (``make grade-eco-bank-equivalence``)
   Top against the bank budgets      +69.8 ps    >= 0         release-14 (``make grade-eco-boundary-check``)
                                     latest,
                                     +5.3 ps
                                     earliest
   Static drop, bank, top and sum    0.31%,      1%, 2%, 3%   release-14
                                     1.77%,
                                     2.08%
   Power at TT, bank                 34.1 mW                  release-14
   Power at TT, top with banks       170.7 mW                 release-14
   SLVT share of the routed tile     9.1%        <= 32%       release-14
   Routed cells, bank and tile       19,346,                  release-14
                                     114,199
   Latency, lane port to SRAM write  11 edges    <= 12        release-7
   Scan shift, reset check           pass,       pass         release-7 (every chain; no unknown output)
                                     pass
   updates_per_cycle                 2.8368      >= 2.0       release-7
   drain_rows_per_cycle              1.9845      >= 1.0       release-7
   write_hit_stall_cycles            0           0            release-7
   ================================  ==========  ===========  ==========================================

The bank's power at TT rose by 0.14 mW and its static drop from 0.29% to
0.31%, as section 14.6 expected.

15 Revision B
=============

15.1 Scope
----------

Revision B is the base revision re-implemented at 0.9 GHz as the database of
a new tapeout. Its RTL, testbench, function, outline and pins are those of
the base, and so are its locked limits. Three things are new. Spare cell
groups and their tie cells are placed in every standard-cell region of both
levels before global placement, so that a later metal-only change finds a
spare gate of each kind near any logic that it changes. Every gap in the
rows takes a decap cell ahead of plain filler. The bank's port budgets are
derived from the arrivals that the routed base top was measured to give,
and the routed top of revision B is held to them.

Revision B is built in a folder of its own by the base's flow, as the
variants ``obf_bank-revb`` and ``obf-revb``. The bank's spare stage runs on
the power grid's database and the top's on its own, and placement starts
from the result. The bank keeps the base's core width of 122.04 um, and each
level takes every pin from the base's floorplan of that level, so that both
LEFs keep the base's outline and pins. The base, the speed grade and both
change orders stay as released.

15.2 Spare groups
-----------------

Every group holds the mix below, in one row, with two sites between cells.
A group is 6.37 um wide. Kinds that come twice stand at both ends, and the
single kinds and the tie cells in the middle, so that every kind lies close
to the group's centre. The spare cells are RVT, so that they add little
leakage and count against no SLVT share.

.. table:: Mix of a spare group, from its left edge

   =========  ========================  =====  =============================================
   Kind       Cell                      Count  Use
   =========  ========================  =====  =============================================
   nand2      ``NAND2x1_ASAP7_75t_R``   2      AND, OR of inverted inputs, a reset term
   nor2       ``NOR2x1_ASAP7_75t_R``    2      OR, AND of inverted inputs, a hold term on QN
   inv        ``INVx1_ASAP7_75t_R``     2      inversion, a flop's Q from its QN
   aoi21      ``AOI21x1_ASAP7_75t_R``   1      a 2:1 mux with a NOR2, gating
   buf        ``BUFx2_ASAP7_75t_R``     1      a repeater or a hold delay
   tielo      ``TIELOx1_ASAP7_75t_R``   1      holds every spare input low
   flop       ``SDFHx1_ASAP7_75t_R``    1      a new register
   tiehi      ``TIEHIx1_ASAP7_75t_R``   1      a high level for a later change
   xor2       ``XOR2x1_ASAP7_75t_R``    1      compares and parity
   oai21      ``OAI21x1_ASAP7_75t_R``   1      enables and gated resets
   =========  ========================  =====  =============================================

A group and its cells are named ``spare_gNNN`` and ``spare_gNNN_KIND`` (for
example ``spare_g017_nand2_1``), numbered by row from the lower left. The
cells are fixed in place and kept from repair, so that no later step moves,
resizes or removes them.

15.3 Reach and group pitch
--------------------------

A metal-only fix should reach a spare of each kind with a short wire, about
20 um, from any register or gate of the level. 20 um of M3 crosses 556
tracks and adds 3.1 fF, which costs an x1 spare gate about 20 ps at SS, or
twice that out to a spare and back. A fix on a path with less slack takes
the BUFx2 or a nearer group.

Groups on a checkerboard lattice (points ``(m a, n a)`` with ``m + n`` even)
lie within a Manhattan distance ``a`` of every point of the plane, and each
takes an area of ``2 a^2``. The lattice pitch is 16 um. A lattice point is
moved to the nearest free slot in a row (taps, macro halos and blockages are
found by query), and points over a macro are dropped. Points are then taken
every 1 um along every row, and wherever a cell of some spare kind lies more
than 19 um from a point, a further group is placed half that distance beyond
it, or at the nearest free slot that reaches it. The stage fails if a point
is left unreached. A register or gate lies within 0.5 um of a point along its
row, so every kind lies within 19.5 um of it, under the 20 um that the spare
check holds. The further groups go mostly along macro edges and into the ends
of narrow strips.

.. table:: Spare groups of each level

   =========  ==========  =======  ========  ======  ===========  ==============  ==========
   Level      Row area    Lattice  Further   Groups  Spare cells  Cells of level  Share
   =========  ==========  =======  ========  ======  ===========  ==============  ==========
   obf_bank   4,957 um2   13       10        23      253          18,827          1.3%
   obf        47,361 um2  100      42        142     1,562        37,152          4.2%
   Tile                                      234     2,574        112,460         2.3%
   =========  ==========  =======  ========  ======  ===========  ==============  ==========

The spare cells leave out the two tie cells of each group, and the cells of
each level are its routed cells of run release-9 without spares, ties, taps
and fill. The bank meets the intended 1 to 2% of its cells. The top does not:
its rows hold 0.8 cells per um2 against the bank's 3.7, so the same reach
costs it 4.2% of its cells. A
pitch of 24 um would bring the top to about 2% at a reach of 28 um. The
reach is kept and the share is not: the top's spares take 245 um2, 0.5% of
its row area, and leak about 0.2 uW at TT.

15.4 Spare connections
----------------------

Every input of a spare gate and the spare flop's D are on the group's tie
net, driven by its TIELO in the middle of the group. The TIEHI drives no
load and stays for a change that needs a high level. Every gate output
drives a net of its own with no load.

The router lays each tie net as a short M2 trunk that passes through the
input pins, so an input in the middle of the trunk cannot be cut out alone.
A metal-only change therefore takes the whole tie net of every group that
it touches and routes it again: it disconnects the inputs that it uses,
destroys the tie net's wires and routes it to the inputs that stay tied,
with wires and vias alone.

The tie net and the gates are marked don't-touch, so that repair neither
buffers the tie net nor removes an unloaded gate. A metal-only change lifts
the mark on the cells that it uses. The placed bank's netlist is proved
equal to the RTL with the spares in it (section 15.9).

15.5 Spare flops
----------------

The spare flop clocks from the ``clk`` port's net when it is placed, so the
tree builder takes it as a sink of the region's tree, balanced with the
other leaves. Its SE is on the scan enable. Its SI is left open until the
chains are stitched by location after global placement, which puts each
spare flop into the chain that passes it. The bank's ten chains grow from
369 or 370 flops to about 372 and the top's sixteen ``clk`` chains, which
count the banks' flops that they pass through, from about 430 to about 440,
within 600. ``pclk`` gets no spare flop. The shift paths into and out of
the spare flops get hold repair with every other shift path, since the flow
leaves ``scan_en`` free while it repairs hold.

A new register built from a spare flop takes its reset as the design's
registers do, synchronously, from the level's registered reset
(``reset_n`` in the bank, the synchronized core reset in the top). Its
flop has only QN, so an inverter of the group gives Q. A register with an
enable takes its hold term from a NOR2 of the enable and QN, combines it
with the enabled next state in the AOI21, and takes the reset through a
second NOR2 with the reset inverted: two NOR2, one AOI21 and one inverter,
which one group holds. D is tied low until then, and the flop's QN loads
only the scan chain.

15.6 Decap
----------

After global routing, the gaps in the rows are filled with the widest decap
cell that fits, of each threshold voltage, and plain fillers only where no
decap fits (gaps under 0.216 um). Decap cells are cells of the database, the
DEF and the GDS. Sign-off's ASAP7 LVS traces the GDS's metal to the cells'
pins and extracts no devices, so nothing here checks the decap devices
themselves. For a device-level LVS at integration, the hand-off adds a
netlist that keeps the decap cells and taps and leaves out only the plain
fillers (``<level>.lvs.v``). The logical netlist leaves both out, since the
Liberty has no decap cell.

The capacitance of each cell was simulated from the kit's schematic netlist
and device models (``make revb-decap-figures``). The table below gives the
RVT cells at TT (0.70 V, 25 C). LVT and SLVT cells hold 1.5% and 2.7% more.

.. table:: Decap cells (RVT, TT)

   ============  ========  ===========  ===============
   Cell          Width     Capacitance  Leakage
   ============  ========  ===========  ===============
   DECAPx10      22 sites  3.96 fF      16 pW
   DECAPx6       14 sites  2.37 fF      10 pW
   DECAPx4       10 sites  1.58 fF      7 pW
   DECAPx2       6 sites   0.79 fF      3 pW
   DECAPx1       4 sites   0.40 fF      2 pW
   ============  ========  ===========  ===============

Each cell is a cross-coupled pair: each device's drain holds the other's gate
at the opposite rail, so both are on and carry no channel current in steady
state, and only gate tunnelling leaks. The first layout (run revb-1) held
10,508 decap cells with 21.4 pF in the bank and 142,101 with 498 pF in the
top, which leak 0.09 uW and 2.1 uW at TT. Sign-off's power counts no decap
leakage, since the Liberty has none. Static drop is not changed by decap.

15.7 Bank port budgets
----------------------

The base's bank shares (40% of the period ahead of an input, 60% after an
output) are not met from the top's side (design review, finding G1). The
routed base top of run release-7 was measured with the boundary check at
0.9 GHz, latest at SS and earliest at FF, each against the bank's own mean
clock arrival. The table below gives the worst pin of each side.

.. table:: Bank pins as the base top drives and loads them

   ========  ======  ===============  ====================  ============
   Side      Dir     Worst value      Pin                   Base budget
   ========  ======  ===============  ====================  ============
   latest    in      668.0 ps         u_bank2 scan_in[8]    444 ps
   latest    out     702.2 ps         u_bank3 scan_out[9]   667 ps
   earliest  in      34.6 ps          u_bank1 in_data[123]  0 ps
   earliest  out     -0.9 ps          u_bank2 drain_data    0 ps
   ========  ======  ===============  ====================  ============

An output's earliest value is the hold that the top needs after the mean
clock arrival, negated: -0.9 ps means that ``drain_data[30]`` of
``u_bank2`` must hold 0.9 ps past the arrival. Revision B's bank takes 70%
of the 1.111 ns period on both sides, 778 ps, as the speed grade does. That
leaves 110 ps above the latest input and 76 ps above the latest output, for
the top that revision B re-places with its spares. The bank keeps
1,111 - 35 - 778 = 298 ps for its own side of each port, against 632 ps for
the base's inputs and 265 ps for the speed grade's bank at 1.0 GHz.

No functional input may change earlier than 15 ps after the mean arrival.
The base top changes none earlier than 34.6 ps, but the first top placed
anew for revision B (run revb-1) changed ``u_bank3``'s ``rst_n`` at 23.7 ps,
since the top's flow aims hold at its own registers and not at the bank's
budget. 15 ps keeps 8.7 ps below that. Every output must hold 15 ps, 14.1 ps
beyond the base top's need. The scan inputs' constraint keeps a least delay
of 0, and the boundary check holds them to the functional inputs' 15 ps,
which is stricter. The boundary check holds revision B's routed top to these
budgets at 0.9 GHz.

.. table:: Bank port budgets of revision B

   ==============  ==========  ==========  ==========
   Ports           Mode        Latest      Earliest
   ==============  ==========  ==========  ==========
   inputs          func        778 ps      15 ps
   outputs         func        778 ps      -15 ps
   scan inputs     func        778 ps      0 ps
   scan outputs    func        778 ps      -15 ps
   scan ports      shift       4 ns        0 / -15 ps
   ==============  ==========  ==========  ==========

15.8 Expected figures
---------------------

The spares add 299 cells to the bank and 1,846 to the top with their ties,
and the tree grows by 23 sinks in the bank and 142 in the top. Their clock
pins and the few extra leaf buffers (23 of the top's 337 leaf buffers drive
only spare flops in run revb-2) add little power: the bank of run revb-2
drew 30.65 mW at TT against the base bank's 30.62 mW. The spare gates' inputs
never switch, so they add only their leakage. The bank's wider port budgets
leave its own side of each port 298 ps, against 632 ps for the base's
inputs, so its input cones take faster cells: the first placement held 5.6%
SLVT cells against the base bank's 1.3%, but repair after routing took most
of them back, and the routed bank of run revb-2 held 1.2%, its top 2.2% and
the tile about 1.5%, against 32%. Static drop changes with the placement of
the clock buffers more than with the power (0.23% and 0.30% were read on two
banks of the same power), so about 0.25% in the bank and 1.6% in the top
were expected, 1.9% in sum, within 1%, 2% and 3%. Routed cells were
expected near 19,100 in the bank and 38,700 in the top, about 115,000 in the
tile.

15.9 Checks of revision B
-------------------------

Revision B runs every own check of the base on its own layouts: flat timing
across both levels, scan shift through every chain with the spare flops in
them, the four-state reset check, latency, summed drop, routed cells and
SLVT share, the floorplan check, the boundary check against the budgets of
section 15.7 and the drop-in check against the base top's LEF. The spare
check reads each level's routed DEF and netlist and judges the items below.

.. table:: Items of the spare check

   ============  ===========================================================
   Item          Pass when
   ============  ===========================================================
   groups        every group holds the mix of section 15.2 once
   reach         every kind lies within 20 um (Manhattan, centre to centre)
                 of every register and gate of the level
   ties          every spare gate input and flop D is on its group's TIELO
   loads         no spare gate or TIEHI output has a load, and a spare flop's
                 QN loads only the scan chain
   clock         every spare flop is a leaf of the tree from ``clk``
   chains        every spare flop lies on a chain from ``scan_in`` to
                 ``scan_out``, and no chain exceeds 600 flops
   ============  ===========================================================

It must fail on a layout with a group removed and on one with a spare input
left open. The bank's placed netlist is proved equal to its RTL with the
spares in place, in functional mode with the scan outputs left out: the
spare gates drive nothing, and the spare flops feed only scan inputs, which
``scan_en`` at 0 holds unused.

15.10 Figures
-------------

Revision B was signed off at both levels in the release run release-9, one
``make signoff`` of every implementation from a clean checkout, with the
sign-off record compared, and again in the release run release-14 at
``3d7e9ba`` with its top laid out again for the mended AXI4 master of
section 4.3. The bank's figures are those of both runs, the rest
release-14's, beside the base's from the same run.

.. table:: Measured figures of revision B

   ================================  ==============  ==============  ==========
   Figure                            Revision B      Base            Limit
   ================================  ==============  ==============  ==========
   Bank and top sign-off             PASS, PASS      PASS, PASS      PASS
   Bank setup and hold               +9.2 ps,        +96.8 ps,       >= 0
                                     +12.2 ps        +11.0 ps
   Top setup and hold                +55.4 ps,       +134.3 ps,      >= 0
                                     +10.1 ps        +7.9 ps
   Flat setup and hold (func)        +14.3 ps,       +93.2 ps,       >= 0
                                     +10.8 ps        +10.4 ps
   Flat shift setup and hold         +432.0 ps,      +491.6 ps,      >= 0
                                     +10.8 ps        +10.4 ps
   Top against the bank budgets      +62.5 ps        not met (G1)    >= 0
                                     latest,
                                     +5.3 ps
                                     earliest
   Power at TT, bank                 30.6 mW         30.6 mW
   Power at TT, top with banks       153.6 mW        153.1 mW
   Static drop, bank, top and sum    0.20%, 1.59%,   0.24%, 1.59%,   1%, 2%, 3%
                                     1.79%           1.83%
   Spare groups, bank and top        23, 142         none
   Spare and tie cells, tile         3,042           none
   Worst reach of a spare kind       18.9 um         none            <= 20 um
   Decap, bank and top               21.4 pF,        none
                                     500 pF
   Routed cells, tile                115,083         112,453
   SLVT share, tile                  1.2%            1.6%            <= 32%
   Latency, lane port to SRAM write  11 edges        11 edges        <= 12
   updates_per_cycle                 2.8254          2.8254          >= 2.0
   drain_rows_per_cycle              1.9845          1.9845          >= 1.0
   Scan shift, reset check           pass, pass      pass, pass      pass
   ================================  ==============  ==============  ==========

The bank's worst setup path is its own side of ``in_row`` into
``u_ingress.d_row``, which keeps 298 ps inside the bank. The spare and tie
cells are 2.6% of the tile's cells. Without them the tile holds 112,041
cells, 412 fewer than the base's 112,453. Sign-off's power counts no decap, whose leakage from the device models
is 2.5 uW over the tile at TT.

16 Revision B1
==============

16.1 Scope
----------

Revision B1 is a metal-only change of revision B's top. It adds one status
bit, DRAIN_DONE, which tells software that a shrink command was taken and
has ended, however short the command was. A bound error ends two core
cycles after acceptance, so DRAIN_BUSY can rise and fall between two APB
reads, which take at least four ``pclk`` cycles (about 36 core cycles)
each.

The change is made in wires and vias alone, on the spare cells that
revision B placed (section 15). No cell is added, removed, moved, resized
or swapped, fill and decap included, and M1, V7, M8, V8 and M9 keep their
shapes. Ports, pins, outline, clock tree, scan chains and every other
register stay as they are. The bank is revision B's, byte for byte. The RTL
and testbench of revision B1 are revision B's with a patch applied to a
copy, and the top is built from revision B's routed database by one
scripted stage, which leaves that database as it is.

16.2 DRAIN_DONE
---------------

DRAIN_DONE is bit 2 of STATUS. It is RW1C and sticky, resets to 0 with the
core reset, and lives in the core clock domain. The APB reset alone leaves
it.

It is set at the ``clk`` edge at which DRAIN_BUSY falls, for every accepted
command: an ordinary drain, a bound error, and a single-row drain, the
shortest command that drains anything. Every command with a bound at or
above the drain pointer drains at least one row, so a bound error is the
command that drains nothing. The shrink unit gives the event as
``drain_end = busy_q & !busy_next``, where ``busy_next`` is the next state
of DRAIN_BUSY. Both bits change at the same edge and are read from the
same cycle, so a STATUS read never returns DRAIN_BUSY = 0 and DRAIN_DONE =
0 between the end of a command and the write that clears the bit.

The rules of bits 0 and 1 hold for it. Writing 1 clears it and writing 0
leaves it. A set event in the cycle of a clearing write leaves it set.
Reads never change it, and an access that ends with an error has no
effect. The new register is

``drain_done_q <= reset_n & (drain_end | (drain_done_q & !clear))``, with
``clear = write_enable & (word == STATUS) & access_write_data[2]``.

The interface description gives STATUS for revision B1 in the table below.

.. table:: STATUS in revision B1

   ====  ===========  ======  ==========================================================
   Bit   Name         Access  Meaning
   ====  ===========  ======  ==========================================================
   0     BOUND_ERROR  RW1C    a command's bound was below the drain pointer (sticky)
   1     AXI_ERROR    RW1C    a write response was an error (sticky)
   2     DRAIN_DONE   RW1C    a command has ended since the bit was last cleared (sticky)
   8     DRAIN_BUSY   RO      1 from a command's acceptance until ``shrink_ready`` rises
   ====  ===========  ======  ==========================================================

16.3 Logic in spare cells
-------------------------

Synthesis maps the patched RTL to one new register and a few gates. In the
routed top the same function is built from two spare groups, with the new
register on the spare flop of group ``spare_g020``. The flop has only QN,
so QN gives ``!drain_done_q``, and D takes the next state in true polarity,
as synthesis maps every register.

.. table:: Spare cells of revision B1

   ======================  =========  ==========================================================
   Cell                    Kind       Function
   ======================  =========  ==========================================================
   ``spare_g020_nor2_0``   NOR2       drain end, from busy's QN and busy's next state (D)
   ``spare_g020_inv_0``    INV        drain end inverted
   ``spare_g020_inv_1``    INV        DRAIN_DONE from the flop's QN
   ``spare_g020_nand2_0``  NAND2      hold term inverted: DRAIN_DONE and no clearing write
   ``spare_g020_aoi21``    AOI21      next state: not reset, and drain end or hold term
   ``spare_g020_flop``     SDFH       the DRAIN_DONE register
   ``spare_g009_nand2_0``  NAND2      no clearing write: not (STATUS write and data bit 2)
   ``spare_g009_inv_0``    INV        STATUS not selected
   ``spare_g009_inv_1``    INV        read value bit 2 inverted
   ``spare_g009_oai21``    OAI21      read value bit 2, or DRAIN_DONE where STATUS is selected
   ======================  =========  ==========================================================

The AOI21 takes the active-high core reset on B, so that its output is
``!rst & (drain_end | (drain_done & !clear))``. The read path enters the
response register's existing AO32 on the pin that carried read value bit 2,
which the OAI21 now drives. Where STATUS is selected, the old read value
bit 2 is 0, so the OR gives exactly DRAIN_DONE there and the old value
elsewhere. The response register, its enable, the refusal of an access and
the clock-domain crossing of the response are unchanged.

16.4 Groups and taps
--------------------

The drain end is the late signal. The busy flag's next state comes from the
``shrink_valid`` and ``m_axi_wready`` ports, whose budgets leave it
178.5 ps of setup at SS in revision B. The register therefore sits beside
the busy flag, so that the drain end passes three gates and no long wire,
and the clearing write and the read come from the register block's decode
55 um away, where revision B's slack is hundreds of ps. The table gives
each tap, its distance to the cell that takes it, and its slack in revision
B (SS setup and FF hold in ``func`` on revision B's routed top, ``make
revb1-taps``, run revb1-2).

.. table:: Taps of revision B1

   =======================================  ===================  =========  ==========  =========
   Tapped pin (net)                         Signal               Distance   Setup       Hold
   =======================================  ===================  =========  ==========  =========
   ``u_shrink.busy_q`` QN (``_06902_``)     busy inverted        12 um      664.3 ps    19.7 ps
   ``u_shrink.busy_q`` D (``_29127_``)      busy next state      12 um      178.5 ps    54.6 ps
   ``rebuffer3381`` Y (``net3381``)         core reset           14 um      377.9 ps    139.6 ps
   ``_50732_`` Y (``_29120_``)              STATUS write         5 um       557.8 ps    160.6 ps
   ``_32123_`` Y (``_10435_``)              write data bit 2     16 um      9,405 ps    81.2 ps
   ``_32010_`` Y (``_10322_``)              STATUS selected      21 um      8,985 ps    none
   ``_32282_`` Y (``_10594_``)              read value bit 2     8 um       438.9 ps    61.3 ps
   =======================================  ===================  =========  ==========  =========

The distances are Manhattan, between cell origins. The slack of a
register-block tap that reads APB-held data is that of the crossing's
bounded delay. The register-block taps were found by function in revision
B's routed netlist (``make revb1-find-taps``): each is the only net that
equals its signal over 8,192 random patterns of the register inputs. The
read value bit 2 is the net on the response register's AO32 input, and the
core reset tap is the buffer of the active-high core reset nearest to
``spare_g020``. The chosen groups are the
nearest to each end: ``spare_g020`` lies 9.8 um from the busy flag and
``spare_g009`` 3.1 um from the STATUS write gate. The register stays at the
busy flag's side because the drain end has the least slack of the taps.

16.5 Routing and masks
----------------------

The stage disconnects 17 spare inputs from their tie nets, connects them as
above, moves one AO32 input, and lifts the don't-touch mark of the ten
cells that it uses. The tie nets keep their mark. It destroys the wires of
the 19 touched nets (the 7 tapped nets, one of which the AO32 input left,
the 10 spare outputs that now have loads, and the tie nets of
``spare_g020`` and ``spare_g009``),
routes them again in an incremental global route limited to M2 to M5, and
lays them with the detailed router, which may use M2 to M7 where a guide
is blocked. Each tie net is a trunk through its group's inputs (section
15.4), so it is routed again to the inputs that stay tied. Every other net
must keep its wires, and the stage's comparison with revision B fails
otherwise. No diode may be added, so an antenna on a new wire would be
routed again with a jump to the next layer near the gate. The stage stops
on any antenna violation and on any routing marker on a touched net.
Revision B's route leaves 28 markers between ports and the die's notch,
which the change does not touch.

The two wires between the groups, 47 um and 49 um long, run in the
register block's column, where the router climbs to M6 and M7 to pass
other wires. The changed masks are therefore
M2 to M7 and V1 to V6. The new V1 vias land inside the spare cells' M1
pins, so the M1 mask keeps its shapes. The base layers, M1, V7, M8 and M9
are unchanged.

16.6 Timing of the new paths
----------------------------

The stage times the new paths twice: with placement estimates on every net
before any wire is drawn, and with extracted parasitics after routing. Each
mode reads the constraints again, since the shift mode clocks ``clk`` at
10 ns. The table gives the worst slack through each new path at the slow
corner (setup) and the fast corner (hold) through the named pin, from the
stage's run revb1-2.

.. table:: New paths of revision B1 (run revb1-2)

   ================================================  ==========  ==========  ==========  ==========  ==========
   Path (pin)                                        Func        Shift       Hold,       Func        Hold,
                                                     setup,      setup,      placed      setup,      routed
                                                     placed      placed                  routed
   ================================================  ==========  ==========  ==========  ==========  ==========
   busy next state (``spare_g020_nor2_0`` B)         +51.4 ps    +8,940 ps   +83.6 ps    +87.4 ps    +77.4 ps
   DRAIN_DONE hold term (``spare_g020_inv_1`` A)     +786.8 ps   +9,676 ps   +87.1 ps    +796.9 ps   +83.6 ps
   clearing write (``spare_g020_nand2_0`` B)         +481.0 ps   +9,042 ps   +186.4 ps   +477.6 ps   +188.4 ps
   core reset (``spare_g020_aoi21`` B)               +653.0 ps   +9,542 ps   +136.8 ps   +663.3 ps   +129.2 ps
   read value bit 2 (``spare_g009_inv_1`` A)         +393.7 ps   +9,283 ps   +75.3 ps    +395.3 ps   +76.2 ps
   DRAIN_DONE to the read (``spare_g009_oai21`` A2)  +731.5 ps   +9,621 ps   +79.4 ps    +752.6 ps   +71.8 ps
   ``spare_g020_flop`` D                             +51.4 ps    +8,940 ps   +55.0 ps    +87.4 ps    +54.0 ps
   ``spare_g020_flop`` QN, scan path included        +731.5 ps   +9,621 ps   +53.8 ps    +752.6 ps   +48.3 ps
   ================================================  ==========  ==========  ==========  ==========  ==========

The routed shift setup is within 40 ps of the placed one on every path. The
busy flag's own D keeps +155.9 ps of setup, 22.6 ps less than in revision
B, because the NOR2 and a short wire load its AO32x1. The flop's QN now
also drives 49 um of wire to ``spare_g009``, which slows its shift path into
the next chain flop and so only adds to that path's hold. A miss would have
taken a nearer group or the group's BUFx2, since no repair may add or
resize a cell.

16.7 Scan and reset
-------------------

``spare_g020_flop`` keeps its place, its leaf of the ``clk`` tree and its
place in its scan chain, so every chain and its order stay as in revision B.
In shift mode the flop takes SI, and its QN still feeds the next scan input.
Its QN now also loads two gates, which only slows the shift path into the
next flop. The register's reset is synchronous, from the top's synchronized
core reset through an existing buffer of that reset's tree, as every
register of the top. A core reset clears it at the next edge. The APB reset
does not reach it.

16.8 Checks of revision B1
--------------------------

Revision B1 runs the top's sign-off on its own configuration ``obf-revb1``,
which includes the top's locked limits, a ``[frozen]`` table against
revision B's routed DEF, and the goals of ``obf-revb``. Its equivalence
check proves the routed netlist against the synthesized patched RTL. The
bank keeps revision B's sign-off. The own checks are flat timing of revision
B's bank under the changed top (func and shift, SS and FF), scan shift
through every chain, the four-state reset check on the patched RTL, latency,
the summed drop, routed cells and SLVT share, the boundary check against
revision B's bank budgets, the drop-in check of the top's LEF against
revision B's, the spare check with the change list, and the mask check.

The testbench of revision B1 is revision B's with a patch, written from
sections 16.1 and 16.2 apart from the RTL patch. Its model
keeps DRAIN_DONE, and every STATUS read of every run holds the pair rule:
after a command was accepted, and with no clearing write since, DRAIN_BUSY
and DRAIN_DONE never both read 0, and both read 1 only after a later
command. Directed steps in the ``apb`` run cover an ordinary drain, a bound
error, drains of one to four rows from each bank (in which one to three
banks have no row), a write of 0 and writes of the other bits, a write of 1,
repeated reads, and accesses that end with an error. A poll sweep moves a
short command's acceptance one cycle a round under back-to-back STATUS reads
and must sample the very edge at which DRAIN_BUSY falls. A clearing-write
sweep moves a write of 1 across the end of a command cycle by cycle. Its
rounds with a bound error find the write that meets the set event's edge by
BOUND_ERROR, which is set at that edge too, and the bit must then stay set.
A fault shared by bits 0 and 2 would move that edge with both bits, so nine
further rounds move a write of AXI_ID across the acceptance of a one-row
drain, and the first round whose drain takes the new ID must fall at the
same distance. The ``apb`` run also resets the APB side alone, and the ``reset_core`` run
resets the core alone in mid-drain, with an access in the first ``pclk``
cycle after it. Mutants of the patched RTL run in sign-off.

The spare check takes the used cells from the stage's change list. It holds
every listed pin on its new net, every other pin of the used cells as before,
and every unused cell as in revision B, with each used group's tie net still
reaching the inputs that stay tied. It reports the reach of each kind left
after the change. The mask check XORs revision B1's GDS with revision B's,
layer by layer, prints the changed layers and fails on any difference
outside M2 to M7 and V1 to V6.

16.9 Expected figures
---------------------

No cell is added, so cell counts, SLVT share, area and the spare share stay
those of revision B, with ten spare cells fewer left unused. The new
register and gates switch only when a command ends or STATUS is read, so
power and drop change by less than the run-to-run noise of the workload.
In the flow's own final timing the top's worst setup stays revision B's
+58.0 ps, with the drain end at +87.4 ps, and the worst hold stays +11.2 ps,
so sign-off's setup and hold should equal revision B's. Sign-off's
``nets_rerouted`` should read 19.

16.10 Figures
-------------

Revision B1 was made again on revision B's top of the release run
release-14 (section 16.4) and signed off in the same run, one ``make
signoff`` of every implementation from a clean checkout of ``3d7e9ba``,
with the sign-off record compared. Its figures are listed below, beside
revision B's from the same run.

.. table:: Measured figures of revision B1 (release-14)

   ================================  ==============  ==============  ==========
   Figure                            Revision B1     Revision B      Limit
   ================================  ==============  ==============  ==========
   Top sign-off                      PASS, 30        PASS, 29        PASS
                                     checks          checks
   Top setup and hold                +55.3 ps,       +55.4 ps,       >= 0
                                     +10.2 ps        +10.1 ps
   Flat setup and hold (func)        +14.3 ps,       +14.3 ps,       >= 0
                                     +10.9 ps        +10.8 ps
   Flat shift setup and hold         +432.1 ps,      +432.0 ps,      >= 0
                                     +10.9 ps        +10.8 ps
   Top against the bank budgets      +62.5 ps,       +62.5 ps,       >= 0
                                     +5.3 ps         +5.3 ps
   Power at TT, top with banks       153.6 mW        153.6 mW
   Static drop, top and sum          1.59%, 1.79%    1.59%, 1.79%    2%, 3%
   Cells added, removed, resized,    0, 0, 0, 0                      0
   moved
   Nets rerouted                     19              none
   Changed masks                     M2 to M7,       none
                                     V1 to V6
   Spare cells used                  10 in two       none
                                     groups
   Mutants, all and control          30/30, 20/20    30/30, 20/20    85%, 70%
   Latency, lane port to SRAM write  11 edges        11 edges        <= 12
   updates_per_cycle                 2.8254          2.8254          >= 2.0
   drain_rows_per_cycle              1.9845          1.9845          >= 1.0
   Scan shift, reset check           pass, pass      pass, pass      pass
   ================================  ==============  ==============  ==========

The new register's paths rank below the top's worst setup path, which stays
the staging SRAMs' enable from ``m_axi_wready`` as in revision B, and below
its worst hold path from ``apb_paddr[2]``. The mutants of the patched RTL
were all caught, and none in the register block or the shrink unit
survived.

17 Revision C
=============

17.1 Scope
----------

Revision C is revision B laid out again for power, as the database of the
next full-mask revision. It must draw at least 10% less than revision B on
the sustained workload, at the same function, clock, outline and pins. The
goals are at most 27.5 mW for the bank and 138.0 mW for the top with its
four banks, against revision B's 30.6 mW and 153.5 mW. Every other target of the base
holds, and so do revision B's spare groups, decap, scan chains and bank port
budgets. Revision C keeps the base's function, so it does not carry
revision B1's DRAIN_DONE bit.

Revision C's RTL is the base's with one patch, applied by make to a copy,
and both levels are built in a folder of their own by the base's flow with
revision B's settings, as the variants ``obf_bank_lp`` and ``obf_lp``. The
base, the speed grade, both change orders, revision B and revision B1 stay
as released.

17.2 Where the power goes
-------------------------

Power is sign-off's figure on the final netlist with extracted parasitics,
on the whole ``workload`` run, at sign-off's typical corner (TT, 0.7 V,
25 C), with each 256x128 SRAM at its locked estimate of 3 mW and each 64x256
SRAM at 4 mW beside its Liberty power, and the top taking each bank at the
bank's own run. The measurement is revision B's sign-off of release run
release-10. Its classes are listed below.

.. table:: Revision B's power by class at the typical corner (release-10)

   ==========================  ==========  =========================
   Class                       Bank (mW)   Top with banks (mW)
   ==========================  ==========  =========================
   Total                       30.62       153.50
   Internal                    15.14       15.75
   Switching                   2.95        7.01
   Leakage                     0.52        0.27
   Clock network               1.71        3.76
   Sequential                  4.55        8.45
   Combinational               2.09        5.72
   Macro                       22.27       135.58
   ==========================  ==========  =========================

Internal, switching and leakage power add up to the Liberty part alone
(18.62 mW in the bank, 23.02 mW in the top's own cells and staging SRAMs),
without the locked estimates, and every row of the top's column but Total
and Macro holds the top's own cells. The top's macro class holds its four banks at 30.62 mW each and its two
staging SRAMs, so the top's own cells draw 17.9 mW. In the bank the macro
class is 12.0 mW of locked estimates and 10.27 mW from the SRAMs' Liberty,
of which 9.71 mW is the internal energy of their clock pins. The Liberty
charges 1.345 pJ at every clock edge, rising or falling, whether the macro
is enabled or not, which comes to 2.42 mW a macro at 0.9 GHz. The workload
enables each row SRAM on 31.1% of the cycles and each staging SRAM on 7.9%.
That flat energy is the abstract Liberty's estimate (section 6). A compiled
SRAM that gates its own clock inside would draw far less on idle edges, so
the recovery below holds for the locked metric and is an estimate of what
silicon would save.

The per-instance report splits the rest by unit and cell class. Cells that
synthesis flattened out of their unit are counted with the unit that their
outputs load. The main shares are listed below.

.. table:: Revision B's power by unit and cell class, typical corner (release-10)

   =================================  ============  ==========
   Unit                               Class         Power (mW)
   =================================  ============  ==========
   Bank, row SRAMs (Liberty part)     macro         10.27
   Bank, datapath registers           flop          1.40
   Bank, ingress queue                flop          1.37
   Bank, first-touch store            flop          1.07
   Bank, adder pipeline               flop, logic   0.68, 0.53
   Bank, clock buffers                clock buffer  1.71
   Top, staging SRAMs (Liberty part)  macro         5.11
   Top, crossbar queues               flop, logic   3.42, 2.95
   Top, drain merge buffers           flop          2.32
   Top, lane ingress                  flop, logic   1.66, 1.56
   Top, AXI master (drain path)       flop          0.42
   Top, clock buffers                 clock buffer  3.76
   =================================  ============  ==========

The activity of each flop gives the share of ``clk`` edges at which its
clock runs while its data holds, averaged over the flops of each unit.

.. table:: Edges at which a unit's flops are clocked while their data holds (release-10)

   ======================  =====  ==================  ==========================
   Unit                    Flops  Clocked, data held  Flops held at 90% of edges
   ======================  =====  ==================  ==========================
   First-touch store       1,025  100.0%              100%
   Ingress queue           1,263  89.2%               88%
   Datapath registers      975    77.7%               30%
   Adder pipeline          432    72.7%               17%
   Drain merge             2,130  99.1%               100%
   AXI master              381    97.6%               100%
   Crossbar queues         2,832  87.9%               79%
   Lane ingress            1,135  77.0%               50%
   Registers               249    99.3%               98%
   ======================  =====  ==================  ==========================

Nearly all the bank's avoidable power is the SRAM clock pins. All the
bank's flops and clock buffers draw 6.2 mW together and the top's 12.2 mW,
and only the part spent at the edges where the data holds could be saved by
further gates.

17.3 Measures judged
--------------------

Each candidate is judged below by the power that the measurement says it can
recover on the workload, and by its cost. For a clock gate on a group of
flops the recovery is at most the share of edges at which their data holds
times the power of the flops and of the clock buffers above them, since a
gate removes those edges and leaves the flops' data power. The tile column
counts the four banks and the top.

.. table:: Candidate measures of revision C

   ======================================  ===============================  =========  =========  ===================================  =====
   Measure                                 Recovery from the measurement    Bank (mW)  Tile (mW)  Cost                                 Taken
   ======================================  ===============================  =========  =========  ===================================  =====
   Clock gate on each SRAM, enabled by     4 x 2.43 x (1 - 0.311) in the    6.69       31.2       six gates and six buffers; the       yes
   its chip enable                         bank, 2 x 2.42 x (1 - 0.079) at                        enable meets the gate's setup at a
                                           the top                                                clock pin about 60 ps earlier
                                                                                                  (section 17.4)
   Gates on groups of first-touch rows     1.000 x (1.07 + 0.49)            1.56       6.2        32 gates and a row decoder; enables  no
                                                                                                  held on through the synchronous
                                                                                                  reset
   Gates on pipeline registers that load   0.777 x (1.40 + 0.39) for the    2.04       8.2, and   gates on 1,407 bank flops with the   no
   only with a valid update                datapath registers, 0.727 x                 1.57 in    valid terms as enables, in the
                                           (0.68 + 0.21) for the adder                 the lane   adder's cycle, which holds the
                                           stages; 0.770 x (1.66 + 0.38)               ingress    bank's worst path; idle cycles then
                                           for the lane ingress                                   hold instead of load
   Gates on the drain merge buffers        0.991 x (2.32 + 1.09)            none       3.38       gates on 2,130 flops, enables from   no
                                                                                                  the fill and release logic
   Gates on the crossbar queues            0.879 x (3.42 + 1.63)            none       4.44       gates on 2,832 flops, enables on     no
                                                                                                  the lane paths
   Data gating of idle adder stages        0.727 x 0.53 of adder logic      0.39       1.5        a gate level in the adder's          no
                                                                                                  critical path
   Clock tree structure (larger clusters,  10 to 20% of the clock network   0.2 to     1.1 to     skew, and the hold buffers that it   no
   fewer levels)                           (1.71 and 3.76 mW)               0.3        2.1        brings
   Downsizing on positive slack after      a tenth of the logic's internal  0.1 to     0.6 to     little slack to spend (revision      no
   routing                                 and switching power              0.2        1.3        B's bank +9.2 ps); cell leakage is
                                                                                                  under 0.01 mW
   Placement that shortens the crossbar's  a tenth of the top's switching   none       0.3 to     a floorplan trial                    no
   and drain's wires                       power on those nets                         0.7
   ======================================  ===============================  =========  =========  ===================================  =====

The SRAM clock gates alone take the bank to about 23.9 mW and the top with
its banks to about 122 mW, 13% and 11% below the goals, so revision C takes
that measure alone. Each of the others adds tens of gates or a layout trial
for a few milliwatts, and is left for a later revision. The recoveries of
the register gates are upper bounds, since a gate serves a group whose
flops do not all hold at once.

17.4 SRAM clock gates
---------------------

Each SRAM wrapper clocks its macro through the clock-gate wrapper, with the
macro's chip enable as the gate's enable and ``scan_en`` as its test enable.
The gates are listed below.

.. table:: SRAM clock gates of revision C

   =====  =================================================  ====================  =====
   Level  Gate                                               Enable                Count
   =====  =================================================  ====================  =====
   Bank   ``g_memory[N].u_memory.u_clock_gate``              ``memory_enable[N]``  4
   Top    ``u_drain_merge.g_memory[N].u_sram.u_clock_gate``  ``write | read``      2
   =====  =================================================  ====================  =====

The project's macro models (section 6) act on a rising edge only when the
chip enable is high and hold their read data otherwise. The gate's latch is
open while ``clk`` is low, so the gate passes exactly the rising edges before
which the enable was high. The macro therefore sees the same accesses in the
same cycles as in revision B, with its read data held between them, and the
ports stay cycle-exact, as the trace comparison of every bench run shows.
The kit's own model drives its read data unknown on an edge without chip
enable. Revision C keeps such edges from the macro in functional mode,
while in shift and capture, with ``scan_en`` high, every edge passes as in
revision B. No flop is added, so the 57 scan chains keep their flops, and
the floorplan and scan check holds every clock gate's test enable on
``scan_en``. Sign-off's equivalence proves each level's final netlist
against revision C's own RTL.

Each gate is a sink of the register tree. The tree builder balances the
gate's clock pin early and adds a BUFx12f behind it, so the macro's clock
pin arrives late. In the routed bank of run lp-1 the gate's clock pin
arrives at about 101 ps at SS against about 164 ps at the registers, and the
macro's at 171 to 173 ps, the latest pins of the tree. The enable thus gives
up about 60 ps of clock and meets the gate's setup of 41.5 ps in place of
the macro's 50 ps. The bank's enables are decoded from registers in two to
four gates and keep 166 to 546 ps of setup at SS and 124 to 146 ps of hold
at FF in sign-off.

At the top the staging SRAMs' chip enable and the gate's enable start at
``m_axi_wready``. The gate is clocked about 52 ps before the last register,
and the macro's clock pin lands at 382 ps at SS, while the input delays count
from the registers' mean of 434 ps. The path to ``ce_in`` keeps +38.9 ps in
sign-off, the top's worst, against +163.9 ps in revision B, and the two gate
enables keep +88.2 and +122.8 ps. These figures rest on the macro's
typical-only timing view (section 6). A registered superset of the accesses
as the gate's enable would let the gate hang late in the tree, and was not
made because the path meets its budget.

Behind their buffers the SRAM clock pins see a slew of 26 to 27 ps at SS,
against a limit of 60 ps. Hold at the macros' data pins is at least
+17.5 ps at FF (revision B +17.0 ps).

Revision B hung each SRAM on a buffer of its own beside the nearest leaf
buffer, because the tree builder would clock an SRAM on the clock net well
ahead of the registers. Revision C's clock tree stage leaves that step out,
since its SRAMs sit behind their gates, and fails unless every SRAM clock
pin is driven by a clock gate through buffers alone. It is seen to fail on
revision B's placed bank (``make lp-cts-fault``).

17.5 Layout
-----------

Both levels are synthesized, placed, treed and repaired anew from the
patched RTL with revision B's floorplans, pins, spare groups, decap, port
budgets, clock tree settings and repair margins. Beside the six gates and
their buffers every cell may therefore differ from revision B's. The
measure was judged at placement by the flow's own power report at the
typical corner (``make lp-bank-power-3_2_place``), with the inputs at the
default activity and each SRAM's chip enable at the workload's (0.359
transitions a cycle and 31.1% duty in the bank, 0.0012 and 7.9% at the
top). That report leaves out the locked macro estimates and the banks'
power in the top's, and at the default activity it puts the cells at about
2.5 times sign-off's figure, so it shows the direction and size of the
macro's saving alone. Its figures are listed below.

.. table:: The flow's power at placement, typical corner

   =========================  ==========  ===========================
   Database                   Macro (mW)  Cells, default activity (mW)
   =========================  ==========  ===========================
   Bank, revision B           10.24       20.77
   Bank, revision C           4.43        20.47
   Top alone, revision B      5.11        44.69
   Top alone, revision C      2.05        44.15
   =========================  ==========  ===========================

The bank's macro power falls by 5.81 mW against the 6.69 mW expected. At
the top the estimate lets the gates pass more edges than the workload's 7.9%
duty would (1.79 mW of internal power against about 0.38 mW), so it shows
3.06 mW of the 4.46 mW expected.

17.6 Expected figures
---------------------

Sign-off should give the bank about 30.62 - 4 x 2.428 x (1 - 0.311) =
23.93 mW and the top with its banks about 4 x 23.93 + 31.04 - 2 x 2.421 x
(1 - 0.079) = 122.30 mW, where 31.04 mW is revision B's top without its
banks. The gates and their buffers add about 30 uW a bank. The enables of
the top's staging SRAMs start at a port, so the top's setup margin was
expected to shrink toward the SRAM paths, to some tens of ps. The rest
follows revision B's layouts within a relayout's spread: setup and hold
within about 20 ps of revision B's, routed cells within 1%, SLVT share
under 3%, and static drop within about 0.05% a level, since the drop
follows the placement of the clock buffers more than the power (section
15.8), about 0.2% in the bank, 1.3 to 1.6% at the top and under 2% in sum.

17.7 Checks of revision C
-------------------------

Revision C runs revision B's own checks on its own layouts: flat timing in
both modes, scan shift through every chain, the four-state reset check,
latency, summed drop, routed cells and SLVT share, the floorplan and scan
check, the boundary check against revision B's bank budgets, the spare
check, the proof of the placed bank, the drop-in check of both LEFs against
revision B's, and the comparison of every bench run's port traces with the
loop-closure reference on revision C's RTL. The power table
(``make lp-power-report``) lists both levels by sign-off class and by unit
and cell class against revision B, from the per-instance reports of both
revisions' sign-off runs, and fails when a report that it reads is missing.

17.8 Figures
------------

Revision C was signed off in the release run release-14 from a clean
checkout of ``3d7e9ba``, with the mended AXI4 master of section 4.3 and the
budget stage of section 9.4 in its top's flow, beside revision B from the
same run. Its bank is byte for byte that of the earlier release. Its
figures are listed below.

.. table:: Measured figures of revision C (release-14)

   ================================  ==============  ==============  ==========
   Figure                            Revision C      Revision B      Limit
   ================================  ==============  ==============  ==========
   Bank sign-off                     PASS, 28        PASS, 28        PASS
                                     checks          checks
   Top sign-off                      PASS, 29        PASS, 29        PASS
                                     checks          checks
   Power at TT, bank                 23.9 mW         30.6 mW         27.5 mW
   Power at TT, top with banks       122.4 mW        153.6 mW        138.0 mW
   Bank setup and hold               +22.8 ps,       +9.2 ps,        >= 0
                                     +13.4 ps        +12.2 ps
   Top setup and hold                +106.2 ps,      +55.4 ps,       >= 0
                                     +10.5 ps        +10.1 ps
   Flat setup and hold (func)        +14.6 ps,       +14.3 ps,       >= 0
                                     +11.7 ps        +10.8 ps
   Flat shift setup and hold         +508.5 ps,      +432.0 ps,      >= 0
                                     +11.7 ps        +10.8 ps
   Top against the bank budgets      +33.9 ps,       +62.5 ps,       >= 0
                                     +10.2 ps        +5.3 ps
   Static drop, bank, top, sum       0.23%, 1.24%,   0.20%, 1.59%,   1%, 2%, 3%
                                     1.47%           1.79%
   Routed cells, tile                114,875         115,083         about
                                                                     118,000
   SLVT share, tile                  1.8%            1.2%            32%
   Mutants, all and control          30/30, 20/20    30/30, 20/20    85%, 70%
                                     each level      each level
   Latency, lane port to SRAM write  11 edges        11 edges        <= 12
   updates_per_cycle                 2.8254          2.8254          >= 2.0
   drain_rows_per_cycle              1.9845          1.9845          >= 1.0
   Scan shift, reset check, traces   pass, pass,     pass, pass,     pass
                                     12 of 12        12 of 12
   ================================  ==============  ==============  ==========

Both goals are met, the bank by 13% and the top by 11%, with one measure.
The worst setup path of both tops is the staging SRAMs' enable from
``m_axi_wready`` (section 17.4), which revision C's top now meets with more
margin than revision B's. Laid out again, revision C's top missed the
latest bank budget by 30.1 ps at ``u_bank1/drain_data[84]`` before its
budget stage, which upsized ten repeaters on two pins (run record "The
AXI4 write master's first beat, every top again"). The drop of the top fell
with its power and the bank's rose with its clock buffers' placement, as
section 15.8 found for revision B.
