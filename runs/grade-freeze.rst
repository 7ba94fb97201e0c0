=====================================================================
Run record: speed grade, bank inputs' least delay and the W channel
=====================================================================

1 Purpose
=========

Before the speed grade is frozen for its change order, two changes were
tried on it: a least input delay for the bank's functional inputs, derived
from the routed top (specification, section 14.2), and hold delay on the
staging SRAMs' ``ce_in`` branches alone, off the W channel's trunk (finding
G4 of the design review). Every run below was built in the working tree of
the commits named, with ``make grade-bank-layout grade-top-gds`` in its own
folder, and judged with the flow's timer on its extraction at SS (setup) and
FF (hold). Sign-off judged the kept layouts.

2 Runs
======

.. table:: Layout runs before the freeze

   ==========  ===================================  ==============================================  ===============
   Run         Change                               Result                                          Kept
   ==========  ===================================  ==============================================  ===============
   freeze-1    the bank's functional inputs take    bank +33.9 ps (release-5: +3.5), hold +12.8 ps  yes
               a least delay of 25 ps in both       (+13.2); 1,477 buffers (1,728); top +2.5 ps on
               modes (``d576fd3``)                  the W channel
   freeze-2    a buffer of its own before each      no change: both ``ce_in`` pins already have a   no
               staging SRAM's ``ce_in`` ahead of    driver of their own (an AO21 of fan-out 1), so
               hold repair, after the tree and at   the layout equals freeze-1's
               global route (trial)
   freeze-3    the top's repair aims 20 ps beyond   top +11.5 ps, W channel +18.0 ps, ``ce_in``     yes
               zero, as the bank's does             +11.5 ps; 433 hold buffers (490), SLVT 3.5%
               (``6ede76f``)                        (2.1%)
   ==========  ===================================  ==============================================  ===============

3 Bank inputs' least delay (freeze-1)
=====================================

The routed top of release-5, timed at FF with the routed bank's fast view
(``make grade-boundary-check``, earliest side), changed no bank input earlier
than 35.0 ps after the mean clock arrival (``u_bank3``'s ``rst_n``); the next
were 37.9 ps (``u_bank1``'s ``in_data[66]``) and 47.1 ps. The grade's bank
takes 10 ps less, 25 ps. Hold repair then left the two buffers of about
60 ps off the inputs, and ``in_row[1]`` to ``u_ingress.d_row``, the class of
the released bank's +4.9 ps, kept +37.0 ps. No class failed. The grade bank's
sign-off of this layout (working tree at ``d576fd3``): setup +36.3 ps,
hold +12.6 ps, every check passed but the record check, whose setup figure
had moved from 0.0049 to 0.0363 ns.

4 The W channel (freeze-2 and freeze-3)
=======================================

With the freeze-1 bank the top's worst path ran from ``m_axi_wready`` to
``u_axi_master.wdata_q[9]`` (+2.5 ps), through ``hold8405`` (46 ps at SS) on
the trunk and ``hold8914`` (29 ps) before the register. Both kept 54.2 and
59.3 ps of hold slack at FF after routing, and the ``ce_in`` branch, with two
buffers of its own, 45.5 ps: global-route repair had padded the trunk for
hold that the routed wires did not need.

Freeze-2 gave each ``ce_in`` pin a buffer of its own before hold repair. Both
pins already had one: each is driven by an AO21 of fan-out 1 from placement
on, and the shared part of the cone lies before it (``read_buffer_q``'s 17
loads, the advance term ``_30719_``, and ``m_axi_wready`` itself). Nothing
changed, so the trial was dropped and its script removed. Hold delay on the
branch alone cannot serve either, because the ``ce_in`` path keeps only
+11.5 to +12.7 ps of setup with its own two buffers: ``m_axi_wready`` has a
window of 0 to 550 ps outside, and the SRAM wants 50 ps of hold.

Freeze-3 has the top's repair aim 20 ps beyond zero, for the reason given
for the bank: repair builds each path just fast enough for what it is given.
The W channel gained 9 to 15 ps, and its worst path is now the ``ce_in``
class (+11.5 ps). One hold buffer stays on the trunk (``hold8869``, 49 ps at
SS), with 47.9 ps of hold slack at FF: the over-padding at global route is
listed open. The grade top's sign-off of this layout with the freeze-1 bank
(working tree at ``d576fd3``): setup +14.0 ps, hold +12.0 ps, 169.9 mW;
every check passed but the record check (cell area 5,410.6 against
5,546.8 um2 recorded) and the level check, which read the bank run's FAIL of
its record check.

5 Boundary of the frozen grade
==============================

``make grade-boundary-check`` on the frozen top (freeze-3) with the frozen
bank's views (freeze-1):

.. table:: Bank pins from the frozen top's side

   ===============  ==========================================  ==============================================
   Side             Worst pin and value                         Margin
   ===============  ==========================================  ==============================================
   latest, SS       ``u_bank3/scan_in[6]`` at 643.4 ps          56.6 ps to 700 ps
   latest, SS, out  ``u_bank0/scan_out[8]`` needs 642.7 ps      57.3 ps to 700 ps
   earliest, FF     ``u_bank1/in_data[78]`` at 39.8 ps          14.8 ps beyond 25 ps
   earliest, FF     ``u_bank3/drain_data[96]`` needs 3.6 ps     3.6 ps beyond 0 ps
   ===============  ==========================================  ==============================================

``make grade-boundary-check-min-fault`` (inputs' least delay 150 ps) failed
with four banks over budget, and ``make grade-boundary-check-fault``
(400 and 600 ps) with seven entries over budget, as they must.

6 Frozen grade
==============

The grade's routed bank (freeze-1) and top (freeze-3) are the change order's
start. SHA-256 of their files:

.. table:: Frozen grade

   =============================  ================================================================
   File                           SHA-256
   =============================  ================================================================
   ``1ghz/obf_bank/6_final.def``  ``96f25c3769d3c2c27741464ed7850bc4a20187f941b4020269e72f89549bc7ba``
   ``1ghz/obf_bank/6_final.v``    ``b7a36255480a29ba6c9f62780fbd209cafa0bb227571982c94e4500c33a5aa6a``
   ``1ghz/obf/6_final.def``       ``4c39886c8d1fedae92e4d91ac57c192d8c48f044e1368378e56ed8b5302e5c32``
   ``1ghz/obf/6_final.v``         ``fa64f5682ff1e3babfcb358221e50311f497633896671f3f7f39e861c510aeb7``
   =============================  ================================================================

In the same working tree the base's and the 0.9 GHz change order's DEFs and
netlists were rebuilt and are byte for byte those of release-4 and
release-5 (bank DEF ``17388dab1a66``, top DEF ``eafaca9be65d``, changed bank
DEF ``43267cb548a6``).
