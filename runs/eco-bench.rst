=====================================================================
Run eco-bench: final tiles and write-stage stalls of the change order
=====================================================================

1 Testbench of the change order
===============================

The change order lets an update whose youngest older update of the same row
is in A3 take its sum from the W register instead of stalling for one cycle
(Nathdwara-OBF specification, section 11). Sums and their order stay the
same, so both revisions must leave the same final tile, and the change order
must stall less. The testbench of the change order is the base testbench
with a patch that make applies to a copy. The patch adds the items below and
leaves every run unchanged when none of its plusargs is given.

.. table:: Testbench additions

   =============================  =================================================================
   Plusarg                        Function
   =============================  =================================================================
   ``+tile_dump=PATH``            at the end of the run, the last data that the AXI slave received
                                  for every drained row, one line a row: the row in decimal and its
                                  128 bits as 32 hex digits, element 3 first
   ``+transfer_log=PATH``         every accepted lane update (group, lane, row, data), every
                                  accepted shrink command with its place among the groups, and
                                  every core reset
   ``+test=replay +replay=PATH``  offers the transfers of a log after its last core reset in the
                                  same order, each group of updates whole, and each command at the
                                  edge of its group or between the same two groups
   ``+test=write_hit +seed=13``   the directed run of section 3
   =============================  =================================================================

In a manual run, the port traces of all twelve runs of the design
description were compared between the base testbench and the patched one,
both without the new plusargs and on the base RTL, with the trace top and
trace comparison of the loop closure. All twelve were equal at every edge, and so were runs 1 and 9
with ``+tile_dump`` and ``+transfer_log`` given. The four-state simulator ran
the directed run as well, with the same stall count and the same final tile
as Verilator.

2 Final tiles
=============

The lane sources and the background traffic of the testbench follow
``lane_ready``, and all of them draw from one random source. As soon as one
stall differs between the revisions, the change order is offered other rows
and other data, and its final tile differs from the base's for that reason
alone. This was seen in eight of the twelve runs. The comparison therefore
gives the change order the transfers that the base accepted. Each run is
made three times: on the base, on the change order with its own stimulus,
and on the change order replaying the base run's transfer log. A run passes
when all three end in ``BENCH PASS``, when the replay accepted exactly the
transfers of the base after its last core reset, and when the replay's tile
equals the base's bit for bit. Where the change order's own transfers equal
the base's, its tile must equal the base's too.

``make eco-tiles`` builds the patched testbench with Verilator 5.046
(``--binary --timing -DFUNCTIONAL``, the macro models that sign-off names
and the kit's sequential cells for the clock gate), as the sign-off bench and
the trace comparison build it. Verilator is used because sign-off runs the
bench in it and one run takes about a second. The change order is the copy
built by ``make eco-src``, and ``ECO_RTL_DIR`` can name another RTL folder.
From a clean build folder the two builds and 39 runs took 76 s with four
threads. Its table at the commit that adds this record is given below.

.. table:: make eco-tiles

   ===========================  ====  ======  ======  ============  ================  ============================
   Run                          Base  Change  Replay  Replayed      Tile on the       Change order on
                                                      transfers     base transfers    its own stimulus
   ===========================  ====  ======  ======  ============  ================  ============================
   ``workload, seed 1``         pass  pass    pass    62,101 equal  4,096 rows equal  transfers differ from 2,881
   ``drain_rate, seed 2``       pass  pass    pass    7,484 equal   4,096 rows equal  transfers differ from 3,100
   ``same_row, seed 3``         pass  pass    pass    5,214 equal   4,096 rows equal  transfers differ from 1,093
   ``drain_traffic, seed 4``    pass  pass    pass    32,337 equal  4,096 rows equal  transfers differ from 2,464
   ``drain_traffic, seed 5``    pass  pass    pass    25,628 equal  4,096 rows equal  transfers differ from 16,777
   ``shrink_edges, seed 6``     pass  pass    pass    2,270 equal   4,096 rows equal  same transfers, tile equal
   ``apb, seed 7``              pass  pass    pass    5,777 equal   4,096 rows equal  transfers differ from 506
   ``fp32, seed 8``             pass  pass    pass    7,985 equal   4,096 rows equal  transfers differ from 6,385
   ``reset_core, seed 9``       pass  pass    pass    7 equal       4,096 rows equal  transfers differ from 1
   ``reset_apb, seed 10``       pass  pass    pass    11,788 equal  4,096 rows equal  same transfers, tile equal
   ``reset_transfer, seed 11``  pass  pass    pass    337 equal     4,096 rows equal  same transfers, tile equal
   ``mixed, seed 12``           pass  pass    pass    16,654 equal  4,096 rows equal  transfers differ from 5,000
   ``write_hit, seed 13``       pass  pass    pass    801 equal     4,096 rows equal  same transfers, tile equal
   ===========================  ====  ======  ======  ============  ================  ============================

The replay column counts the update and command lines after the last core
reset. The change order printed ``FIGURE updates_per_cycle 2.8130`` and
``FIGURE drain_rows_per_cycle 1.9845``, against 2.8254 and 1.9845 on the
base. The sustained workload is not offered the same rows in the two
revisions, so the difference in its rate is not a property of the change.

3 Write-stage hit
=================

Five rows of bank 0 take turns on lane 0, one update a cycle, in two rounds
of 400 updates. Without a stall an update reaches D five cycles after the
previous update of its row, which is then in A3. The first and fifth rows
share macro 0, and the others use macros 1 to 3, so that neighbours in the
turn never meet in one macro. The base stalls once in each turn of the five
rows and then reads, because the previous update has reached W, which gives
six cycles for five updates. The change order
forwards every update from W and never stalls. The data are drawn before the
first round, so both revisions add the same values. The first round starts
from fresh rows and the second from rows that hold sums.

The run counts the cycles with a lane valid and ``lane_ready`` low, which is
seen at the top's ports in RTL and netlist runs alike, reads STALL_COUNT after
each round and fails when the two differ. The counts of ``make eco-stalls``
at the commit that adds this record are given below.

.. table:: make eco-stalls

   ============  ============  ===============  =================  =========
   Revision      Stall cycles  Cycles for 400   Same-row distance  STALLS
                 each round    updates a round  at the lanes       write_hit
   ============  ============  ===============  =================  =========
   Base          69            469              5 cycles for 100,  138
                                                6 cycles for 690
   Change order  0             400              5 cycles for 790   0
   ============  ============  ===============  =================  =========

The port count was checked once against the combining decision of bank 0
with a probe outside the testbench. The base stalled 158 times in D, every
time with the previous update of the row in A3, and the change order met
790 such updates and stalled on none. The queues between the lane port and D
take up ten stalls of each round before ``lane_ready`` falls, so up to ten
stalls of a round in D would not show at the port. The same probe over the
twelve runs of the design description found 0 to 47 updates a run in bank 0
whose row was in A3, each a stall in the base and a forward in the change
order.

4 Failing checks
================

Each check was seen to fail on a bad input, as listed below. Each fault
target exits 0 only when its check failed for the stated reason.

.. table:: Fault runs

   ======================================================  ============================================
   Input                                                   Result
   ======================================================  ============================================
   One bit flipped in a replayed tile                      1 row differs in 1 bit, FAIL (runs 1 and 13)
   (``make eco-tiles-fault``)
   A row removed from a tile (the same)                    1 row missing, FAIL (run 6)
   A tile line with a trailing word (the same)             unparsed line, FAIL (run 2)
   A transfer removed from a replay (the same)             transfers differ at transfer 32,334, FAIL
                                                           (run 4)
   Both sides on the base RTL (``make eco-stalls-fault``)  base 138, change order 138, FAIL
   A log without its STALLS line (the same)                no STALLS write_hit line, FAIL
   Forward register always loaded from A3                  11 of 13 runs FAIL, with BENCH FAIL on both
   (``make eco-tiles``)                                    change order runs and up to 55 rows different
   ======================================================  ============================================

The last row is a manual run with ``ECO_RTL_DIR`` at a copy of the changed
RTL whose forward register takes A3's sum even when the row is in W. Only
``shrink_edges`` and ``reset_core`` passed, because neither meets a row in
A3.

5 Open
======

* The replay covers the transfers after a run's last core reset only, since
  a reset discards all that came before. In ``reset_core`` these are seven
  transfers, so that run compares little beyond the final drain.
* Up to ten stalls of a round in D stay hidden from the port count (section
  3).
* The bank partition's bench and netlist runs were not made with the new
  run. The stall count uses the top's ports only, so it needs no change
  there.
* The directed run is not in the run list of the design description, so
  sign-off's bench check of the change order does not run it.
