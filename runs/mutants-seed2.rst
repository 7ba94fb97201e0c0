===========================================================
Run record: mutants of draw seed 2 and the mutant testbench
===========================================================

1 Runs
======

The mutant check of the top was run on the base RTL with the draw of seed 2,
which differs from the default draw. The testbench left five survivors. A
second testbench of the same top, ``obf_mutant_tb``, was written from the
interface document and the specification (section 7.3) for them. It drives
the ports of ``obf`` alone and has three runs, named in the table of
section 3. The commands were:

.. code-block:: sh

   signoff run signoff/obf.toml --only mutants --seed 2 -j 4 --out build/u2/before
   signoff run signoff/obf.toml --only mutants --seed 2 -j 4 --out build/u2/after
   signoff run signoff/obf.toml --only mutants -j 4 --out build/u2/default

The first run is without the new testbench and the other two are with it.
The draw of seed 2 is the same in both of its runs. Each run took about six
minutes. The results are given in the table below.

.. table:: Mutants caught on the base top

   ===================  ===============  ===============  ===============
   Draw                 All              Control          Verdict
   ===================  ===============  ===============  ===============
   seed 2, before       27 of 30         18 of 20         PASS
   seed 2, after        29 of 30         20 of 20         PASS
   default, after       30 of 30         20 of 20         PASS
   ===================  ===============  ===============  ===============

The bars are 26 of 30 and 14 of 20. With the default draw the testbench
alone catches every mutant, and the new testbench adds none. Sign-off counts
the second testbench for the mutant and coverage checks but not at a release,
where the figures of the testbench alone (27 of 30 and 18 of 20 for seed 2)
apply.

2 Survivors
===========

The five survivors of seed 2 and the outcome of each are listed below.

.. table:: Survivors of seed 2

   ======  ===========================  ================================================  ========  ========================
   Mutant  Place                        Change                                            Before    After
   ======  ===========================  ================================================  ========  ========================
   2       rtl/obf_apb_slave.sv:125     ``acknowledge_sync`` inverted where it loads      survived  caught by apb_hold and
                                        ``error_q`` in the wait state                               crossing
   7       rtl/obf_lane_ingress.sv:64   ``tail_marker_q`` stuck at 0 in ``tail_live``     survived  survived, proved equal
                                                                                                    (section 2.4)
   14      rtl/obf_counter.sv:50        ``all_ones_q[2]`` of ``u_update_count``           survived  caught by count_wrap
                                        inverted
   99      rtl/obf_apb_slave.sv:119     ``error_q`` inverted where the load state         survived  caught by apb_hold,
                                        holds it                                                    crossing and count_wrap
   100     rtl/obf_apb_slave.sv:144     ``load`` inverted as the enable of                survived  caught by crossing
                                        ``held_write_data_q``
   ======  ===========================  ================================================  ========  ========================

2.1 Mutants 2 and 99: APB response values between responses
-----------------------------------------------------------

The APB slave changes ``apb_prdata`` and ``apb_pslverr`` only at the edge
at which ``apb_pready`` rises, and clears them in the APB reset. Mutant 2
loads the core's error flag at each edge of the wait state before the
acknowledge is seen, so ``apb_pslverr`` takes the new access's value two
``pclk`` cycles early. Mutant 99 inverts ``apb_pslverr`` in the load state.
Both give the right value once ``apb_pready`` is 1, which is all that the
testbench reads.

The apb_hold run alternates accesses that end with an error and accesses
that end normally, with core and APB resets between and inside them, and
checks at every falling ``pclk`` edge that both outputs keep the last
response's values while ``apb_pready`` is 0 (0 after an APB reset). Each
access is also checked against the register map. The other two runs keep
the same check on their accesses. The mutant check names the crossing run,
whose first access already fails on mutant 99::

   mismatch at 687.700 ns: prdata 0x00000000 pslverr 1 changed while pready was 0, last response 0x00000000 0

The interface document (section 3.4) gives these outputs as valid while
``apb_pready`` is 1 and says nothing of other cycles. The testbench holds
the RTL to what it does, so the rule should be added to that section.

2.2 Mutant 100: held write data loaded outside the load cycle
-------------------------------------------------------------

With the enable inverted, ``held_write_data_q`` follows ``apb_pwdata`` at
every ``pclk`` edge but the load edge. The core takes the held word three
``clk`` edges after the request rises, 3.3 ns at 900 MHz, long before the
next ``pclk`` edge, and the APB master holds ``apb_pwdata`` through the
access. At the specified clocks no port can show the mutant.

The crossing run therefore runs ``clk`` at 7 ns, below a third of the
``pclk`` rate, which the register handshake of specification section 7.3 is
built to stand. Each of eight trials writes BASE_LO, then starts a second
write and asserts ``presetn`` 1 to 8 ns after the edge at which the request
rises. The master, reset with ``presetn``, drives other write data at
once. The core then takes the held word after the next ``pclk`` edge, and
BASE_LO must read the old or the new value (interface document, section
2.2). On the RTL every trial was done whole. On the mutant BASE_LO takes
the master's other data::

   mismatch at 1093.700 ns: trial 0: BASE_LO reads 0xdfffffe0 after a cut write of 0x20000000 over 0x10000000

2.3 Mutant 14: carry flag of UPDATE_COUNT
-----------------------------------------

The counter adds the carry of its low byte to the higher bytes through
registered all-ones flags. The mutant inverts the flag of bits 23 to 16, so
when the count passes 0x0000FFFF bits 31 to 24 are incremented as well.
The mutant is reachable: 65,536 updates reach it. The count_wrap run sends
four updates a cycle, each lane to its own bank and each group to the next
macro so that nothing stalls, reads UPDATE_COUNT at 0x0000FFFC and at
0x00011170, then clears it and reads 0. The run takes 17,500 cycles::

   mismatch at 20333.700 ns: read of 0x020 gave pslverr 0 data 0x01011170, expected 0 and 0x00011170

2.4 Mutant 7: tail marker of the lane ingress
---------------------------------------------

``tail_live`` is read only in ``write_head = ready_q & head_done &
!tail_live``. The mutant differs from the RTL only where ``ready_q`` is 1,
the head is done and the tail holds a drain marker and no update. That state
cannot be reached. A marker enters the tail only while the head is live and
not done, and the head then stays live at the next edge, because it keeps
its own marker or takes the tail's entry. ``ready_q`` is registered as
"not both head and tail live", so it is 0 whenever the tail holds a marker.

``tests/mutants/prove_lane_ingress.sh`` proves this with a miter of the RTL
module and a patched copy, on abc pdr through SymbiYosys (9 s). Both copies
start from the all-zero state, which is the reset state of every control
flop, and every input, ``reset_n`` included, is free in every cycle. The
script also runs the same proof on a reachable mutant (``head_marker_q``
stuck at 0 in ``head_live``), which must fail. It fails at step 4::

   prove: tail_marker (tests/cases/mutant_tail_marker.patch): PASS, expected PASS
   prove: head_marker (tests/cases/mutant_head_marker.patch): FAIL, expected FAIL

The sign-off proof of the whole top stopped without a verdict, so the
mutant stays a survivor of the draw.

3 Mutant testbench
==================

The runs of ``obf_mutant_tb`` are listed below with their simulation times
in the mutant check's build.

.. table:: Runs of the mutant testbench

   ==========  ============  ==========  ===============================================
   Run         Core clock    Wall time   Checks
   ==========  ============  ==========  ===============================================
   apb_hold    +period_ns    0.010 s     responses against the register map, response
                                         hold, accesses in a core reset, a write cut
                                         by ``presetn``
   crossing    7 ns          0.004 s     eight cut BASE_LO writes, response hold
   count_wrap  +period_ns    0.037 s     UPDATE_COUNT at 65,532 and 70,000 updates and
                                         after a clearing write, response hold
   ==========  ============  ==========  ===============================================

Each run ends with BENCH PASS or BENCH FAIL and has a watchdog of 400 us.
The twelve runs of the testbench took 4.2 s in the bench check and 24.5 s
in the mutant check's build, so both testbenches stay under 40 s together.

The ``[[extra_bench]]`` table was added to every top configuration: the base
top, revision B, the 1.0 GHz grade, the change order at both clocks and
revision B1. The grade differs from the base in clocks and constraints, the
change order in the combining logic of the bank, and revision B1 in one
STATUS bit, which the testbench does not read. The design, bench and
coverage checks (``--only design,bench,coverage -j 4``, 49 to 84 s each)
passed on each, with the change order and revision B1 run on patched copies
made by ``make eco-src`` in a build folder. The bench check runs the
testbench alone, and the coverage check ran the three new runs, which each
ended in BENCH PASS.

``tests/mutants/bench_faults.sh`` (35 s) builds the testbench on the RTL
and on three faulty copies made from patches in ``tests/cases/``. Every run
passes on the RTL, and each fault fails the run that is meant for it. The
count fault changes the counter module, so all five counters carry it. The
results are listed below.

.. table:: Faults of the mutant testbench

   ==============================  ==========  ===========
   Patch                           Run         Result
   ==============================  ==========  ===========
   mutant_apb_error_toggle         apb_hold    BENCH FAIL
   mutant_apb_held_data            crossing    BENCH FAIL
   mutant_count_flag               count_wrap  BENCH FAIL
   ==============================  ==========  ===========

4 What was not checked
======================

No gate-level run of the new testbench was made. The response hold rule of
section 2.1 is not in the interface document. The crossing run uses a core
clock outside the specified 900 MHz, and no other ratio of the two clocks
was tried. The proof of section 2.4 covers the lane ingress module alone.
The mutant check with the new testbench was run on the base top only, and
the other configurations ran only the design, bench and coverage checks.
