======================================
Run flow-check-faults: planted faults
======================================

1 Run
=====

The flow check must fail on each kind of fault that CI is to stop. The run
``make bank-check-faults`` with the flow of commit ``b847016`` takes the placed bank,
plants one fault of each kind with ``tests/cases/check_flow_faults.tcl`` and
``tests/cases/check_flow_unmatched.sdc``, and runs ``flow/check_flow.tcl`` on
the result. The target passes only if the check exits 1 with a finding of
every kind. The faults are listed below.

.. table:: Planted faults

   ==============================================  ===================
   Fault                                           Expected finding
   ==============================================  ===================
   ``set_false_path`` on a port that is not there  sdc
   ``drain_data[5]`` without an output delay       constrained
   west outer SRAM turned R0 onto its neighbour    macros, placement
   one tap cell cut off VDD                        supply
   ==============================================  ===================

2 Result
========

The check failed with seven findings and exit code 1 (``reports/check_faults.rpt``):

::

    FAIL sdc: matches nothing: get_ports no_such_port
    FAIL constrained: check_setup:
        Warning: There is 1 output port missing set_output_delay.
          drain_data[5]
        Warning: There is 1 unconstrained endpoint.
          drain_data[5]
    FAIL macros: g_memory\[0\].u_memory.u_macro (R0) turns its pins away from the core's middle
    FAIL macros: g_memory\[0\].u_memory.u_macro overlaps g_memory\[1\].u_memory.u_macro
    FAIL macros: g_memory\[1\].u_memory.u_macro overlaps g_memory\[0\].u_memory.u_macro
    FAIL placement: check_placement: DPL-0033
    FAIL supply: PHY_EDGE_ROW_1_3_Left_0/VDD is not on a POWER net
    check_flow: 7 failed

On the same bank without the faults it passes with no finding. The
disconnected tap pin is caught by the pin-by-pin walk. ``check_power_grid``
still passes VDD, because a tap's supply pin is not part of the grid's
shapes, so the walk is the part of the check that finds such a pin.
