=======================================================
Run record: speed grade, the released layouts at 1.0 ns
=======================================================

1 Run
=====

The routed 0.9 GHz layouts of run release-4 (``5811f7f``) were timed with the
speed grade's constraints, which differ from the base's only in the 1.0 ns
functional period. Nothing was rebuilt. Three views were taken:

* the flow's timer on each routed level with its own extraction, every
  failing setup endpoint listed by class (``make grade-measure`` at
  ``8f3a01a``, with ``GRADE_MEASURE_BUILD`` set to the release-4 build
  folder);
* flat timing of the top with its four banks, in both modes at both corners
  (the same target);
* sign-off's timing checks on each level, run as
  ``signoff run signoff/obf_bank_1ghz.toml -D build=RELEASE_BUILD --only
  slack,clocks,electrical,sdc`` and the same for ``obf_1ghz`` with the bank's
  routed views.

2 Results
=========

Hold, clock slews, the electrical limits and the shift mode passed in every
view. Setup in ``func`` failed in four classes, two in each level. The table
below gives them at SS from the flow's timer.

.. table:: Failing setup classes at 1.0 ns, flow's timer

   ====================================================================  ========  =========  =========
   Class (start to end)                                                  WNS       TNS        Endpoints
   ====================================================================  ========  =========  =========
   Bank, ``a2_aligned`` to ``a3_sum``                                    -17.9 ps  -28.0 ps   3
   Bank, ``a2_subtract`` to ``a3_near_shift``                            -14.9 ps  -24.5 ps   3
   Bank, ``a2_subtract`` to ``a3_sum``                                   -13.6 ps  -13.6 ps   1
   Bank, ``a1_operand_b`` to ``a2_aligned``                              -12.9 ps  -52.4 ps   5
   Bank, ``a2_aligned`` to ``a3_near_shift``                             -9.4 ps   -16.1 ps   3
   Top, ``m_axi_wready`` to ``u_axi_master.wdata_q``                     -49.9 ps  -118.5 ps  3
   Top, ``u_shrink.first_q`` to ``u_axi_master.next_address_q``          -38.9 ps  -182.0 ps  7
   ====================================================================  ========  =========  =========

Sign-off's timer, with its own extraction, agreed on the classes:

.. table:: Sign-off's timing checks at 1.0 ns

   ======================  ==============================================================
   Level                   Result
   ======================  ==============================================================
   ``obf_bank_1ghz``       slack failed: setup -14.2 ps, 12 of 7,951 endpoints, TNS -54.3 ps;
                           hold +11.0 ps; electrical, clocks and sdc passed
   ``obf_1ghz``            slack failed: setup -45.6 ps, 11 of 15,092 endpoints, TNS
                           -295.9 ps; the bank view's min_period -17.9 ps on each bank;
                           electrical passed
   ======================  ==============================================================

Flat timing read setup at -38.2 ps with a TNS of -749.7 ps over 70 endpoints,
the top's ten and the bank's fifteen in each of the four copies. Flat hold was
+9.4 ps at FF and shift setup +414.9 ps.

3 Diagnosis
===========

The bank's classes are all inside the FP32 adders between A1 and A3.
Synthesis had built those stages just fast enough for 1.111 ns, so at 1.0 ns
they are 10 to 18 ps long with mostly RVT cells.

The worst top path runs from ``m_axi_wready`` (550 ps outside, counted from
the mean clock arrival) through the port buffer, a hold buffer of 48 ps, the W
channel's advance logic and two rebuffers with fan-outs of 25 and 41 into the
data mux of ``wdata_q[14]``. Its capture clock came 55 ps before the mean.
The shrink class is a ripple adder and an incrementer chain in series, 0.95 ns
from the clock pin of ``first_q[1]`` to the data pin of
``next_address_q[36]``.

These classes and their planned fixes are in the Nathdwara-OBF
specification, section 13.
