==================================
Nathdwara-OBF protocol models
==================================

1 Design
========

Two Murphi models check the rules that keep every row's sum exact and in
acceptance order. The message model follows updates, drain markers, credits
and drained rows from the lanes to the AXI4 write channel. The pipeline model
follows one bank's combining stage and read-add-write pipeline cycle by
cycle. Both are explicit-state models, checked exhaustively by rumur at the
smallest sizes at which requests meet on one row, queue, credit or macro.

``make model`` generates the verifiers, compiles them and runs them outside
CI. It fails on an error, a deadlock, a missing summary line or a run longer
than 300 s. The files are listed below.

.. table:: Model files

   ========================  ==========================================================
   File                      Contents
   ========================  ==========================================================
   model/obf_messages.m      lanes to AXI4 as messages, rules firing in any order
   model/obf_pipeline.m      bank stages D to W, one rule a clock cycle, with the
                             change order as the constant ``CHANGE_ORDER``
   model/model.mk            the ``model`` target, included by the Makefile
   ========================  ==========================================================

Output goes to ``build/model/``: the generated C, the verifiers and one log
for each model. The checker is rumur 2025.02.02 from the Debian package
``rumur``, and its C is compiled with ``cc -O2 -mcx16``. Each verifier runs
two threads.

2 Message model
===============

2.1 Operation
-------------

Every component is a rule that moves one message when its receiver can take
it. Rules fire in any order, so every relative timing of the links and
buffers is covered, not only the timing of the planned registers. The model
contains the following:

* Lanes. A group of one or two updates, to any rows, is accepted while the
  group FIFO holds fewer than two groups.
* Shrink command. A command is accepted while ``shrink_ready`` is 1. A bound
  below the pointer drains nothing. Otherwise a marker entry joins the group
  FIFO behind every group accepted before it, and the drain's description
  (first and last row) is held in the top.
* Dispatch. A group leaves the group FIFO whole when every bank queue that it
  names has room, its updates in lane order. A marker enters every bank queue
  at once when each has a free entry.
* Credit link, one a bank. The queue head moves into the transport register
  while the top holds a credit, and on into the bank's ingress FIFO. The bank
  frees an entry by moving it into D, and the credit pulse reaches the top's
  counter some time later.
* Bank. An update in D is added to its row at once, because the pipeline
  model covers how. A marker stays in D while the sequencer issues one drain
  operation for each of the bank's rows in the range, each spending a drain
  credit and writing the top's drain buffer.
* Merge. The next row in index order moves from its bank's drain buffer into
  staging, and a drain credit returns to that bank some time later.
* AXI4. The staging head is written when the slave is ready, which the model
  leaves open for any length of time. The drain's description is released
  with its last row.

A message that arrives where the receiver has no room, a credit that returns
to a full counter, a row out of index order and an update applied out of its
row's order are errors.

2.2 Sizes
---------

The model's sizes are compared with the design's below.

.. table:: Message model sizes

   ===============================  ====================  ====================================
   Parameter                        Design                Model
   ===============================  ====================  ====================================
   Lanes                            4                     2
   Banks                            4                     2
   Rows                             4,096                 3 (rows 0 and 2 in bank 0)
   Group FIFO                       2 groups              2 groups and one marker
   Bank queue                       4 entries             2 entries
   Ingress credits and FIFO         8                     2
   Drain credits and drain buffer   4                     1
   Staging                          128 beats             1 row
   Drain descriptions held          1                     1
   Updates in a run                 unbounded             3
   Shrink commands in a run         unbounded             2
   ===============================  ====================  ====================================

In both the queue is as deep as the lanes are wide, so one group can fill a
queue while a marker waits. Three updates and two commands are the fewest at
which a full group, a marker and a later update meet in one bank queue, and a
second command follows a drain whose rows are still in the top. A run with four updates took 229 s and 18,302,632 states, too close
to the limit.

2.3 Checks
----------

The properties and how each is checked are listed below.

.. table:: Message model checks

   ===========================  ================================================================
   Property                     Check
   ===========================  ================================================================
   No update lost or doubled,   Each update carries its place in its row's acceptance order,
   per-row order                lane order within a group. The bank must apply exactly the next
                                one. When the buffet is idle, every accepted update has been
                                applied.
   Drain contents               At its drain operation a row must hold every update accepted at
                                or before its command. An update accepted later may be in or
                                out, and the order check keeps it to exactly once.
   Drain order                  Rows reach AXI4 in ascending order, each owed row once, within
                                the range of the held description.
   Credits                      In every state the ingress counter, transport register, FIFO
                                entries and pulses in flight add up to the credits, and the
                                drain counter, buffer entries and pulses in flight to the drain
                                credits. A return to a full counter is an error.
   Deadlock                     Every rule moves a message forward, so the state graph has no
                                cycle. A state in which no rule can fire, other than the idle
                                end of a run, is reported (``--deadlock-detection stuck``). A
                                waiting row can always be written, which stands for a slave
                                that is eventually ready.
   ===========================  ================================================================

2.4 Not covered
---------------

The message model leaves out data values, the bank pipeline's timing, the
AXI4 address and response channels, bursts and the 4 KB split, two-row beats
and strobes, error responses, APB, the base address and AXI ID values (the
held description stands for them), resets, the lane skid registers and the
timing of the registered ready, and groups of more than two updates. The
pointer moves when the command is accepted, not when its last row leaves the
banks, which cannot be seen while ``shrink_ready`` is 0. Rows per bank other
than 1,024, out-of-range rows and throughput are not modelled.

3 Pipeline model
================

3.1 Operation
-------------

One rule is one clock edge. In each cycle the ingress FIFO offers nothing, an
update or a drain operation of any row, and it pops only when D is empty or D
issues. The model therefore feeds any mix and spacing of updates and drain
operations, also those that the sequencer and the interface rules never
produce. The work done at each stage is given below.

.. table:: Pipeline model stages

   =====  =========================================================================
   Stage  Work
   =====  =========================================================================
   D      Y is the youngest older operation of the same row in R, M, A1, A2 or A3.
          Y in R, M or A1 stalls D. Y in A2 is forwarded from A3's output. Y in
          A3 stalls D, or with the change order is forwarded from the W register.
          Without Y the operation reads, but stalls while A3 holds an update to
          the same macro.
   R      Read request to the row's macro unless forwarding, first-touch lookup.
          At the edge that ends R the forward register takes A3's output or the
          W register.
   M      The operand select takes the forward register, or else the SRAM data
          masked by the first-touch bit. A drain operation sends this value to
          its output.
   A1-A3  The sum. A drain operation's operands are +0.0.
   W      At the edge that ends W an update writes the SRAM and sets its row's
          first-touch bit. A drain operation clears the bit and writes nothing.
   =====  =========================================================================

An SRAM read from R and a write from W to one macro in the same cycle is an
error.

3.2 Sums
--------

Each update of a row takes the next number in that row. A sum is a run of
numbers of one row, and +0.0 is the empty run. A drain operation ends the run,
so the next update of the row starts a new one. At the operand select, an
update's operand must be exactly the run of its row's updates that precede it
since the last drain, and a drain operation's value must be the whole run.
FP32 rounding depends only on the operands and their order, so exact runs
give bit-reproducible sums.

3.3 Sizes
---------

The model's sizes are compared with the design's below.

.. table:: Pipeline model sizes

   ===============================  ====================  ====================================
   Parameter                        Design                Model
   ===============================  ====================  ====================================
   Rows a bank                      1,024                 4
   Macros                           4                     2 (rows 0 and 1 in macro 0)
   Rows a macro                     256                   2
   Operations in a run              unbounded             6
   ===============================  ====================  ====================================

Six operations fill D and R to A3 at once. Two rows a macro give a same-row
pair, a same-macro pair and a pair in different macros.

3.4 Checks
----------

The properties and how each is checked are listed below.

.. table:: Pipeline model checks

   ===========================  ================================================================
   Property                     Check
   ===========================  ================================================================
   Data and order               The operand check of section 3.2 for every update and drain
                                operation. When the pipeline is idle, every row reads as the
                                run of its updates since its last drain.
   No update lost or doubled    Follows from the two checks above.
   SRAM port                    No read from R and write from W to one macro in a cycle.
   Deadlock                     Every stage after D moves each cycle, and D holds an operation
                                for at most five cycles in a row (``MAX_WAIT``). Nothing enters
                                R while D waits, so R to A3 are empty after five cycles.
   Change order                 The same checks with ``CHANGE_ORDER`` set.
   ===========================  ================================================================

3.5 Not covered
---------------

The pipeline model leaves out FP32 values and the four elements of a row, the
ingress FIFO and its credits, the marker in D and the sequencer's drain
credits (all in the message model), the clock gate, resets and scan. With two
rows a macro its longest stall is three cycles, while the design's is five
(section 6.6).

4 Decisions
===========

Writing the models required the decisions below. Each is a rule that the
RTL must follow exactly, because the port traces are cycle-exact.

1. The drain marker is an entry of its own behind the group accepted at the
   same edge. It is dispatched after the last of those groups, into every
   bank queue at once, when each has a free entry. Groups accepted later wait
   behind it. A marker carried with its group was not modelled. With four
   lanes to one bank the group and the marker would need five entries in a
   four-entry queue and could never leave.
2. The marker stays in D until the bank's last drain operation has issued, and
   updates behind it wait. Letting them pass also meets the interface (section
   6.9), so this is a choice. It makes an update accepted after the command
   always land in the next sum.
3. The top holds one drain description (base, ID and range) from the
   accepting edge until the drain's last row is written, and ``shrink_ready``
   waits for it. Holding two descriptions and raising ``shrink_ready`` when
   the last row has left the banks also passes (section 6.9).
4. The merge counts the rows that it owes rather than comparing with the
   bound, because two whole-tile drains end on the same row.
5. An ingress credit returns when an entry, a marker included, leaves the
   ingress FIFO for D. A drain credit returns when a row leaves the drain
   buffer for staging.
6. The first-touch mask acts on the SRAM data only, ahead of the forward
   mux. A forwarded sum passes unmasked (section 6.3).
7. A drain operation in A3 writes no macro, so it stalls no read of another
   row. As Y of an update of its own row it still stalls, or is forwarded
   with the change order.
8. A drain operation takes the same decision as an update and reads the SRAM
   when it does not forward. The macro stall does not look at the first-touch
   bit.
9. The SRAM write and the first-touch set or clear take place at the edge
   that ends W. A lookup in R sees them from the next cycle on.
10. With the change order, Y in A3 forwards from the W register under the
    same mask rule, and the macro compare is unchanged.

5 Results
=========

The results below come from ``make model`` at commit 0b152a7, on 15 cores
shared with other work. The three runs took 1 min 53 s in all, generation and
compilation included.

.. table:: Model results

   ==================  ===========  ===========  ========  ==========
   Model               States       Rules fired  Time (s)  State bits
   ==================  ===========  ===========  ========  ==========
   obf_messages        3,705,607    18,390,791   45        264
   obf_pipeline        3,623,326    8,416,414    17        289
   obf_pipeline, eco   4,574,374    10,630,118   23        289
   ==================  ===========  ===========  ========  ==========

No error, deadlock or stall beyond the bound was found. The change order
holds every check.

6 Counterexamples
=================

Each variant below changes one rule of a model, and all but the passing ones
in section 6.9 fail. A variant of 6.1, 6.7 or 6.8 is made from
``obf_messages.m`` and the others from ``obf_pipeline.m``. Each was run at
commit 0b152a7 as follows, one thread giving the shortest trace::

   sed -e 'EXPRESSION' model/obf_messages.m > build/model/variant.m
   rumur --threads 1 --deadlock-detection stuck \
         --output build/model/variant.c build/model/variant.m
   cc -O2 -mcx16 -o build/model/variant build/model/variant.c -lpthread
   build/model/variant

The variants are summarized below. For the pipeline, cycle *n* is the *n*-th
rule of the trace, and an operation offered in cycle *n* is in D in cycle
*n* + 1.

.. table:: Variants

   ====  ===========================================================  ===========  =========
   ID    Change (sed expression)                                      States       Test
   ====  ===========================================================  ===========  =========
   6.1   ``s/ & descriptor.count < BASE_SLOTS;/;/``                   8,605        TB-1
   6.2   ``/elsif same_row(a3) then/,+1d``                            2,869,496    TB-3
   6.3   ``s/if m.source != READ then/if m.source != READ \&          244,942      TB-2
         m.touched then/``
   6.4   ``/if m.kind = DRAIN then/{n;s/set_zero(sum);/sum :=         2,153,440    TB-3
         operand;/}``
   6.5   ``/elsif a3.valid & a3.kind = UPDATE & macro(a3.row) =       253,578      TB-4
         macro(d.row) then/,+1d``
   6.6   ``ROWS`` 6, ``MACRO_ROWS`` 6, ``MAX_WAIT`` 4                 21,771,349   TB-5
   6.7   ``s/<= QUEUE_DEPTH endforall;/<= QUEUE_DEPTH | b = 1         1,015        TB-6
         endforall;/``
   6.8   ``s/  & staging.count < STAGING_ROWS/  \& staging.count +    160,552      TB-7
         1 < STAGING_ROWS/``
   ====  ===========================================================  ===========  =========

6.1 Drain description overwritten
---------------------------------

The specification, section 4.1, raises ``shrink_ready`` when the last row of
a drain has left the banks. With one held description that fails. A command
with bound 0 is accepted, its marker reaches bank 0, and the bank drains row
0 into its drain buffer. Every row has now left the banks, so the next
command (bound 1) is accepted while row 0 still waits for the AXI4 slave, and
its base overwrites the one that row 0 must be written at. The model reports
"base and bound of a drain overwritten while its rows are in the top".

The shrink unit's RTL already raises ``shrink_ready`` after the drain's last
write beat is accepted, which is decision 3 and passes. Section 4.1 of the
specification must say so, or else the top must hold two descriptions.

6.2 Same-row stall on Y in A3 removed
-------------------------------------

An update of row 0 is offered in cycle 1 and a drain operation of row 0 in
cycle 5, which forwards the update's sum and drains it correctly. A second
update of row 0 is offered in cycle 10 and finds the drain operation in A3 in
cycle 11. Without the rule it is not stopped by the macro compare, because a
drain writes nothing, so it reads in cycle 12 while the drain operation is in
W and the row's first-touch bit is still set. It adds the drained sum again
("addend is not the row's updates before this one", cycle 13).

For an update in A3 the macro compare stalls anyway, since the same row is in
the same macro. The rule is therefore needed only when Y is a drain
operation, and it must stay.

6.3 First-touch mask on the forwarded sum
-----------------------------------------

Two updates of a fresh row 0 are offered in cycles 1 and 5. The second finds
the first in A2 and forwards. Its first-touch lookup in R (cycle 7) sees the
bit clear, because the first update writes at the end of cycle 8. A mask
placed after the forward mux turns the forwarded sum into +0.0, and the first
update is lost (cycle 8). Section 9.2 of the specification lists the mask
after the forward mux, while section 3.3 and the RTL mask the SRAM data only.
Section 9.2 must name the order of decision 6.

6.4 Drain operation's operands not forced to +0.0
-------------------------------------------------

An update of row 0 is offered in cycle 1 and a drain operation of row 0 in
cycle 5. A second update of row 0, offered in cycle 9, finds the drain
operation in A2 and forwards its sum. With the operands not forced, that sum
still holds the first update, which is counted twice (cycle 12). This is the
design review's finding R6, and the forced operands fix it.

6.5 Macro stall removed
-----------------------

An update of row 0 is offered in cycle 1. An update of row 1, in the same
macro, is offered in cycle 6 and finds the first in A3. Without the macro
stall it reads in cycle 8 while the first writes from W, and the model
reports "SRAM read in R and write from W to one macro in one cycle".

6.6 Stall longer than four cycles
---------------------------------

Section 3.2 of the specification says that no update stalls for more than
four cycles in a row. This variant gives the model six rows in one macro and
allows four stall cycles. Updates of rows 0, 1, 2, 3, 0 and 4 are offered in
cycles 1 to 6. The second update of row 0 forwards, and the update of row 4
reaches D in cycle 7 with R to A3 all holding updates of its macro. It stalls
in cycles 7 to 11, once for each of them in A3, and would issue in cycle 12.
The bound is five cycles, one for each stage from R to A3, and section 3.2
must say five. At the standard size (two rows a macro) the longest stall is
three cycles: ``MAX_WAIT`` 2 fails with 3,850 states, and 3 passes.

6.7 Queue room ignored
----------------------

This variant dispatches a group without checking bank 1's queue. A group of
one update to row 1 and then a group of two updates to row 1 are accepted,
and the second dispatch writes the full queue ("bank queue written while
full"). It shows that the message model rejects a message that its receiver
cannot take.

6.8 Staging never accepts
-------------------------

This variant never moves a row into staging. A command with bound 2 is
accepted, then three updates to row 0. Both banks drain their first row into
their drain buffers, and bank 0 then waits for a drain credit for row 2 that never
returns. No rule can fire and rumur reports a deadlock. It shows that the
deadlock check works.

6.9 Variants that pass
----------------------

The variants below change a decision and pass every check.

.. table:: Passing variants

   =============================================  ===========  ===========  ========
   Change                                         States       Rules fired  Time (s)
   =============================================  ===========  ===========  ========
   Two descriptions (``BASE_SLOTS`` 2), with      7,668,689    40,245,483   89
   ``shrink_ready`` rising when the last row
   has left the banks
   Updates pass a marker in D (the ``draining``   3,992,076    19,965,293   43
   term removed from the ingress pop)
   ``MAX_WAIT`` 3 in the pipeline model           3,623,326    8,416,414    19
   =============================================  ===========  ===========  ========

7 Testbench cases
=================

Each counterexample above leads to a testbench case, listed below. The rows
named are examples. In each case every drained row is compared with the
reference model.

.. table:: Testbench cases

   =====  =====================  =========================================================  ===========================================
   Case   Name                   Stimulus                                                   Expected
   =====  =====================  =========================================================  ===========================================
   TB-1   drain_base_change      A one-row drain with ``m_axi_awready`` and                 The first drain's row at the old base, the
                                 ``m_axi_wready`` low. BASE_LO is written while             second's at the new one. ``shrink_ready``
                                 ``shrink_ready`` is 0, a second command is offered as      stays 0 until the first drain's last beat
                                 soon as it rises, then the slave is released.              has been accepted.
   TB-2   fresh_row_forward      After reset, or after a drain of row 8, two updates to     Row 8 holds the sum of both, in order, in
                                 row 8 with the second *k* cycles after the first at the    base and change order.
                                 lane port, *k* = 1 to 8, lanes otherwise idle.
   TB-3   update_behind_drain    An update to row 8, a command whose bound is 8 (the last   The first update is in the drained value.
                                 row of bank 0 in the range), and an update to row 8        The second is counted exactly once, in the
                                 accepted *k* cycles after the command, *k* = 0 to 12.      drained value or the next drain.
   TB-4   same_macro_rows        Updates to rows 0 and 4 (bank 0, macro 0) *k* cycles       Both sums exact. The project's SRAM model
                                 apart, *k* = 1 to 8.                                       flags a read and write of one macro in one
                                                                                            cycle as an error.
   TB-5   macro_stall_chain      Updates to rows 0, 4, 8, 12 and 16 on consecutive cycles   At ``u_bank0`` the sixth update waits five
                                 on lane 0, then one to row 20. Also updates to one row     cycles in D, and each update to one row
                                 on consecutive cycles.                                     three. Sums exact.
   TB-6   queue_fill_marker      Four lanes to bank 0 for several cycles, with a command    The marker follows the group. Drained rows
                                 accepted at the same edge as a full group.                 hold the group's updates, none is lost.
   TB-7   drain_backpressure     A full-tile drain with the slave stalled for long          No row lost or doubled, the drain resumes,
                                 periods and updates to rows below the pointer.             updates go on until the queues fill.
   =====  =====================  =========================================================  ===========================================
