===============================================
Run own-checks: scan shift and four-state reset
===============================================

1 Scan shift check
==================

``make scan-check`` shifts every scan chain of both levels on their placed
netlists. The bank is checked alone from ``build/obf_bank/3_2_place.v`` with
its 10 chains. The top is checked with all 57 chains, from a netlist that
``tests/scan/write_netlist.tcl`` writes out of ``build/obf/3_place.odb``
into ``build/scan/obf_3_place.v``, with the four banks as the bank's placed
netlist. The runs use the project's plain-overwrite SRAM models and the
kit's RVT cell models, read where they lie and simulated without their
timing blocks. The kit has no models of its LVT and SLVT cells, so the
netlist copies in ``build/scan/`` name each of them by its RVT twin, which
has the same function.

``tests/scan/scan_chains.py`` first traces each chain in the netlist, from
``scan_in[k]`` through buffers, inverters, the scan input of each scan flop
and its ``QN`` output, and through the bank partitions, to ``scan_out[k]``.
It counts the flops and inversions. A chain that is open, forks, loops or
leaves at another output has no known length. The traced chains must also
hold every scan flop of the level.

The four-state simulator then runs ``tests/scan/scan_shift_tb.sv`` in shift
mode. ``scan_en`` is 1, ``clk`` and ``pclk`` run in phase at 10 ns, both
resets are high, every functional input is 0 and every register starts
unknown. Each chain receives a walking one (a single one followed by 603
zeros), then 640 bits from a 31-bit LFSR started at a different state for
each chain, then 640 zeros, 1,888 cycles in all. ``scan_out`` is recorded at
each falling edge before the next bit is driven. From the cycle equal to the
traced length on, it must equal the input of that many cycles earlier,
inverted when the inversion count is odd, with no X or Z. The delay at which
the output matches is also searched, up to 640 cycles, and reported beside
the traced length.

A chain fails when its length is unknown, when it holds more than 600 flops,
or on the first sample that differs. The check also fails on a missing
netlist, model or simulator, a simulation that exits non-zero or runs past
300 s, and a response file whose header, width or length does not match.
Results go to ``build/scan/LEVEL/report.txt``.

The check leaves out the following:

* capture and the functional paths in test mode, and any ATPG or fault
  coverage,
* timing, since the cell models run with zero delay (hold in shift belongs
  to timing sign-off),
* the clock domain of each chain, because both clocks run in phase, so a
  chain that mixed ``clk`` and ``pclk`` flops would still pass,
* the netlists after the clock tree and routing. ``SCAN_BANK_DB`` and
  ``SCAN_TOP_DB`` select a later database once the flow writes one.

2 Four-state reset check
========================

``make xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` on the RTL of
``design.json`` with the SRAM models and the kit's model of the ICG cell, in
the four-state simulator. Every register starts unknown, and the testbench
first requires ``lane_ready`` and ``apb_pready`` to be unknown just before
the resets fall. Both resets fall together at 7.3 ns and rise at 47.3 ns,
between the edges of ``clk`` (1.111 ns) and ``pclk`` (10 ns), so each is held
for exactly its 40 ns minimum.

The traffic after the reset is listed below. The AXI4 slave is always ready
for addresses, drops ``m_axi_wready`` one cycle in three and answers every
burst with OKAY.

.. table:: Traffic of the reset check

   =====  ==========================================================  =========================
   Step   Traffic                                                     Beats
   =====  ==========================================================  =========================
   1      8 groups of four updates to rows 0 to 23, with writes of    none
          BASE_LO and AXI_ID at the same time
   2      drain to row 21                                             11 full
   3      drain to row 40, with 6 groups of updates to rows 200 to    10, lone row 40 last
          223 and reads of STATUS, ROW_COUNT and the unused 0x0FC
   4      drain to row 44                                             3, lone row 41 first and
                                                                      lone row 44 last
   =====  ==========================================================  =========================

At each falling edge of ``clk`` from the end of the reset, the check fails on
an X or Z in ``lane_ready``, ``shrink_ready``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``, ``apb_pready`` or
``apb_pslverr``, in ``m_axi_awaddr``, ``m_axi_awlen``, ``m_axi_awid``,
``m_axi_awsize`` or ``m_axi_awburst`` while ``m_axi_awvalid`` is 1, and in
``m_axi_wstrb`` while ``m_axi_wvalid`` is 1. ``apb_prdata`` is checked when
each read ends. The run also fails when the three drains, a burst and the
five APB accesses do not all complete, past 20 us of simulated time or
300 s of run time, and when the summary line is missing.

The check leaves out the following:

* unknown values on idle inputs, because every input is known from time 0
  and idle data is 0,
* ``m_axi_wdata``,
* each reset alone, other reset lengths and phases, which the testbench runs
  cover,
* the synthesized netlists. RTL simulation takes an unknown ``if`` or
  ``case`` condition optimistically, so it can hide an unknown that a
  netlist would show.

3 Results
=========

Both checks were run on the scripts of ``bf29317``. The netlists come from
the placement of ``398f5aa`` (run ``synthesis-derate``), whose flow inputs
are unchanged at ``bf29317``. The command was ``make signoff-own -o
build/obf_bank/3_2_place.odb -o build/obf/3_place.odb``, where ``-o`` keeps
make from rebuilding the placed databases. The results are listed below.

.. table:: Results at bf29317

   ==================  ===============================================  ================  =========
   Check               Scope                                            Result            Run time
   ==================  ===============================================  ================  =========
   ``scan-bank``       10 chains of 370 and 371 flops, 3,709 scan       10 passed         3.8 s
                       flops
   ``scan-top``        57 chains: banks 370 and 371, core 430 and 431,  57 passed         6.2 s
                       APB 83 flops, 21,810 scan flops
   ``xcheck``          3,570 samples, 56 updates, 3 drains, 4 bursts,   0 unknown         1.5 s
                       24 beats, 5 APB accesses
   ==================  ===============================================  ================  =========

On every chain the shifted length equals the traced one. Some bank chains
hold more inversions than flops (up to 375 on 371 flops), because placement
repair put inverter pairs on them. The parity is the same.

4 Failing demonstrations
========================

Each check was shown to fail once on a faulty copy under ``build/``. The
bank netlist was cut in two ways by ``make scan-check-fault``, which passes
only if each copy fails on exactly one chain, and the AXI4 master lost one
reset in ``make xcheck-fault``. The lines that each run printed are listed
below.

.. table:: Failing runs

   ====================================  ==========================================================================
   Faulty copy                           Report
   ====================================  ==========================================================================
   first scan flop's ``SI`` left open    ``8  -  -  FAIL unknown length: open after 311 flops: net _03380_ in
                                         obf_bank reaches no scan input or scan output``
   first scan flop's ``SE`` tied to 0    ``8  371  -  FAIL cycle 375: scan_out 1, expected 0``
   ``wlast_q`` without its reset in      ``xcheck: m_axi_wlast unknown in 179 samples, first at 47.773 ns``
   ``obf_axi_master.sv``
   ====================================  ==========================================================================

With ``SI`` open, chain 8 showed X at ``scan_out`` in all 1,888 cycles, so the
simulation fails it as well as the trace. With ``SE`` held at 0 the trace
passes and only the shift finds the fault, since that flop then captures its
functional input.

Static drop over both levels
============================

``tests/ir/ir_sum.py`` adds the static drop of the two levels' sign-off runs
and holds the sum to 3% a rail, since the top feeds each partition's supply
pins and the drops add. ``make signoff`` runs it after both sign-off runs
(target ``ir-sum``). On the whole runs of the bank at ``0855d39`` and of the
top at ``c903ff8`` it read the following.

::

    ir-sum: 0.231% from build/signoff/obf_bank_full/report.json
    ir-sum: 1.590% from build/signoff/obf_full/report.json
    ir-sum: 1.821% in all, limit 3.0%
    ir-sum: PASS

With ``--limit 1.5`` it printed FAIL and exited 1, and with a missing report
it exited 1 with "cannot read". A report whose ``ir`` check did not pass, or
that gives no ``ir_drop_pct`` figure, also fails.
