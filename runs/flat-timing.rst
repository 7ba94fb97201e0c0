=====================================================
Run flat-timing: flat timing of the top and its banks
=====================================================

1 Method
========

The top ``obf`` holds four copies of the bank partition ``obf_bank``
(``u_bank0`` to ``u_bank3``). Each level's sign-off sees the other level only
through a view: the top times the banks by their routed Liberty views, and
the bank is timed alone against its port budgets. ``make flat-timing``
(``tests/flat/``) times both final netlists together in OpenSTA (``sta``
3.1.0, 4 threads).

Each session reads the cell Liberty of one corner (``SLOW_LIB_FILES`` or
``FAST_LIB_FILES``) and the typical Liberty of both SRAMs, the bank's routed
netlist and the top's, and links ``obf`` with the bank as a module. It reads
the top's SPEF, then the bank's SPEF once for each copy with ``read_spef
-path``, and ``constraints/obf.sdc`` for one mode with ``clock_tree_built``
set and every clock propagated. Derates and uncertainty are the SDC's. There
are four sessions: ``func`` and ``shift`` at SS for setup and hold, and at FF
for hold. Each took 2 to 3 minutes and about 2 GB. Each writes
``build/flat/MODE_CORNER.rpt``, and ``build/flat/summary.txt`` collects them.

A session fails when a file is missing, a SPEF is read with a warning, a
driver that has a load is left without parasitics, an endpoint is
unconstrained, a slack or TNS is negative, a report section or summary figure
is missing or a summary line cannot be parsed, or ``sta`` exits non-zero or
runs past 30 minutes. ``signoff-own`` depends on ``flat-timing``, so ``make
signoff`` runs it.

2 Run
=====

The run recorded here is ``make flat-timing -o build/obf/6_final.v -o
build/obf_bank/6_final.v`` with the scripts of commit ``31c3eaf``. The two
``-o`` options keep make from rebuilding the levels, which were being worked
on at the time. The top is run 4 of the record "Run top-route" (commit
``c903ff8``) and the bank is ``route-2`` of the record "Run bank-route"
(commit ``0855d39``). The input files are listed below with the first digits
of their SHA-256, as the summary prints them.

.. table:: Inputs of the run

   ================================  ==============
   File                              SHA-256
   ================================  ==============
   ``build/obf/6_final.v``           83644f54a74d
   ``build/obf/6_final.spef``        61435e21d923
   ``build/obf_bank/6_final.v``      0a9182fca9e4
   ``build/obf_bank/6_final.spef``   8ccba14e272e
   ================================  ==============

3 Results
=========

Every session passed. The figures are listed below. No endpoint was
unconstrained and every driver with a load was annotated.

.. table:: Flat timing at 31c3eaf

   =====  ======  =====  ==========  ========  =========
   Mode   Corner  Check  WNS         TNS       Violators
   =====  ======  =====  ==========  ========  =========
   func   SS      setup  +38.7 ps    0.0       0
   func   SS      hold   +24.7 ps    0.0       0
   func   FF      hold   +5.8 ps     0.0       0
   shift  SS      setup  +384.1 ps   0.0       0
   shift  SS      hold   +24.7 ps    0.0       0
   shift  FF      hold   +5.8 ps     0.0       0
   =====  ======  =====  ==========  ========  =========

The worst setup path in ``func`` lies inside every bank copy, from
``u_datapath.a1_operand_a[23]`` to ``g_add[0].u_add.a2_aligned[0]``. The
worst hold path at FF lies at the top, from ``scan_in[56]`` into
``u_apb_slave.state_q[1]`` on ``pclk``, in both modes. In ``shift`` the
worst setup is the reset bound of ``rst_n`` (1 ns), since every path on the
10 ns clocks has more than 5 ns to spare.

Each report also gives the worst slack by where the endpoint lies. The
``func`` figures are compared below with each level's own figures. The copies
read alike to 0.1 ps, so they share one row.

.. table:: Flat slack by level against the levels' own figures (func)

   ======================  ==========  ==========  ======================  ======================
   Endpoints               Setup, SS   Hold, FF    Own flow setup / hold   Own sign-off setup / hold
   ======================  ==========  ==========  ======================  ======================
   Inside each bank copy   +38.7 ps    +13.6 ps    +37.9 / +13.6 ps        +47.1 / +13.7 ps
   Top cells and ports     +68.0 ps    +5.8 ps     +57.8 / +6.1 ps         +51.3 / +3.9 ps
   Top into a bank         +146.3 ps   +64.0 ps    not timed alone         not timed alone
   Bank into the top       +194.7 ps   +51.4 ps    not timed alone         not timed alone
   ======================  ==========  ==========  ======================  ======================

Inside the banks flat timing agrees with the bank's own flow report to 0.8
ps of setup and exactly in hold. The margin that the bank's hold repair
keeps for flat timing (10 ps) is not consumed, because the bank's worst hold
paths (scan paths of the adders) run wholly below its clock pin. The paths
that cross the boundary, which neither level times alone, have at least 51
ps of hold and 146 ps of setup. At the top, flat timing reads 1.9 ps more
hold than the top's sign-off on the bank views, and 10 ps more setup than
the top's flow report, for the reason given in section 4.3.

4 Findings
==========

4.1 Clock gates in shift
------------------------

The first ``shift`` sessions, before the script handled clock gates, counted
1,032 unconstrained endpoints, 258 in each copy:

::

    Warning: There are 1032 unconstrained endpoints.
      u_bank0/u_datapath.a1_operand_a[39]$_DFF_P_/SI
      u_bank0/u_datapath.r_data[0]$_DFF_P_/D

All of them are inputs of the registers behind the bank's ingress clock gate
or of the registers that those feed. With ``scan_en`` held at 1, OpenSTA
disables the ICG's rising ``CLK`` to ``GCLK`` arc by constant, so no rising
edge reaches the gated registers. In ``shift`` the script now takes each ICG's ``SE`` pin off
its net before the constraints are read, and the clock passes with the
gate's latency. That pin is then an endpoint without data, and it is counted
apart (``released_test_enables``, 4 in ``shift``, 0 in ``func``).

4.2 Unloaded adder outputs
--------------------------

``report_parasitic_annotation`` names 70 unannotated drivers in every
session, 46 at the top and 6 in each copy. Each is the ``CON`` output of a
full adder with no load, whose net has no wire and so no SPEF entry. Only
drivers with a load count against the check. A copy left without its SPEF
shows 20,323 of them (section 5).

4.3 Port budgets against the flat mean
--------------------------------------

The SDC places its port delays at the registers' mean clock arrival. Flat,
that mean takes the banks' 14,852 registers with the top's 6,897. In an sta
session on the same inputs, outside the check, the mean at SS was 370.7 ps
over all of them and 382.5 ps over the top's registers alone. The reference
register became ``u_bank1/u_ingress.d_data[66]``. Every input port of the top
therefore launches about 12 ps earlier than in the top's own sign-off, and
every output is required about 12 ps earlier. The top's worst setup path
(``m_axi_wready`` to the staging SRAM's ``ce_in``) reads +68.0 ps flat
against +57.8 ps in the top's flow report. Port budgets stay the business of
the top's sign-off, which counts its own registers only.

4.4 Bank SRAM derate
--------------------

The top's SDC doubles the derate for the staging SRAM (``fakeram7_64x256``)
only, so flat timing takes the banks' 16 ``fakeram_256x128`` at 5%, where the
bank's own SDC gives them 10%. The two ``set_timing_derate`` lines of the
bank were added to a copy of the SDC and run with ``make flat-timing
FLAT_DIR=build/flat/derate FLAT_SDC=build/flat/derate/obf.sdc
FLAT_RUNS="func_slow func_fast"``. Every worst figure of section 3 stayed the
same. In the sta session of section 4.3 the worst setup from the bank SRAMs
moved from +506.3 to +495.4 ps. The gap costs nothing today, but ``obf.sdc``
must carry the bank macro's derate for flat timing to match the bank's own
sign-off.

5 Failing runs
==============

``make flat-timing-fault`` runs ``func`` at SS twice on the same inputs and
passes only if the check fails both times. First ``u_bank3`` is given no
SPEF, then the clock period is cut from 1,111 to 1,050 ps in a copy of the
SDC (``build/flat/fault/tight.sdc``). Its output with the scripts of
``31c3eaf`` follows.

::

    FAIL func_slow: no SPEF for u_bank3
    FAIL func_slow: 20323 loaded drivers unannotated
    FAIL func_slow: 294 drivers partly annotated
    func   slow   setup       38.7       0.0          0             0       20323
    func   slow   hold        11.8       0.0          0             0       20323
    FAIL func_slow: setup slack -22.3 ps
    FAIL func_slow: setup TNS -573.1 ps
    FAIL func_slow: 44 setup violators
    func   slow   setup      -22.3    -573.1         44             0           0
    func   slow   hold        24.7       0.0          0             0           0
    flat: the check failed on both faults

Without its wires ``u_bank3`` read +86.3 ps of setup instead of +38.7 ps,
which the other copies masked in the total, and the worst hold at SS fell
from +24.7 to +11.8 ps on a drain path into ``u_drain_merge.g_buffer[3]``. A
missing SPEF therefore moves slack both ways.

6 Not checked
=============

The following are outside the check:

* crosstalk, since the SPEF's coupling capacitance is grounded,
* corner-dependent wires, because each level has one extraction for every
  corner,
* the typical corner, capture mode and any mode other than ``func`` and
  ``shift``,
* slew, capacitance, fanout, pulse width, clock skew and port budgets, which
  the levels' sign-off judges,
* the ICG test-enable check in ``shift`` (section 4.1), and the bank's own
  SDC, so the bank SRAM derate is missing (section 4.4).

The SRAMs have a typical view only, so every path through them is an
estimate.
