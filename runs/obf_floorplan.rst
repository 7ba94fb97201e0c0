=====================================
Top floorplan, grid and placement
=====================================

The top was floorplanned and placed with ``make top-check top-ir top-image``
from a clean archive of commit ``3ec15f0`` (4 threads, pinned), on the bank
abstract that the same build wrote. Timing is at the slow corner on
placement estimates with ideal clocks, and the drop rests on estimated
macro power, so every figure below is an estimate.

1 Outline
=========

The bank's abstract came out at 126.25 x 101.52 um, taller and narrower than
planned. The die's lower half must hold the bank row and a 30 um spine, so
the height sets the outline and the bank row leaves a drain column of about
133 um. The figures are listed below.

.. table:: Outline at 3ec15f0

   =============================  =====================
   Figure                         Value
   =============================  =====================
   Bounding box                   535.68 x 267.84 um
   Bounding box area              143,476 um2
   L (three quarters of it)       107,607 um2
   Notch                          267.84 x 133.92 um
   Spine                          30.24 um
   Channels between banks         10.79 um
   Rows after macros and halos    47,406 um2
   =============================  =====================

2 Grid
======

The first grid fed the cells from M5 straps at 10.8 um and carried the
supply on 1.6 um M8 and M9 straps at 21.6 um. With bumps on a 43.2 um
checkerboard it dropped 3.6% on VDD, worst at ``u_bank0`` and at the rails
east of the staging SRAMs. A run with M8 and M9 made ten times less
resistive read 1.2%, so the two top layers carried most of the drop: at
about 0.35 ohm a square they are no better than M7. The fix packs M8 and M9
to a 6.48 um pitch (half their area), halves the M5 pitch and puts M7 straps
at 5.4 um over the banks.

.. code-block:: text

   Net              : VDD
   Total power      : 1.54e-01 W
   Worstcase IR drop: 6.82e-03 V
   Percentage drop  : 1.16 %

The runs before and after are compared below. The first two ran on the
working tree between ``e88eef2`` and ``6172087``, the last at ``3ec15f0``.

.. table:: Static drop from the M9 bumps

   ==========================================  ========  ========
   Grid                                        VDD       VSS
   ==========================================  ========  ========
   M5 10.8 um, M8 and M9 1.6 um at 21.6 um     3.62%     3.44%
   M5 5.4 um, M7 5.4 um over the banks         3.10%     3.07%
   and M8 and M9 1.6 um at 6.48 um             1.16%     1.26%
   ==========================================  ========  ========

The limit at the top is 2% a rail. The banks draw 30 mW each and the
staging SRAMs 4 mW each in this estimate, and the cells take an input
activity of 0.1. The analysis takes the cells' power at SS (0.63 V, 100 C),
so the report's total power is the macro estimates plus the cells' power at
SS.

3 Placement
===========

The worst setup slack is +68.6 ps and the total negative slack 0, with
34,178 standard cells placed (5,224 um2, taps included) in 47,406 um2 of
rows. The worst paths carry the bank's scan outputs to the top's ports in
functional mode: 270 ps from the bank's clock to its ``scan_out`` pin, then
about 250 um on two small buffers from the north edge of ``u_bank3`` to the
pins under the drain column, against an output budget of 444 ps. The first
functional paths follow at +105 ps, the 40-bit AXI address increment from
``m_axi_awready`` with its 550 ps input budget, which is logic-deep rather
than long. The crossbar's transport into ``u_bank3``, about 350 um along the
spine, keeps 205 ps. A trial global route of an earlier placement used 11%
of the tracks with 7 overflows on M6.

4 Not checked
=============

The clock tree, routing, hold and sign-off's early run were not run on the
top. The router treats the notch as an obstruction and marks each shrink pin
on the inner edges, although OpenROAD's own checker found none on such pins
in a small test.
