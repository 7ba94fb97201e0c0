==================================================================
Run record: the AXI4 write master's first beat, every top again
==================================================================

1 Fault
=======

The AXI4 master held the first beat of each burst in its stage until its
open-burst count exceeded the bursts already started, and the count took
the address handshake (``address_done_q <= awvalid_q & m_axi_awready``).
WVALID of a burst's first beat thus waited for AWREADY of the same burst.
AXI4 lets a slave wait for WVALID before it asserts AWREADY (ARM IHI 0022,
section A3.3.1), and with such a slave the drain stopped at its first
burst. The base, the change orders, the speed grade and revisions B, B1
and C all carry the master, so every delivered top had the fault.

The new extra bench ``tb/obf_axi_slave_tb.sv`` drives whole drains into two
slaves that AXI4 allows: one asserts AWREADY only while WVALID is 1, the
other takes each burst's first beat before it accepts the address. On the
old master both runs stopped at their first drain::

   mismatch at 2902.042 ns: time-out: no handshake for 2000 cycles, 0 of 32 beats and 0 of 3 addresses of rows 0 to 63
   mismatch at 2909.826 ns: time-out: no handshake for 2000 cycles, 0 of 32 beats and 0 of 3 addresses of rows 0 to 63

2 Mend
======

The open-burst count now takes the load of the address register, which
raises AWVALID (``address_done_q <= address_load``). The first beat is
offered at the second edge after the load and never waits for AWREADY, and
AWVALID still rises no later than the first beat's WVALID. The master's
AWREADY input now reaches only the AWVALID flop. With an always-ready slave
the first beat comes one cycle earlier than before, and the locked
testbench's rates are unchanged: 2.8254 updates and 1.9845 rows a cycle.

Each run of the new bench drains 4,137 rows in 136 bursts and 2,072 beats
and checks every beat's data and strobes and every burst's fields. On the
mended RTL both runs pass, in the second with all 136 first beats taken
before their address. ``make axi-bench-faults`` (in ``make signoff`` and
CI) runs both on the RTL and on a copy with the old line
(``tests/cases/axi_master_waits_for_awready.patch``), which must fail each.
The bench also passed on the patched RTL of revisions B1 and C. The locked
testbench was copied again from the specification's lock; it now checks a
beat that the slave takes while its drain's first address is still offered.

3 Layouts (run awm-1)
=====================

Every level was built again in the working tree from an empty build
folder, on eight threads a make. The banks' RTL is unchanged, and their
layouts are byte for byte those of release-12. Every top is new.

.. table:: Layouts of run awm-1 (first 12 hex digits of SHA-256)

   ==================================  ==============  ==============
   File                                release-12      awm-1
   ==================================  ==============  ==============
   ``obf_bank/6_final.def``            17388dab1a66    17388dab1a66
   ``eco/obf_bank/6_final.def``        43267cb548a6    43267cb548a6
   ``1ghz/obf_bank/6_final.def``       96f25c3769d3    96f25c3769d3
   ``1ghz/eco/obf_bank/6_final.def``   64e899689b2f    64e899689b2f
   ``revb/obf_bank/6_final.def``       85b10a4b1461    85b10a4b1461
   ``lp/obf_bank/6_final.def``         7c017bf4b3b3    7c017bf4b3b3
   ``obf/6_final.def``                 eafaca9be65d    66926d3e37d7
   ``1ghz/obf/6_final.def``            fbad9661c8cb    f5c7b2890415
   ``revb/obf/6_final.def``            167cd597412e    a48417f27552
   ``revb1/obf/6_final.def``           c979411aef77    87793ea96fd2
   ``lp/obf/6_final.def``              e78ca88c97ee    d86cc9157617
   ==================================  ==============  ==============

.. table:: The flow's final timing of each top, run awm-1 (SS setup, FF hold)

   ====================  ==========  ========  =========  ==========
   Top                   Setup       Hold      Cells      SLVT
   ====================  ==========  ========  =========  ==========
   Base                  +129.7 ps   +10.2 ps  36,681     1.9%
   Speed grade           +46.2 ps    +9.0 ps   36,815     5.8%
   Revision B            +58.0 ps    +11.2 ps  38,579     2.3%
   Revision B1           +58.0 ps    +11.2 ps  38,579     2.3%
   Revision C            +98.2 ps    +11.7 ps  38,783     2.4%
   ====================  ==========  ========  =========  ==========

4 Bank budgets missed by two tops
=================================

The boundary check found two of the new tops outside their banks'
budgets, though sign-off's timing passed on each.

Revision C's top needed 808.1 ps after ``u_bank1/drain_data[84]`` against
revision B's budget of 778 ps (-30.1 ps). The path leaves the bank through
a chain of weak repeaters that an earlier repair had placed, each with a
slew of 144 to 199 ps::

   u_bank1/drain_data[84] (obf_bank)      310.6   564.0 ^
   rebuffer9022/Y (BUFx3_ASAP7_75t_R)      73.8   637.9 ^
   rebuffer7987/Y (INVx1_ASAP7_75t_R)      93.7   743.2 v
   rebuffer7988/Y (INVx2_ASAP7_75t_R)     120.3   874.5 ^
   rebuffer7989/Y (INVx2_ASAP7_75t_R)     118.4  1020.7 v
   rebuffer7990/Y (INVx2_ASAP7_75t_R)     121.7  1168.4 ^
   u_drain_merge.g_buffer[1].slot_data_q[1][84]/D                 1266.9

The top's own slack on it was +133 ps, so no repair of the flow looked at
it. The speed grade's top missed its earliest budget at
``u_bank2/drain_data[100]``: the top needs the output held 1.6 ps beyond
the bank's least delay of 0 ps.

Both tops now run a budget stage between the routed repair and the final
stage (``flow/budget_eco.tcl``, ``flow/budget.mk``). It measures every bank
pin as the boundary check does, one side a session, and repairs each pin
that is left less than a margin within its budget: on the latest side (30
ps) it upsizes the buffers and inverters on the pin's worst path, and on
the earliest side (5 ps) it puts a BUFx2 between the pin and the top's
first cell. It stops with an error if any pin still misses its budget, as
``make lp-budget-fault`` shows by running it with no repair on revision
C's top. Revision B's top, which passed with +62.5 ps and +5.3 ps, has no
such stage.

.. table:: Boundary check before and after the budget stage, run awm-1

   ====================  ===================  ===================  =========================
   Top                   Before               After                Repair
   ====================  ===================  ===================  =========================
   Revision C            -30.1 ps, +10.2 ps   +33.9 ps, +10.2 ps   10 cells upsized, 2 pins
   Speed grade           +70.5 ps, -1.6 ps    +70.3 ps, +4.9 ps    194 buffers on 70 pins,
                                                                   in four rounds
   Speed grade's change  not run              +69.8 ps, +5.3 ps
   order
   Revision B            +62.5 ps, +5.3 ps    no stage
   ====================  ===================  ===================  =========================

The first figure is the least margin on the latest side, the second on the
earliest. A BUFx2 placed beside the cell that it feeds adds only a few ps
at the fast corner, so the speed grade's pins took up to four buffers each.
The base has no budget that its top meets (design review, G1), so it has no
stage either.

5 Revision B1
=============

Revision B's new top renumbered the gates that revision B1 taps, so the
connection list was redone on it (run record "Revision B1, a metal-only change (DRAIN_DONE)", section 6).

6 Sign-off record
=================

The tops' main figures moved by more than the record's 2%, so the record
rows of the seven top configurations were written again by working-tree
sign-off runs of the checks that give them (``signoff run ... --only
bench,size,placement,routing,power,slack,constrained,exceptions,record
--record``), each on run awm-1's layouts. The first runs of ``obf``,
``obf_1ghz`` and ``obf-revb`` gave 30.6, 34.1 and 31.1 mW, the tops alone,
because no bank had been signed off in the working tree, and the power
check counts each bank from its own run. Each bank was then signed off in
the working tree (all six SIGNOFF PASS, with their release-12 figures), and
power was recorded again. The speed grade's top was recorded again after
its budget stage.

.. table:: Sign-off figures of the tops, release-12 and the record runs of awm-1

   ================  ======================  ======================  ==================
   Configuration     Setup SS, hold FF       Setup SS, hold FF       Power at TT
                     (release-12)            (awm-1)                 (release-12, awm-1)
   ================  ======================  ======================  ==================
   ``obf``           +65.4, +9.7 ps          +134.3, +7.9 ps         153.3, 153.1 mW
   ``obf-eco``       +65.4, +9.7 ps          +134.3, +7.9 ps         153.5, 153.2 mW
   ``obf_1ghz``      +17.7, +11.2 ps         +50.3, +7.2 ps          169.9, 170.1 mW
   ``obf_1ghz-eco``  +17.7, +11.2 ps         +50.3, +7.2 ps          170.5, 170.7 mW
   ``obf-revb``      +129.6, +8.0 ps         +55.4, +10.1 ps         153.5, 153.6 mW
   ``obf-revb1``     +129.6, +8.0 ps         +55.3, +10.2 ps         153.5, 153.6 mW
   ``obf_lp``        +38.9, +10.8 ps         +106.2, +10.5 ps        122.4, 122.4 mW
   ================  ======================  ======================  ==================

The base's worst setup path at SS now runs from ``u_shrink.first_q[1]`` to
``u_axi_master.next_address_q[39]``, and that of every other top from
``m_axi_wready`` to a staging SRAM's ``ce_in``. The worst hold at FF runs
from ``scan_in[56]`` into the APB slave's flops in the base, the speed grade
and revision C, and from ``apb_paddr[2]`` in revisions B and B1. The locked
testbench's rates are unchanged.

7 Scan shift on the routed netlists
===================================

``make scan-check`` now takes the final routed databases of both levels
(specification, section 10). On run awm-1's layouts it shifted every chain
of both levels of the base, revision B, revision C, the speed grade and the
change order: 10 bank chains of at most 370 flops (373 with revision B's
spare flops) and 57 top chains of at most 431 (440), each passed in 1,888
cycles. No chain needed a mend.

8 A release run stopped
=======================

The release run release-13 at ``5ce94c0`` was stopped 22 minutes in, when
CI from a clean clone of the same commit failed: sign-off's coverage and
mutants checks build each extra bench from its own files only, so the new
bench missed the model package, and the coverage build then failed in the
C++ of the bench's fork (``'__Vfork_1__sync' was not declared in this
scope``). The working-tree runs of section 6 had run the bench check alone,
which passed. The configurations now name the package ahead of the bench,
and the drain with traffic beside it is issued in two steps instead of a
fork, with the same cycles and verdicts. A working-tree run of ``obf``'s
bench, coverage and mutants checks then passed (100% lines, 99.6%
branches, 30 of 30 and 20 of 20 mutants), and the release run release-14
started at ``3d7e9ba``.
