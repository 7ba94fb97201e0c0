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
               modes (``d576fd3``)                  the W channel, on the old top placement
   freeze-2    a buffer of its own before each      no change: both ``ce_in`` pins already have a   no
               staging SRAM's ``ce_in`` ahead of    driver of their own (an AO21 of fan-out 1), so
               hold repair, after the tree and at   the layout equals freeze-1's
               global route (trial)
   freeze-3    the top's repair aims 20 ps beyond   top +11.5 ps, W channel +18.0 ps, ``ce_in``     see freeze-5
               zero, as the bank's does             +11.5 ps, on the old top placement
               (``6ede76f``)
   freeze-4    freeze-1's top placed anew with the  top +20.6 ps (``ce_in``), W channel +78.7 ps,   no
               new bank's views (trial)             SLVT 4.5%
   freeze-5    freeze-3's top placed anew with the  top +22.1 ps (``ce_in``), W channel +80.8 ps,   yes
               new bank's views (``d9f10be``)       SLVT 2.4%; equal to release-7's top
   ==========  ===================================  ==============================================  ===============

The runs freeze-1 and freeze-3 rebuilt the top from its clock tree on. Its
placement was still that of release-5, made with the bank's placed views
from before the least input delay, because the placement's stage hash did
not name those views. A clean build (release-7) placed the top anew and
gave another layout. The stage now hashes the views (``d9f10be``), and
freeze-4 and freeze-5 are the clean builds without and with the repair
margin.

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

4 The W channel (freeze-2 to freeze-5)
======================================

On the old placement with the freeze-1 bank, the top's worst path ran from
``m_axi_wready`` to ``u_axi_master.wdata_q[9]`` (+2.5 ps), through
``hold8405`` (46 ps at SS) on the trunk and ``hold8914`` (29 ps) before the
register. Both kept 54.2 and 59.3 ps of hold slack at FF after routing, and
the ``ce_in`` branch, with two buffers of its own, 45.5 ps: global-route
repair had padded the trunk for hold that the routed wires did not need.

Freeze-2 gave each ``ce_in`` pin a buffer of its own before hold repair. Both
pins already had one: each is driven by an AO21 of fan-out 1 from placement
on, and the shared part of the cone lies before it (``read_buffer_q``'s 17
loads, the advance term ``_30719_``, and ``m_axi_wready`` itself). Nothing
changed, so the trial was dropped and its script removed. Hold delay on the
branch alone cannot serve either, because the ``ce_in`` path keeps only
+11.5 to +22.1 ps of setup with its own two buffers: ``m_axi_wready`` has a
window of 0 to 550 ps outside, and the SRAM wants 50 ps of hold.

Freeze-3 has the top's repair aim 20 ps beyond zero, for the reason given
for the bank: repair builds each path just fast enough for what it is given.
On the old placement the W channel gained 9 to 15 ps. Placed anew with the
new bank's views, the W channel keeps about 80 ps with or without the
margin, and no hold buffer stands on its worst path; the ``ce_in`` class is
the top's worst. The margin gains 1.5 ps there and 2.1 ps on the W channel,
and the top's SLVT share falls from 4.5% to 2.4%, so it is kept (freeze-5).
The grade top's sign-off in release-7 gives the frozen top's figures.

5 Boundary of the frozen grade
==============================

``make grade-boundary-check`` on the frozen top (freeze-5) with the frozen
bank's views (freeze-1), each bank pin measured from its own bank's mean
clock arrival (``891c3f1``):

.. table:: Bank pins from the frozen top's side

   ===============  ==============================================  ==============================================
   Side             Worst pin and value                             Margin
   ===============  ==============================================  ==============================================
   latest, SS, in   ``u_bank0/scan_in[5]`` at 631.8 ps              68.2 ps to 700 ps
   latest, SS, out  ``u_bank0/scan_out[9]`` needs 641.4 ps          58.6 ps to 700 ps
   earliest, FF     ``u_bank1/in_data[119]`` at 36.4 ps             11.4 ps beyond 25 ps
   earliest, FF     ``u_bank2/drain_data[83]`` needs 4.4 ps         4.4 ps beyond 0 ps
   ===============  ==============================================  ==============================================

The banks' own means lie 3.4 ps before to 1.6 ps after the top's. ``make
grade-boundary-check-min-fault`` (inputs' least delay 150 ps) failed with
four banks over budget, and ``make grade-boundary-check-fault`` (400 and
600 ps) with seven entries over budget, as they must.

6 Frozen grade
==============

The grade's routed bank (freeze-1) and top (freeze-5) are the change order's
start. SHA-256 of their files:

.. table:: Frozen grade

   =============================  ================================================================
   File                           SHA-256
   =============================  ================================================================
   ``1ghz/obf_bank/6_final.def``  ``96f25c3769d3c2c27741464ed7850bc4a20187f941b4020269e72f89549bc7ba``
   ``1ghz/obf_bank/6_final.v``    ``b7a36255480a29ba6c9f62780fbd209cafa0bb227571982c94e4500c33a5aa6a``
   ``1ghz/obf/6_final.def``       ``fbad9661c8cbe8621821b88a72015659ee30419248553308636dcae4927799f9``
   ``1ghz/obf/6_final.v``         ``222f2c99917a804b60c3cac82f031b8646faf0f4a1a3d0df6731decb132904db``
   =============================  ================================================================

The release run release-7 built the same four files from a clean checkout.
The base's and the 0.9 GHz change order's DEFs and netlists are byte for
byte those of release-4 and release-5 (bank DEF ``17388dab1a66``, top DEF ``eafaca9be65d``, changed bank
DEF ``43267cb548a6``).
