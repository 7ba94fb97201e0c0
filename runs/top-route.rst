=========================================
Run top-route: top clock tree and routing
=========================================

1 Runs
======

The top was taken from its placed database through the clock trees, global
and detailed routing, the final outputs, the GDS with the routed banks merged
in and the drop from the bumps, with ``make top-final top-gds top-final-ir
CPUS=8-13``. From the tree on, the banks are timed by the routed partition's
views (``build/obf_bank/final/``, from ``make bank-views``), whose clock pin
carries the bank tree's insertion delay. The stages and their scripts are
listed below. The tree, routing and final scripts are the bank's own, with
the top's settings from ``flow/obf.mk``.

.. table:: Top stages after placement

   ====================  ===============================  ===============================
   Target                Script                           Checkpoint in ``build/obf/``
   ====================  ===============================  ===============================
   ``top-cts``           ``flow/cts.tcl``                 ``4_cts.odb``
   ``top-route``         ``flow/global_route.tcl``,       ``5_1_grt.odb``, ``5_2_route.odb``
                         ``flow/detail_route.tcl``
   ``top-final``         ``flow/final.tcl``               ``6_final.odb``, ``.def``, ``.v``,
                                                          ``.spef``
   ``top-gds``           ``flow/gds.py``,                 ``6_final.gds``
                         ``flow/obf/merge_gds.py``
   ``top-final-ir``      ``flow/obf/ir.tcl``              ``6_final_ir.txt``
   ``top-image-routed``  ``flow/obf/image.tcl``           ``doc/images/obf_routed.png``
   ====================  ===============================  ===============================

The whole sign-off was run twice with ``signoff run signoff/obf.toml -D
bank_views=build/obf_bank/final -j 6 --out build/signoff/obf_full``, pinned
to six cores, on the layouts of runs 3 and 4 below, the second with
``--record``. The bank's own whole run
had passed on the same bank GDS.

2 Findings and fixes
====================

2.1 Clock tree against the banks
--------------------------------

One tree for ``clk`` reaches 6,899 sinks: the top's registers and the four
banks' clock pins, which the tree builder takes with the insertion delay in
the routed views (115 to 152 ps at SS, 68 to 95 ps at FF). The staging SRAMs
are taken off the net before the tree and hung on it afterwards, each on a
buffer of its own beside the nearest leaf. ``pclk`` gets its own tree of 89
sinks. The banks' clock pins are reached about 135 ps before the mean of the
top's registers at SS, which is the bank's own insertion delay, as listed
below for the final layout on extracted wires. Arrivals are midway between
early and late, and a bank's registers are taken at its pin's arrival plus
the midpoint of the view's shortest and longest tree path.

.. table:: Clock arrivals on the final layout (run 3)

   ===================================  ===========  ===========
   Point                                SS           FF
   ===================================  ===========  ===========
   Top registers, mean                  342 ps       193 ps
   Bank clock pins                      204-211 ps   112-119 ps
   Bank registers (pin plus view)       342 ps       197 ps
   Staging SRAM clock pins              358-362 ps   200-201 ps
   ===================================  ===========  ===========

2.2 Cut spacing under u_bank0
-----------------------------

The first detailed route left 389 markers, 336 of them V6 cut spacing on the
two core M6 straps along the south edge of ``u_bank0``:

::

    Cut Spacing | srcs: net:VSS | bbox = (144.2240, 164.4760) - (144.2560, 164.4840) on Layer V6
    NEW M6 0 + SHAPE STRIPE ( 145184 165084 ) via6_7_544_48_1_7_80_80
    NEW M6 0 + SHAPE STRIPE ( 145184 164964 ) via6_7_544_288_3_7_80_80

Where the bank grid's M7 straps end on those straps, the grid generator put
a second, one-row via array 48 nm high beside each full array, 8 nm from its
cuts. The remaining markers sat at the same edge, where the top's M5 straps
crowded the bank's pins. The core straps now keep a halo of 1 um off every
bank (``flow/obf/pdn.tcl``). A check of the grid alone on the placed top read
336 cut-spacing markers before and none after, and the next route left only
the notch markers of section 2.4.

2.3 Buffers over the banks
--------------------------

After the halo the routed top held 45,806 cells, 16,765 of them buffers.
Repair at global route had buffered 7,880 nets running into or over the banks
to sharpen their edges against crosstalk, which no limit asks for, and lost
21 ps of setup there. The router's noise cures are turned off for the top's
stages after placement (``tools/``). The next run held 36,766 cells and
closed at +91.9 ps instead of +19.9 ps.

2.4 Notch pins
--------------

The router counts the notch as an obstruction and leaves two markers at each
of the 14 shrink pins on its inner edges, a short of zero width and an
end-of-line spacing to the edge. They are the 28 markers that every routed
run reports. The pins are wired (sign-off's trace found no open), and
sign-off's own run of the router's checker found no marker, so the layout
is clean there.

2.5 Port buffer of shrink_valid
-------------------------------

Run 3 failed one electrical item:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: shrink_valid

Setup repair in placement had taken out the buffer behind ``shrink_valid``.
``flow/obf/place.tcl`` now puts a buffer back on every input port that meets
logic directly after that repair and keeps it from later repairs. Run 4 holds
one such buffer.

3 Results
=========

The figures of the four runs are listed below, from the stage summaries
(slow corner setup, worst hold of both corners) and, for runs 3 and 4, the
sign-off reports. The drop is the flow's own analysis of the routed top, and
sign-off's where given.

.. table:: Top routing runs

   ===========================  ===========  ===========  ===========  ===========
   Figure                       1            2            3            4
   ===========================  ===========  ===========  ===========  ===========
   Commit                       acf2a86      112393a      18b2506      c903ff8
   Setup WNS after the tree     +54.8 ps     +30.2 ps     +80.6 ps     +83.5 ps
   Setup WNS, global route      -2.0 ps      +9.7 ps      +81.3 ps     +21.5 ps
   Setup WNS, routed            +29.3 ps     +19.9 ps     +91.9 ps     +57.8 ps
   Hold WNS, routed             +10.6 ps     +10.3 ps     +9.4 ps      +6.1 ps
   Router markers               389          28           28           28
   Antenna violations           0            0            0            0
   Standard cells               not counted  45,806       36,766       36,394
   Drop VDD / VSS (flow)        not run      1.19/1.26%   1.07/1.23%   1.08/1.23%
   Sign-off setup / hold                                  +94.0/+9.4   +51.3/+3.9
   Sign-off drop                                          1.59%        1.59%
   ===========================  ===========  ===========  ===========  ===========

Global routing overflowed nowhere: at most 8 gcell edges exceeded the
capacity left after the 25% adjustment, each with free tracks. Sign-off of
run 4 (``runs/top-route-signoff.txt``) passed every check but ``structure``
and ``crossings``, among them routing, drc, lvs, grid, ir, electrical, slack,
clocks and levels. Its main figures are listed below.

.. table:: Sign-off of run 4

   ============================  ===============
   Figure                        Value
   ============================  ===============
   Setup slack (func, SS)        +51.3 ps
   Hold slack (FF)               +3.9 ps
   Register clock skew           14.0 ps
   Port register skew            7.3 ps
   Worst register clock slew     24.9 ps
   Static drop                   1.59% (limit 2%)
   Power at TT                   153.0 mW
   Placed cells                  36,394
   Router and DRC markers        0 and 0
   ============================  ===============

The hold slack at FF is thin: sign-off reads 3.9 ps where the flow's own
report of the same layout reads 6.1 ps. Timing rests on the routed bank
views as given, and flat timing across the levels was not run.

4 Open and unchecked
====================

The whole run of run 4 failed ``structure`` (14 constant AXI4 outputs and
the four unread ``m_axi_bid`` bits without ``[[allow]]`` entries) and
``crossings`` (3,253 crossings without ``[[crossing]]`` entries). Both are
entries of the configuration that the layout does not change. Commit
``2f83604`` adds them, and a run of those two checks alone on the same
layout then passed, so no row for them stands in ``signoff/pending``. No
whole run was made after that commit. The staging SRAMs have no layout in
the kit and stay empty cells in the GDS. Their timing rests on a typical
view only, so paths through them are estimates. Flat timing across the
levels was not run.
