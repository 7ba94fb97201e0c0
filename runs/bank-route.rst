===========================================
Run bank-route: bank clock tree and routing
===========================================

1 Runs
======

The bank was taken from its placed database (``3_2_place.odb``, 18,013
cells) through the clock tree, global and detailed routing, hold repair on
extracted wires, the final outputs and the GDS with ``make bank-layout
CPUS=0-7``, and then judged by a whole sign-off run with ``signoff run
signoff/obf_bank.toml -j 8``. Two runs decided something: ``route-1`` at
commit ``41ad9af`` and ``route-2`` at commit ``0855d39``, which differ only
in how the SRAMs are clocked.

2 Findings and fixes
====================

2.1 Timing without wires
------------------------

The first reports after detailed routing read +130 ps of setup and -18.6 ps
of hold, and the repair on the routed bank seemed to undo 60 ps of setup. The
router's log explained it: ``extract_parasitics`` alone leaves the timer
without wires until a SPEF is read. ``flow/extract.tcl`` now writes the
extraction and reads it back once for each corner. The routed bank then read
+77.5 ps of setup and +9.8 ps of hold, and the repair added hold buffers only
where hold was under its 10 ps margin. All figures below come from extracted
wires.

2.2 Clock slew at the SRAM leaves
---------------------------------

In ``route-1`` each SRAM's clock pin was joined to the nearest ungated leaf
net of the register tree. Sign-off failed the clock slew at typical:

::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 63.442 ps (at most 60), u_first_touch.touched[731]$_SDFFE_PP0P_/CLK; 35 of 3709 pins over
            fail slew/shift/TT: 63.442 ps (at most 60), u_first_touch.touched[731]$_SDFFE_PP0P_/CLK; 35 of 3709 pins over

The failing pins sat on the four leaves that carried an SRAM. The leaf of
``g_memory[0]`` shows why: 24 flops load it with about 10 fF, and the SRAM's
clock pin alone with 25 fF.

::

    Net clknet_leaf_48_clk
     Pin capacitance: 32.68-35.76
     Wire capacitance: 4.26
     g_memory[0].u_memory.u_macro/clk input (fakeram_256x128) 25.00

In ``route-2`` each SRAM gets a buffer of its own (``clkbuf_sram_N``, the
leaves' BUFx6f) beside that leaf buffer, driven from the same net, so the SRAM
keeps the leaf's latency and the leaf keeps its edges. The worst register
clock slew at typical fell to 25.8 ps.

2.3 No recorded figures
-----------------------

``route-1`` also failed the check ``record``, because ``runs/signoff.csv``
held no row for the bank. ``route-2`` was run with ``--record``, which wrote
its 16 main figures there, so that later runs are held to them.

3 Results
=========

The figures of both runs are listed below, from the stage summaries (slow
corner setup, worst hold of both corners) and the sign-off reports.

.. table:: Bank routing runs

   ===========================  ==============  ==============
   Figure                       route-1         route-2
   ===========================  ==============  ==============
   Setup WNS after the tree     +79.7 ps        +35.9 ps
   Setup WNS, global route      +61.0 ps        +24.9 ps
   Global route overflow        0               0
   Setup WNS, routed            +77.5 ps        +37.9 ps
   Hold WNS, routed             +9.8 ps         +10.0 ps
   Hold buffers of the repair   316             428
   Hold WNS after the repair    +13.6 ps        +13.6 ps
   Router violations            0               0
   Sign-off setup slack         +92.5 ps        +47.1 ps
   Sign-off hold slack          +13.7 ps        +13.7 ps
   Clock slew at typical        63.4 ps (fail)  25.8 ps
   Port register skew (SS)      6.8 ps          7.2 ps
   ===========================  ==============  ==============

``route-2`` ended in SIGNOFF PASS with 27 checks passed (excerpts in
``runs/bank-route-signoff.txt``). The static drop over the M6 supply pins
read 0.23% (1.6 mV) against the bank's 1%, with the SRAMs at their estimated
3 mW each and 30.6 mW in all at TT.

Setup after the tree came out 44 ps lower in ``route-2``. Its worst path is a
register-to-register path of the adders' alignment (``a1_operand_a`` to
``a2_aligned``), not an SRAM path. The repair after the tree stops once setup
is met, so its outcome moves with any change of the timing graph. The hold
repair on the routed bank pads every end under the 10 ps margin, which took
316 and 428 buffers although the worst end missed it by at most 0.2 ps.

4 Not checked
=============

The SRAM has no layout in the kit, so it stays an empty cell in the GDS and
sign-off takes it as a black box by its LEF. Paths through the SRAMs rest on
their typical-only view and are estimates. The routed views for the top were
written but not yet read by the top's flow.
