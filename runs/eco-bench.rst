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
with a patch that make applies to a copy. It keeps the twelve runs of the
design description, and the same-row run ends with the write-stage rounds of
section 3. The patch adds the items below. The bench writes no file, and its
tile and transfers are printed as tagged lines only when their plusarg is
given.

.. table:: Testbench additions

   =============================  =================================================================
   Plusarg                        Function
   =============================  =================================================================
   ``+tile_dump``                 at the end of the run, one ``TILE`` line for every drained row
                                  with the last data that the AXI slave received for it (the row in
                                  decimal and its 128 bits as 32 hex digits, element 3 first)
   ``+transfer_log``              one ``XFER`` line for every accepted lane update (group, lane,
                                  row, data), every accepted shrink command with its place among
                                  the groups, and every core reset
   ``+test=replay +replay=PATH``  reads the ``XFER`` lines of a run log and offers the transfers
                                  after its last core reset in the same order, each group of
                                  updates whole, and each command at the edge of its group or
                                  between the same two groups
   ``+test=write_hit``            the write-stage rounds of section 3 alone, then a drain
   =============================  =================================================================

The port traces of the twelve runs were compared between the base testbench
and the patched one, both on the base RTL without the new plusargs, with the
trace top and trace comparison of the loop closure. Eleven were equal at
every edge. The same-row run was equal up to the base run's end at
29,538,713 ps, after which the patched run goes on with the write-stage
rounds. Runs 1 and 9 were also equal with ``+tile_dump`` and
``+transfer_log`` given. The four-state simulator ran ``write_hit`` on the
change order with the same stall count, transfers and final tile as
Verilator.

2 Final tiles
=============

The lane sources and the background traffic of the testbench follow
``lane_ready``, and all of them draw from one random source. As soon as one
stall differs between the revisions, the change order is offered other rows
and other data, and its final tile differs from the base's for that reason
alone. This was seen in eight of the twelve runs. The comparison therefore
gives the change order the transfers that the base accepted. Each run is
made three times: on the base, on the change order with its own stimulus,
and on the change order replaying the ``XFER`` lines of the base run's log.
A run passes when all three end in ``BENCH PASS``, when the replay accepted
exactly the transfers of the base after its last core reset, and when the
replay's tile equals the base's bit for bit. Where the change order's own
transfers equal the base's, its tile must equal the base's too.

``make eco-tiles`` builds the patched testbench with Verilator 5.046
(``--binary --timing -DFUNCTIONAL``, the macro models that sign-off names
and the kit's sequential cells for the clock gate), as the sign-off bench and
the trace comparison build it. Verilator is used because sign-off runs the
bench in it and one run takes about a second. The change order is the copy
built by ``make eco-src``, and ``ECO_RTL_DIR`` can name another RTL folder.
From a clean build folder the two builds and 36 runs took 76 s with four
threads. Its table at commit ``0c39522``, with the changes that this record
describes applied, is given below.

.. table:: make eco-tiles

   ===========================  ====  ======  ======  ============  ================  ============================
   Run                          Base  Change  Replay  Replayed      Tile on the       Change order on
                                                      transfers     base transfers    its own stimulus
   ===========================  ====  ======  ======  ============  ================  ============================
   ``workload, seed 1``         pass  pass    pass    62,101 equal  4,096 rows equal  transfers differ from 2,881
   ``drain_rate, seed 2``       pass  pass    pass    7,484 equal   4,096 rows equal  transfers differ from 3,100
   ``same_row, seed 3``         pass  pass    pass    6,016 equal   4,096 rows equal  transfers differ from 1,093
   ``drain_traffic, seed 4``    pass  pass    pass    32,337 equal  4,096 rows equal  transfers differ from 2,464
   ``drain_traffic, seed 5``    pass  pass    pass    25,628 equal  4,096 rows equal  transfers differ from 16,777
   ``shrink_edges, seed 6``     pass  pass    pass    2,270 equal   4,096 rows equal  same transfers, tile equal
   ``apb, seed 7``              pass  pass    pass    5,777 equal   4,096 rows equal  transfers differ from 506
   ``fp32, seed 8``             pass  pass    pass    7,985 equal   4,096 rows equal  transfers differ from 6,385
   ``reset_core, seed 9``       pass  pass    pass    7 equal       4,096 rows equal  transfers differ from 1
   ``reset_apb, seed 10``       pass  pass    pass    11,788 equal  4,096 rows equal  same transfers, tile equal
   ``reset_transfer, seed 11``  pass  pass    pass    337 equal     4,096 rows equal  same transfers, tile equal
   ``mixed, seed 12``           pass  pass    pass    16,654 equal  4,096 rows equal  transfers differ from 5,000
   ===========================  ====  ======  ======  ============  ================  ============================

The replay column counts the update and command lines after the last core
reset. The same-row run replays 802 more than before the write-stage rounds
were added to it (800 updates and 2 drain commands).

3 Write-stage hit
=================

Five rows of bank 0 take turns on lane 0, one update a cycle, in two rounds
of 400 updates. Without a stall an update reaches D five cycles after the
previous update of its row, which is then in A3. The first and fifth rows
share macro 0, and the others use macros 1 to 3, so that neighbours in the
turn never meet in one macro. The base stalls once in each turn of the five
rows and then reads, because the previous update has reached W, which gives
six cycles for five updates. The change order forwards every update from W
and never stalls. The data are drawn before the first round, so both
revisions add the same values. The first round starts from fresh rows and
the second from rows that hold sums.

The rounds run at the end of the same-row run, after its full drain, so that
every sign-off bench run of the change order makes them, and alone in
``+test=write_hit``. They count the cycles with a lane valid and
``lane_ready`` low, which is seen at the top's ports in RTL and netlist runs
alike, read STALL_COUNT after each round and fail when the two differ. The
total of both rounds is printed as ``FIGURE write_hit_stall_cycles N``.
``make eco-stalls`` takes that line from ``write_hit`` (seed 13) and from
``same_row`` (seed 3) on both revisions, and passes when the change order
gives 0 and the base more. Its counts at the same commit are given below.

.. table:: make eco-stalls

   =======================  ========  ============  ===============  ==============================
   Run                      Revision  Stall cycles  Cycles for 400   ``write_hit_stall_cycles``
                                      each round    updates a round
   =======================  ========  ============  ===============  ==============================
   ``write_hit, seed 13``   Base      69            469              138
   ``write_hit, seed 13``   Change    0             400              0
   ``same_row, seed 3``     Base      69            469              138
   ``same_row, seed 3``     Change    0             400              0
   =======================  ========  ============  ===============  ==============================

Sign-off takes the line as the figure ``bench_write_hit_stall_cycles``
(with ``bench_min_write_hit_stall_cycles`` and
``bench_max_write_hit_stall_cycles``), although it comes from neither the
workload nor the drain run. Both variants reported it as 0 in report.json,
so a goal with ``max = 0`` can be carried on it. A configuration with that
goal added passed ``signoff validate``. The four-state simulator gave 138
and 0 on the two revisions for both runs.

The port count was checked once against the combining decision of bank 0
with a probe outside the testbench, on the directed run alone and before
the rounds joined the same-row run. The base
stalled 158 times in D, every time with the previous update of the row in
A3, and the change order met 790 such updates and stalled on none. The
queues between the lane port and D take up ten stalls of each round before
``lane_ready`` falls, so up to ten stalls of a round in D would not show at
the port.

4 Sign-off function checks
==========================

Before this change the design check of both change-order variants failed on
two items of the patched testbench (Run eco-signoff, section 3). The
directed run was a thirteenth run, and the tile and the transfer log were
written with ``$fopen``. The replay still opens its input for reading with
``$fopen`` and ``$fgets``, which the check accepts. The quick runs
(``--only lock,design,bench -j 4``) after ``make eco-src`` printed these
lines.

::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        15 of 15 items passed, 33 s
    figures: bench_updates_per_cycle=2.813 bench_workload_start_ns=2323.7 bench_workload_end_ns=24544
      bench_drain_rows_per_cycle=1.9845 bench_write_hit_stall_cycles=0

The results before and after are given below.

.. table:: Function checks of the change order

   ==========================  ==========================================  ==========================================
   Item                        Before                                      After
   ==========================  ==========================================  ==========================================
   ``bench/runs``              FAIL, 13 runs (at most 12)                  PASS, 12 runs
   ``bench/writes``            FAIL, 2 places where the bench writes       PASS, 0 places
                               a file
   ``obf_bank-eco`` design     FAIL, 12 of 14                              PASS, 14 of 14, 14 s
   ``obf_bank-eco`` bench      PASS, 16 of 16                              PASS, 15 of 15, 33 s
   ``obf-eco`` design          FAIL, 12 of 14                              PASS, 14 of 14, 42 s
   ``obf-eco`` bench           PASS, 17 of 17                              PASS, 16 of 16, 60 s
   ==========================  ==========================================  ==========================================

The twelve runs took 4.9 s of simulation together in the bank's run. The
sustained workload gave 2.813 updates a cycle and the drain 1.9845 rows a
cycle, as before.

``make eco-traces`` passed on all twelve runs, with the same-row run equal
over 31,655 clk and 3,517 pclk edges.

5 Failing checks
================

Each check was seen to fail on a bad input, as listed below. Each fault
target exits 0 only when its check failed for the stated reason.

.. table:: Fault runs

   ======================================================  ============================================
   Input                                                   Result
   ======================================================  ============================================
   One bit flipped in a replayed tile                      1 row differs in 1 bit, FAIL (run 1, and
   (``make eco-tiles-fault``)                              run 3 at row 968 of the write-stage rounds)
   A row removed from a tile (the same)                    1 row missing, FAIL (run 6)
   A tile line with a trailing word (the same)             unparsed line, FAIL (run 2)
   A transfer removed from a replay (the same)             transfers differ at transfer 32,334, FAIL
                                                           (run 4)
   Both sides on the base RTL (``make eco-stalls-fault``)  base 138, change order 138, FAIL on both
                                                           runs
   A log without its FIGURE line (the same)                no ``write_hit_stall_cycles`` line, FAIL
   Forward register always loaded from A3                  10 of 12 runs FAIL, with BENCH FAIL on both
   (``make eco-tiles``)                                    change order runs and up to 50 rows different
   ======================================================  ============================================

The last row is a manual run with ``ECO_RTL_DIR`` at a copy of the changed
RTL whose forward register takes A3's sum even when the row is in W. Only
``shrink_edges`` and ``reset_core`` passed, because neither meets a row in
A3. In ``same_row`` the replayed tile differed in 5 rows, the first of them
row 968 of the write-stage rounds.

6 Open
======

* The replay covers the transfers after a run's last core reset only, since
  a reset discards all that came before. In ``reset_core`` these are seven
  transfers, so that run compares little beyond the final drain.
* Up to ten stalls of a round in D stay hidden from the port count (section
  3).
* No sign-off goal is set on ``bench_write_hit_stall_cycles`` yet.
* The bank partition's netlist runs were not made with the extended
  same-row run. The stall count uses the top's ports only, so it needs no
  change there.
* The four-state simulator draws other data than Verilator in the same-row
  run from its 329th transfer on, so its tile was not compared there. It
  ended in ``BENCH PASS`` on both revisions.
