===================================================
Run sdc-early: both SDCs under sign-off's early run
===================================================

1 Run
=====

Both levels' constraints were read by ``signoff run CONFIG --early``, the
bank on its placed DEF and the top on its synthesized netlist with the bank's
views, at commits ``3a5dde3`` to ``4198ca7``. The configurations were
scratch copies in the build folder, written for this run only: each included
its locked limits, named the committed SDC for the modes ``func`` and
``shift``, and listed the SRAMs and the bank as macros.

2 Findings and fixes
====================

The first runs failed as listed below. Each row gives the fix that followed.

.. table:: Early-run findings

   ===========================================  =================================================
   Finding                                      Fix
   ===========================================  =================================================
   exceptions: three ``set_max_delay`` lines    a reason comment on the line next to every
   without a reason (top)                       exception, not only above its group
   derate: the banks taken as typical-only      a typical view of the bank beside the slow and
   (top)                                        fast ones, so that all three corners are given
   input and output delay, driver, load: no     ``[[timing.port]]`` entries in each level's own
   ``[[timing.port]]`` entry (both levels)      configuration (``flow/README.rst``, section 4)
   scan ports in ``func`` with a 0 ns budget:   40% of the clock's period in both modes, as the
   "max above 0" (top)                          bank's scan ports have
   ===========================================  =================================================

3 Result
========

With the fixes and the port entries, both levels read clean:

::

    obf_bank  PASS lock, placement (taps), exceptions, constrained, sdc 20 of 20
    obf       PASS lock, exceptions, constrained, sdc 21 of 21
              note: timed by set_max_delay alone, with no port budget: presetn, rst_n

The early run leaves out slack, clock latencies, reference pins and what the
port delays count from, which only a whole run on a routed layout judges. The
scratch configurations are not part of the project: the port entries must go
into ``signoff/obf_bank.toml`` and ``signoff/obf.toml`` when they are written.
