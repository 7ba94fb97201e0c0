=====================================================
Run eco-signoff: sign-off configurations of the ECO
=====================================================

1 Configurations
================

The change order extends the combining match to the write stage (Nathdwara-OBF
specification, section 11). It is signed off as the variant ``eco`` of each
level, against the same locked limits as the base. Each variant has a
configuration of its own, named ``obf_bank-eco`` and ``obf-eco``. A ``-D``
variable of the base configurations cannot serve. The variant changes the
design description and the built files and adds a ``[frozen]`` table and
goals, and included files can't override one another. The base
configurations are therefore unchanged, and ``signoff run`` on them behaves
as before. Open items of a variant are listed under its name
(``obf_bank-eco:CHECK`` or ``obf-eco:CHECK``). A row under ``obf_bank`` or
``obf`` reaches the base alone.

The inputs of each variant are listed below.

.. table:: Inputs of the two variants

   ==================  ===========================================  ===========================================
   Input               ``obf_bank-eco``                             ``obf-eco``
   ==================  ===========================================  ===========================================
   Limits              the bank's locked limits                     the top's locked limits
   Design              the bank description of the patched copy     the top description of the patched copy
   RTL and testbench   patched copy of the RTL and testbench        patched copy of the RTL and testbench
   Synthesized         the changed RTL's synthesis                  the base top's synthesis
   Layout              the ECO on the base routed bank              the base routed top's own DEF and netlist
   GDS                 the changed bank's stream                    the base top's stream with the changed
                                                                    bank merged into each bank cell
   Bank views          none                                         the changed bank's LEF and three Liberty
                                                                    views, and its own whole run for ``levels``
   Frozen start        the base routed bank                         none: the top is the base's routed top
   ==================  ===========================================  ===========================================

The change is made in the bank, so the bank's variant compares its layout
with the base's. The top's layout is the base's routed top itself: ``obf-eco``
reads the base top's netlist and routed DEF where the base run wrote them,
and has no ``[frozen]`` table, since there is nothing at that level for a
comparison to judge. Only its GDS is new, the base top's stream with the
changed bank merged into each bank cell, and its timing, power, drop and
level check take the changed bank's views and run. Until release 1.0 the
variant read a copy of the base DEF without its comment lines and froze it
against the original, because the frozen check refuses a start that is the
final layout itself (section 4). That copy is gone (section 6).

The frozen items and the change order's own targets are listed below. The
move limit and the latency come from the specification's section 11. The
bench figures are the specification's throughput and drain targets, which
the top's locked limits already carry.

.. table:: Frozen items and targets

   ========================  ===============================================  ====================================
   Item                      ``obf_bank-eco``                                 ``obf-eco``
   ========================  ===============================================  ====================================
   Frozen                    ports, pins, pin order, outline, clock tree      none: the base's own top files
   ``frozen.except``         none                                             none
   ``cells_moved``           at most 300                                      0: the base top itself
   Updates a cycle           at least 2.0                                     at least 2.0 (locked)
   Drained rows a cycle      at least 1.0                                     at least 1.0 (locked)
   Lane port to SRAM write   at most 11 edges (own check)                     the same check
   ========================  ===============================================  ====================================

The clock tree item lists every sink by its driver, so a new flop fails it
unless an ``except`` entry names it. None is listed, because the change adds
no flop. Placement is not frozen in the bank, since up to 300 cells may
move. The SRAMs are held in place by the change order's count of moved
cells (``make eco-moves``), which also fails on a moved clock cell.

2 Make targets
==============

The targets of the change order's sign-off are listed below.

.. table:: Sign-off targets of the change order

   =====================  ===================================================================
   Target                 Work
   =====================  ===================================================================
   ``signoff-eco-bank``   whole run of ``obf_bank-eco`` on the ECO layout
   ``signoff-eco-top``    the top's merged GDS, then the whole run of ``obf-eco`` on the
                          base top's netlist and DEF, after the bank's run
   ``signoff-eco``        both runs, then the own checks below
   ``eco-moves``          cells moved and removed, SRAMs and clock cells of the bank
   ``eco-flat``           flat timing of the base top with the changed bank's netlist and
                          SPEF in every copy
   ``eco-scan``           scan shift of every chain with the changed bank's final netlist
   ``eco-xcheck``         four-state reset check on the changed RTL
   ``eco-latency``        latency testbench on the changed RTL, limit 11 edges
   ``eco-ir-sum``         static drop of both ECO runs, summed, at most 3% a rail
   ``ci-eco-function``    ``--only lock,design,bench`` of both variants
   =====================  ===================================================================

Base files are never rebuilt from these targets. A missing one stops the
step. The own checks write under ``build/eco/own`` and the runs under
``build/eco/signoff``. The sign-off record holds no figures of either
variant yet, so the first whole runs must be made with
``SIGNOFF_RECORD=--record``.

3 Runs
======

No ECO layout of the bank existed when these runs were made, so no whole
run was made. The layout checks ran on stand-ins that the configurations'
variables select (``-D layout=`` for the bank, ``-D bank_layout=`` for the
top): a copy of the base routed bank without its comment lines, and the base
bank's routed views. The function checks are ``--only lock,design,bench``,
as CI runs them. The own checks that need the changed bank's netlist ran
on the base bank's final netlist. The runs were made at commit ``af59958``,
with the change order's configurations and targets not yet committed and the
testbench patch that ``c70b747`` later committed in the working tree. The
base layouts were those whose DEFs begin ``17388dab1a66`` (bank) and
``eafaca9be65d`` (top) in SHA-256. The results are listed below.

.. table:: Results of the configuration runs

   ======================================  ==========================================================  ======
   Run                                     Result                                                      Time
   ======================================  ==========================================================  ======
   ``signoff validate``, both variants     valid                                                       1 s
   ``obf_bank-eco --only frozen``, base    PASS, 5 of 5, all figures 0                                 40 s
   bank against its copy
   ``obf-eco --only frozen``, base top     PASS, 17 of 17 (8 items and the wires of 9 layers), all     167 s
   against its copy, base bank views       figures 0, 4.5 GB
   ``obf_bank-eco``, function checks       lock PASS, design FAIL (12 of 14), bench PASS (16 of 16),   46 s
                                           2.813 updates and 1.9845 drained rows a cycle
   ``obf-eco``, function checks            lock PASS, design FAIL (12 of 14), bench PASS (17 of 17),   106 s
                                           the same figures
   ``eco-latency``                         11 edges, PASS                                              10 s
   ``eco-xcheck``                          3,570 samples passed, 0 failed                              3 s
   ``eco-scan``, base bank's final         10 chains of the bank and 57 of the top passed              9 s
   netlist standing in
   ======================================  ==========================================================  ======

4 Failing demonstrations
========================

The bank variant's frozen table and the latency limit were shown to fail on
faulty input. The scan, reset and flat timing checks keep the fault targets
of the base (``scan-check-fault``, ``xcheck-fault`` and
``flat-timing-fault``), and the move count has ``eco-moves-fault``. The runs
and the lines that they printed are listed below.

.. table:: Failing runs

   ==============================================================  ==========================================
   Faulty input                                                    Result
   ==============================================================  ==========================================
   base bank copy with the ``clk`` pin moved 0.216 um and          frozen FAIL, 3 of 5 passed, on pins and
   ``clkbuf_leaf_0_clk`` moved 0.54 um                             clock tree
   the base bank's DEF as its own start                            frozen error
   ``make eco-latency ECO_LATENCY_LIMIT=10``                       FAIL on 11 edges
   ==============================================================  ==========================================

The three runs printed these lines.

::

    fail pins: 1 changes: clk (was M5 62.208 101.436 62.232 101.52, is M5 62.424 101.436 62.448 101.52)
    fail clock_tree: 1 changes: clkbuf_leaf_0_clk (was BUFx12f_ASAP7_75t_L on clkbuf_1_0__f_clk.Y at
        60.102 54.27 MX, is BUFx12f_ASAP7_75t_L on clkbuf_1_0__f_clk.Y at 60.642 54.27 MX)
    error run: frozen.start is the final layout itself
    ERROR 11 edges from the lane port to the SRAM write, above the limit of 10

Both design failures come from the patched testbench, with these two lines
from each run.

::

    fail bench/runs: 13 runs (at most 12)
    fail bench/writes: 2 places where the bench writes a file: .../tb/obf_tb.sv:389 $fopen, .../tb/obf_tb.sv:3013 $fopen

An earlier run of ``obf_bank-eco`` at ``f1c8334``, on a testbench copied
without a patch, passed design with 14 of 14 items. The sustained workload
gives 2.813 updates a cycle on the changed RTL, against 2.8254 on the base,
and both meet the specification's 2.0. That figure is not a count of stalls,
which the directed ``write_hit`` run measures (``make eco-stalls``).

The rule that merges the top's GDS was run once with the base bank's GDS
standing in for the changed one. It took 11 s, merged 12 cells and 299,261
instances into ``obf`` and gave a GDS of the same size as the base top's
(195,898,916 bytes).

5 Later runs
============

The testbench patch was then changed to keep to twelve runs and to print its
tiles and transfers instead of writing files, and both variants passed design
and bench. The flat timing fault came from one full adder of the change
order's patch whose ``CON`` output had no net (Run eco-layout: change order
on the routed bank, section 5). Both variants were signed off in whole runs
after that: first from the working build, then in the release run release-3
at ``518aacf``, where ``obf_bank-eco`` and ``obf-eco`` gave SIGNOFF PASS and
every own check of the change order passed (Run record: release-3, release
sign-off).

6 The top on the base's own files
=================================

From ``5811f7f`` on, ``obf-eco`` names the base top's synthesized netlist and
routed DEF (``build/obf/1_synth.v`` and ``build/obf/6_final.def``) in its
``[files]`` table and has no ``[frozen]`` table; make no longer writes a copy
of the DEF. The bank's ``[frozen]`` table is unchanged. Before the whole run,
``signoff run signoff/obf_eco.toml --only frozen,placement,levels`` ran on
the working build to see the new tables read. Frozen was not applicable
("the configuration freezes nothing"), placement passed 4 of 4 on the base
top's DEF, and levels failed, because the working build held no whole run of
the changed bank on its GDS ("no run of its own has judged this GDS"). The whole
run release-4 then gave SIGNOFF PASS for ``obf-eco`` with 29 checks passed and
lock, frozen, antenna, rebuilt and faults not applicable, with its goal
(``bench_write_hit_stall_cycles`` 0) met and every figure as in run release-3
(Run record: release-4, release sign-off).
