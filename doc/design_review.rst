============================
Nathdwara-OBF design review
============================

1 Findings
==========

The architecture plan was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it. Only
faults that a case could show were reported. Findings R1 to R13 come from
that review. A second reading of the fixed plan found A and B, each of which
held for the plan. Every fix below is part of the specification. The last
column names the testbench runs (by their ``+test`` argument) and the checks
that now cover each finding.

The findings are listed below.

.. table:: Review findings

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   R1    ``rst_n`` falls just before an edge while       serious   Each handshake output is the AND of its flop    The reset_core run, which asserts ``rst_n``
         ``lane_ready`` and ``lane_valid`` are 1. The              and its domain's reset synchronizer output,     alone in mid-traffic at eleven phases of the
         lane completes the transfer and the group                 so it falls with the reset, also with the       clock, seven of them within 0.5 ns before an
         FIFO's reset drops the update. The same holds             clock stopped. ``m_axi_bready`` is the          edge, and once with the clock stopped, and
         for ``shrink_ready``, the AXI4 valids,                    synchronizer's output itself. The AXI slave     the reset_apb run for ``apb_pready``. Both
         ``m_axi_bready`` and ``apb_pready``.                      is reset with ``rst_n``.                        check that every handshake output is 0 in
                                                                                                                   reset and that no transfer completes.
   R2    A 20 ns core reset during an APB write. The     serious   Four-phase level handshake. Each side takes a   The reset_core, reset_apb and reset_transfer
         APB side answers with an error, then the core             request only after seeing the request low       runs, at the 40 ns minimum and from a random
         leaves reset, still sees the request and                  since its own reset. Held registers have no     start state. reset_transfer lets the core
         performs the write. A held register reset by              reset. The APB side refuses accesses while it   reset fall in each pclk cycle from three
         its own side can change while sampled.                    sees the core in reset. Each reset lasts at     before an APB write or read to six into it,
                                                                   least 40 ns.                                    and asserts both resets together and
                                                                                                                   staggered. Each run makes an access in the
                                                                                                                   first cycle after a reset.
   R3    A full-tile drain with ``m_axi_wready`` low     serious   Each bank's drain sequencer is gated by four    The drain_rate run, which stops a drain of
         for 1,000 cycles fills the staging pair and               drain credits for its buffer at the top.        rows 1,024 to 4,095 three times for 1,000
         the drain buffers. The sequencer cannot stop,                                                             cycles on either write channel, and the
         so rows are lost and their first-touch bits                                                               drain_traffic runs (two seeds), with stalls
         are still cleared.                                                                                        of 200 to 1,500 cycles and error responses
                                                                                                                   in mid-drain. Every drained row is checked
                                                                                                                   against the reference model.
   R4    A second transport register or a fourth add     serious   The register count of every port-to-port path   The trace comparison (``make traces``), which
         stage added after the reference traces exist              is fixed at the 11-edge latency table. Long     records every port at every clock edge of
         moves the first ``m_axi_wvalid`` of a drain               paths are closed between registers, and a new   every testbench run with the current and the
         and the ``lane_ready`` pattern by a cycle.                stage is a change of the specification.         reference combining logic and fails on the
                                                                                                                   first difference, and the latency check
                                                                                                                   (``make latency``, in CI).
   R5    The kit's 256x128 model ORs write data into     serious   The project writes its own models of both       The same_row run, which updates one row in
         the array. Two updates of 1.0 to a fresh row              macros with plain overwrite and names them      every cycle for a while, two fresh rows of
         store +Inf, and four-state simulation leaves              for sign-off.                                   one macro at every distance and a few rows
         X after the first write.                                                                                  of one macro densely, drained and compared
                                                                                                                   with the model, on the RTL, and sign-off's
                                                                                                                   gate simulation of all runs on the bank's
                                                                                                                   synthesized and routed netlists (run
                                                                                                                   route-2).
   R6    An update one cycle behind the drain of its     minor     Both A1 operands of a drain operation are       The drain_traffic runs, which offer updates
         row forwards the drained value and counts the             forced to +0.0.                                 of a short drain's rows 0 to 31 cycles after
         old tile's value twice.                                                                                   its command and accept only the two outcomes
                                                                                                                   that the interface allows.
   R7    ``shrink_ready`` stays high for a cycle after   minor     ``shrink_ready`` falls at the accepting edge    The shrink_edges run, which offers eight
         an acceptance, so a second command is taken               and stays low until the drain's last write      commands back to back, and a second command
         with no storage and its rows never drain.                 beat has been accepted.                         while a one-row drain waits for the slave.
   R8    With the pointer at 2,048 and a pending bound   minor     The outcome is free only for rows from the      The drain_traffic and mixed runs, with
         of 3,071, an update to row 100 was called                 pointer through the pending bound.              updates of every row while drains are
         free although it belongs to the next tile.                                                                pending and rows outside the drain checked
                                                                                                                   exactly.
   R9    At 768 rows a bank, row 4,000 maps to a         minor     Values above 1,024 are not used. At 768 the     The elaboration check in ``obf`` and
         missing macro. At 1,280 or 1,536 the extra                tile would have 3,072 rows, higher rows would   ``obf_bank``, which stops at any
         macros cannot be addressed by 12 bits.                    be counted errors and the pointer would wrap    ``ROWS_PER_BANK`` but 1,024. ``make
                                                                   after 3,071. The value stays at 1,024.          rows-check`` in CI shows it refusing 768.
   R10   A clock gate inferred on a register enable      minor     The test pin of every ICG is tied to            The floorplan and scan check in CI
         with its test pin tied low passes no clock in             ``scan_en``.                                    (``make top-check``), which holds every
         shift.                                                                                                    ICG's test pin to ``scan_en`` at both
                                                                                                                   levels, and the scan shift simulation
                                                                                                                   through every chain (``make scan-check``).
   R11   A base address of 32m + 16 places every         minor     Base bits [4:0] read as 0, and the base is      The shrink_edges run, which writes ones to
         drained row 16 bytes off.                                 sampled when a shrink is accepted.              the low bits of BASE_LO and changes the base
                                                                                                                   during a drain, and the apb run.
   R12   The top's structures come to about 18,300       minor     The unit table carries the recount, and the     The run first-placement, whose record counts
         cells against the estimate of 14,000.                     first synthesis corrects the planned sizes.     28,575 cells at the top.
   R13   ``scan_out`` in ``func``, every scan port in    minor     Delays on the scan ports in both modes, input   The run sdc-early, ``make early`` in CI, and
         ``shift`` and both resets would be                        delays and a ``set_max_delay`` bound on the     the bank's flow check in CI, which fails on
         unconstrained endpoints.                                  resets.                                         an unconstrained endpoint (run
                                                                                                                   flow-check-faults).
   A     ``presetn`` falls near the pclk edge that       serious   The held address and data are loaded one pclk   The reset_apb run, with ``presetn`` falling
         sets the request. The request flop and the                edge before the request is set, the request is  at three phases of each pclk cycle from
         held registers' enables see the reset at                  set only while the APB side is out of reset,    before ``apb_psel`` to after ``apb_pready``
         different times, so the core can take a                   and the held registers stay closed until the    of writes to four registers, checking that
         mixed address and data word.                              acknowledge is seen low.                        each holds the old or the whole new word.
   B     ``lane_ready`` and ``shrink_ready`` fall        minor     The lane sources and the index-fetch unit are   The reset_core, reset_apb and reset_transfer
         asynchronously into a neighbour that may still            specified to be reset with ``rst_n``, and the   runs, whose drivers are reset with ``rst_n``
         be running, so the source's flops can see                 APB master with ``presetn``.                    and ``presetn`` as specified and are checked
         ready inconsistently.                                                                                     to offer no transfer while their reset is
                                                                                                                   low.
   ====  ==============================================  ========  ==============================================  ==============================================

A reading of the landed design, with both levels signed off, found C1 to C8,
which are listed below. Each was fixed at its cause or recorded, and the
commit that fixes it names it.

.. table:: Findings on the landed design

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   C1    ``obf_bank``'s ``drain_row`` output is read     serious   The output and its ten flops a bank are         Every bench run at both levels, and the
         by nothing at the top, so ten flops in each               removed. The top finds a drained row from its   mutants of the whole sign-off run base-1,
         bank serve no function. A mutant that stops               own drain sequence. This is the reason for      in which the ``drain_row`` mutant no longer
         the register survived.                                    the RTL change after freeze.                    exists.
   C2    Flat timing derates the banks' 256x128 SRAMs    serious   Flat timing derates every typical-only macro    ``make flat-timing``, whose judge fails a
         by 5%, while each level's own constraints                 of both levels by 10%.                          report without a derate line for each such
         give every typical-only macro 10%.                                                                        macro.
   C3    The top's hold is +3.9 ps at FF. The top stays  serious   None of the worst hold paths touches a bank;    The run record of the top's worst paths,
         frozen for the change order while the bank's              bank pins keep over 50 ps. The thin paths       with the five worst hold paths before and
         views change under it.                                    were shift paths that detailed routing had      after, and ``make top-paths``.
                                                                   worsened. The top now repairs hold on its
                                                                   extracted wires after routing.
   C4    The README's total of 96,804 cells mixes        minor     The README and the specification give each      The whole sign-off run base-1, and ``make
         synthesized and placed counts.                            level's synthesized and routed counts and the   tile-cells``.
                                                                   routed total of the tile, each with its run.
   C5    The top's SLVT share comes from synthesis.      minor     ``make tile-cells`` measures it on both routed  ``make tile-cells`` in ``make signoff``, and
                                                                   levels and gives the share of the tile.         ``make tile-cells-fault``.
   C6    R9's elaboration check was still to be added.   minor     Added to ``obf`` and ``obf_bank``.              ``make rows-check`` in CI.
   C7    The change order's trace reference was its own  serious   The change order's port traces are compared     ``make eco-traces``, and ``make
         RTL, which compares the revision with itself.             with the frozen loop-closure reference of the   eco-traces-fault``, which plants a stall
                                                                   combining logic with the same patch applied.    in the reference and must fail.
   C8    The upper arm west of ``u_bank0`` holds no      minor     The ten worst setup paths all run from the      The run record of the top's worst paths.
         cells while the lane ingress, group FIFO and              AXI4 ports and the shrink unit into the AXI4
         bank queues crowd the west end of the spine.              master at the east end. A region in the upper
                                                                   arm would shorten none of them, so it was not
                                                                   tried.
   ====  ==============================================  ========  ==============================================  ==============================================

The mutant check of release 1.0 left two survivors in every draw, at both
levels of both revisions. Both change only the drain rate, which no limit
held. They are finding D1, listed below. A survivor that changes only
timing is treated the same way from now on.

.. table:: Finding on the release

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   D1    Top mutant 2 closes a staging memory at every   serious   The specification derives the rate that the     The drain_rate run, which fails on both
         beat (1.3333 rows a cycle), and bank mutant 24            structure delivers: the staging pair turns      mutants, applied by hand, in both revisions
         writes each drained row into its row memory               128 beats in 129 cycles, 1.9845 rows a cycle    (Run mutants: testbench against RTL, section
         (1.8351 rows a cycle). Both pass every run,               (section 4.5). The drain_rate run fails if      6), and the mutant check of the whole
         since the only bound was the interface's floor            rows 512 to 3,584 take more than 1,548 cycles.  sign-off run release-4.
         of one row a cycle, while the integration                 The design is unchanged.
         notes and the tile's schedule rely on the
         delivered rate.
   ====  ==============================================  ========  ==============================================  ==============================================

The speed grade's plan (specification, section 13) was read by a reviewer
who had not written it, against the rest of the specification, the locked
limits of the grade, the released layouts timed at 1.0 ns and the grade's
first layouts, with timing queries of its own. It tried to break each budget.
Its findings G1 to G8 are listed below, and section 13 of the specification
now carries every fix of the text.

.. table:: Findings on the speed grade's plan

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   G1    The bank's 40% and 60% are not met from the     serious   The grade's bank takes 70% of the cycle         ``make boundary-check`` in the grade's
         top's side. At 1.0 ns the top delivered                   outside on both sides, in its constraints and   ``make signoff``, which fails on the base's
         ``u_bank3``'s ``in_data`` 0.57 ns after the               sign-off configuration, and its repair aims     shares (``make grade-boundary-check-fault``),
         mean clock and needed 0.67 ns after                       20 ps beyond zero. A new own check holds every  the grade bank's sign-off and flat timing.
         ``u_bank1``'s ``drain_data``, against 0.40 and            bank pin to those budgets from the top's side.
         0.60 ns. Release-4 at 0.9 GHz showed the same             The released base keeps its shares and is
         (0.66 ns in, 0.70 ns out); flat timing passed             listed open.
         only because each bank needs less.
   G2    The crossing margins quoted at 0.9 GHz          minor     Removed. Section 13.3 gives the top's           Reading, and the boundary check's report.
         (+51.8 and +128 ps) were those of the                     arrivals and needs at the bank pins instead.
         released layouts timed at 1.0 ns, and the
         111 ps cut was then taken from them a second
         time.
   G3    The plan held port registers to 30 ps of the    serious   Section 13.3 gives the limit (the larger of     The clocks and slack checks of the grade
         mean arrival, but sign-off allows the larger              5% and 30 ps, 50 ps at 1.0 ns) and takes        top's sign-off.
         of 5% of the period and 30 ps, 50 ps at                   about 50 ps of derate from each top input's
         1.0 ns. The 55 ps lost on ``wdata_q[14]`` is              budget. The skew fallback is judged again in
         the derate between the late reference clock               section 13.4.
         and the early capture clock on a 0.37 ns
         tree, not skew, and costs every top input.
   G4    The ``m_axi_wready`` class left out its hold    serious   Section 13.4 gives the cause and places hold    The slack check of the grade top's sign-off
         side: hold buffers of 48 to 127 ps stood on               delay on the ``ce_in`` branches. Synthesis      at SS and FF, and the class in the layout
         the trunk shared with the W channel, set by               for 1.0 ns met the class in every layout,       run record.
         the staging SRAMs' ``ce_in``, which needs                 with two buffers still on the trunk, so it
         97 ps of hold at FF, while the 111 ps cut                 stays watched (listed open).
         comes off the setup side alone.
   G5    13.2 missed a failing endpoint,                 serious   13.2 lists the ``ce_in`` class. 13.3 names      The slack check of the grade top's sign-off.
         ``m_axi_wready`` to a staging SRAM's ``ce_in``            ``m_axi_wready`` as the tightest input and
         at -0.9 ps in sign-off, and named                         the shrink and lane inputs after it.
         ``m_axi_awready`` among the tightest inputs,
         which it is not.
   G6    The grade's first bank was two sites wider      minor     The grade's bank keeps the base's core width    The goal of the grade bank's sign-off, and
         (126.576 um, 12,850 um2) and failed its                   of 122.04 um (126.36 x 101.52 um).              the floorplan check.
         outline goal of 12,830 um2.
   G7    The SLVT figures and the adders' fix were       minor     Section 13.4 says the adders closed by          ``make tile-cells`` in the grade's ``make
         stale: placement repair took the bank's                   mapping alone, and 13.5 gives the measured      signoff``.
         SLVT from 7.9% to about 1%, and no Vt swap                shares.
         closed the adders.
   G8    Wording: functional scan ports lose 67 ps,      minor     Corrected in sections 9.4, 13.1 and 13.3.       Reading.
         not 111. Four outputs pass the reset gate.
         Bank outputs in shift take 70% of 10 ns.
         Section 9.4 listed a ``drain_row`` port that
         the bank no longer has. Section 7.4's edge
         counts at 1.0 GHz were not given.
   ====  ==============================================  ========  ==============================================  ==============================================

The reviewer found sound: the arithmetic of every budget table and its
application in the grade's constraints, the crossing bounds of 1,000 ps
(one period at 1.0 GHz), the agreement of the sign-off configurations with
the locked limits, the power and drop estimates against the base's figures
and the locked macro estimates (the grade bank's sign-off later measured
33.97 mW at TT and 0.24%), and the drain rate, which is set in cycles.

The change order of the speed grade (specification, section 14) was read by
a reviewer who had not written it, with the run records of the freeze and of
the change order, the constraints, configurations and scripts, and timing
queries of its own on the frozen grade and the changed bank. It tried to
break each budget. Its findings H1 to H9 are listed below, and section 14
of the specification and the run records carry every fix of the text.

.. table:: Findings on the change order of the speed grade

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   H1    Sections 14.3 and 14.4 took a3_sum to           serious   Section 14.4 describes the loop as section 9.2  The slack check of the obf_bank_1ghz-eco
         forward_sum (+33.6 ps) for the loop and said              does, with its slacks before and after the      sign-off, and make grade-eco-measure, in every
         the loop did not fail. The combining loop of              change, and names a3_sum to forward_sum the     release run.
         section 9.2 (row compares to the stall, the               forwarding path. Section 14.3 says the failing
         FIFO pop and the clock gate) is what the patch            classes are loop paths.
         changes, and it failed in attempt 1 (in_valid
         into the ingress at -40.9 ps, d_row to
         read_pointer at -17.7 ps). Its
         register-to-register margin fell from +142.8
         to +37.9 ps, and in_row to d_row, now the
         bank's worst path, from +37.0 to +21.5 ps.
   H2    The refined in_valid budget left 0.40 ns        minor     Corrected to 0.365 ns in section 14.5 and in    Reading.
         inside in the table and the constraints'                  the change order's bank constraints.
         comment. By the rule of sections 9.3 and 13.3
         it is 1.000 - 0.035 - 0.600 = 0.365 ns.
   H3    The d_row registers were said to be clocked 28  minor     Section 14.5 and the run record give the        Reading, and the full clock paths of the
         ps early. Their clock arrives at 140.6 ps                 derate as the cause; the item about the early   bank's sign-off.
         early and 168.3 ps late, whose midpoint is the            clock is taken out of the run record.
         bank's mean. The 28 ps is the derate between
         the late reference clock and the early capture
         clock, as G3 found at the top, and it costs
         every bank input.
   H4    The boundary check measured every bank pin      minor     The check now takes each bank's reference as    make grade-boundary-check and make
         from the top's mean clock arrival, while a                the clock's arrival at its clock pin plus the   grade-eco-boundary-check, and flat timing (top
         bank's budgets count from its own registers'              bank's own mean from a bank session. Section    to bank hold +52.7 ps at FF).
         mean, 1 to 6 ps later. The earliest input                 14.2 states that shift reaches the bank inputs
         (u_bank1's in_data[78]) keeps 9.0 ps over 25              with the same arrivals.
         ps, not 14.8 ps. Shift was not checked.
   H5    The in_valid refinement is sound for the        minor     Section 14.5 says that the changed bank may be  make grade-eco-boundary-check, which holds the
         frozen top (arrivals 0.178 to 0.468 ns, 132 ps            used only under the frozen grade top, that      frozen top to the new budget.
         margin), but the changed bank no longer meets             shift keeps 70%, and that a patch keeping the
         the grade's bank budget on in_valid: the ECO              routed ingress cones was not tried; the
         rebuilt the ingress cones from synthesis and              integration notes say it too.
         lost 106 ps there. The text did not say so,
         nor that shift keeps 70%.
   H6    Section 14.6 counted 330 added cells as         minor     Section 14.6 gives the measured figures, and    The power and ir checks of the
         including reused gates (they are not), gave               section 14.7 those of the release run.          obf_bank_1ghz-eco sign-off, make
         1.7% growth (it is 0.8%, +149 cells), 128 mux                                                             eco-tile-cells, eco-moves and eco-ir-sum.
         cells (about 255), a rise of SLVT (it fell
         from 10.8 to 10.6%), and the grade bank's drop
         as 0.27% (the frozen bank's is 0.294%, the
         changed bank's 0.311%).
   H7    Section 14 called the change order signed off   minor     Section 14.7 gives the figures of both levels   The release run.
         at both levels while its top's run had been               from the release run, which signed off both,
         stopped, and it named a section 14.8 that did             and names no other section.
         not exist.
   H8    Wording: section 14.3 spoke of one class above  minor     Corrected in sections 12, 14.3 and 14.5 and in  Reading.
         three; two readings of the same path (-40.9               the run record.
         and -42.5 ps) were not reconciled; the scan
         enable's paths were called scan-in paths; +37
         ps belonged to in_row, not in_valid; section
         12 said the 0.9 GHz change order's slack is
         set by the new input from W (it is set by the
         path from A3 through the new mux). The run
         record gave a flat figure for attempt 2,
         counted the clock gate as a register and did
         not say that attempt 4 synthesized again.
   H9    With setup repaired in the mode's case          minor     The comment says so. Lifting the case analysis  The electrical check of the bank's sign-off
         analysis, the ECO's slew repair also runs with            around the slew repair, as the placement        (listed open for a net held constant in both
         scan_en held, against the script's comment. No            repair does, would change the layout and is     modes).
         violation follows: with scan_en free the                  listed open.
         changed bank has no slew, capacitance or
         fan-out violator, and shift passes.
   ====  ==============================================  ========  ==============================================  ==============================================

The reviewer found sound: the top's arrivals of ``in_valid`` and the
per-port binding of the boundary check (a 460 ps budget failed exactly at
``u_bank3``'s ``in_valid``), the refined constraint with its 25 ps least
delay, hold of every bank input at FF in both modes (+20.7 ps at least),
the forwarding path's arithmetic and its select (+301.5 ps), the moved-cell
count, the run record's arithmetic and the frozen files' hashes. It did not
check the typical corner, the top-level sign-off of the change order or the
earlier attempts, whose databases were not kept.

The reviewer's figures at the top were read on the grade's top of the run
freeze-3, whose placement predated the bank's least input delay. The frozen
top was then placed anew (run record "Speed grade, bank inputs' least delay
and the W channel", section 2): on it ``in_valid`` arrives at most 0.394 ns
after the mean clock arrival, and the earliest bank input 36.4 ps after its
bank's mean, 11.4 ps beyond 25 ps. Every finding holds.

The plan of revision B (specification, section 15) was read by a reviewer
who had not written it, with the spare, decap and budget scripts, the
constraints and configurations, the base top's boundary measurement and
the first two layouts of revision B (runs revb-1 and revb-2), on which it
measured reach, chains, clock leaves, hold, track use and budgets with
scripts of its own. Its findings R1 to R8 are listed below, and section 15
carries every fix.

.. table:: Findings on revision B

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   R1    The reach argument did not add up: group        serious   The spare stage tests every kind's cell, not    make revb-spare-check (reach item, 20 um) in
         centres within 17 um and kinds 3.2 um from                the group centre, against 19 um at points       every sign-off of revision B, and the spare
         them give 20.2 um, and points every 2 um add              every 1 um, puts the ties and single kinds in   stage's own report (worst_reach_um).
         up to 1 um. On revb-2, hold1905 in the bank               the middle of the group, and fails when a
         lay 20.5 to 20.8 um from the nearest tie                  point is left unreached (section 15.3).
         cells, rebuffer8202 in the top 20.6 to
         20.9 um, and a bank point 20.5 um from any
         NAND2. The stage's last fallback placed a
         group without testing that it reached the
         point, and the stage never failed on reach.
   R2    The 25 ps least input delay rested on one       serious   The functional inputs take 15 ps, 8.7 ps        make revb-boundary-check (earliest side at
         layout (earliest 34.6 ps). On the re-placed               below the re-placed top's earliest (section     FF) in every sign-off of revision B.
         top of revb-1, u_bank3's rst_n changed at                 15.7).
         23.7 ps after its bank's mean clock arrival,
         1.3 ps inside the budget, so the boundary
         check would fail. Flat hold was still
         +44.9 ps.
   R3    Each tie net is routed as an M2 trunk through   minor     Section 15.4 says so, and that a metal-only     The metal-only change that follows revision B.
         the input pins (366 of 416 pin vias in the                change routes the whole tie net of a group it   Not exercised yet; listed open.
         bank lie mid-trunk), so cutting one input's               touches again, with wires alone.
         wire disconnects the inputs beyond it.
   R4    An AOI21 and an inverter make no hold mux:      minor     Section 15.5 gives the gates: NOR2(en, QN),     Reading.
         the spare flop has only QN, so the hold term              AOI21, a second NOR2 with the reset, and an
         needs NOR2(en, QN).                                       inverter, which one group holds.
   R5    20 um of M3 crosses 556 tracks, not 370, and    minor     Corrected in section 15.3.                      Reading.
         its 3.1 fF adds about 20 ps to an x1 spare
         gate at SS, not 2 ps.
   R6    The bank's own side was given as 333 ps; by     minor     Section 15.7 gives 298, 632 and 265 ps, and     Reading, and the boundary check's budgets file.
         the convention of section 13.3 (period less               says that the boundary check holds the scan
         uncertainty less the outside budget) it is                inputs to the functional inputs' least delay.
         298 ps, the base's inputs kept 632 ps, not
         667 ps. The boundary check holds the scan
         inputs to the functional least delay, not
         to 0 as the text said.
   R7    Expected figures did not match the builds: top  minor     Section 15.8 and 15.5 give the measured         The power, ir and tile-cells figures of the
         chains 430 to 440 flops (not 415 to 425),                 figures of revb-2 and the new counts.           release run.
         bank power at TT +0.03 mW (not +0.2), routed
         tile SLVT about 1.5% (not 4%), top spare
         leakage 0.2 uW at TT (not under 0.1), and
         static drop read 0.23% and 0.30% on two banks
         of the same power.
   R8    Decap cells were said to have source and        minor     Section 15.6 describes the cross-coupled pair   Reading. Listed open: no device-level check of
         drain on one rail (they are a cross-coupled               and says that sign-off's ASAP7 LVS extracts no  the decap cells here.
         pair), and to be traced by sign-off's LVS,                devices, and that the LVS netlist is a
         which on ASAP7 extracts no devices and reads              hand-off file for the integrator's LVS.
         no LVS netlist.
   ====  ==============================================  ========  ==============================================  ==============================================

The reviewer found sound: the lattice and the count table's arithmetic;
every spare cell unchanged from the spare stage to the routed DEF; every
chain within 600 flops; every spare flop an ungated leaf of ``clk`` at the
depth of the other flops (5 in the bank, 8 to 9 in the top), with the skew
reports unchanged; hold on the spare flops' scan paths at FF of at least
13.8 ps against the design's worst of 12.3 ps; M2 to M4 track use over and
beside the groups below that of other cell windows (worst group 64% on M2);
decap cells with M1 shapes only, which block no change above M1; the budget
arithmetic and the sign of the output least delay; the revb-2 top within
every budget; and the decap figures. It did not check the top-level
sign-off of revision B, the typical corner, the exact earliest values of the
bank outputs, shift hold behind the bank's clock gate, or pin access to the
spare outputs.

The plan of revision B1 (specification, section 16) was read by a reviewer
who had not written it, with the RTL patch, the connection list, the
metal-only stage and its reports, and the routed netlists and DEFs of both
revisions. It compared the spare-cell logic with the patched RTL's
equations over every input combination (2^27 and 2^25 cases), and compared
cells, pins and rerouted nets of both revisions with scripts of its own.
Its findings B1 to B6 are listed below, and section 16 carries every fix.

.. table:: Findings on revision B1

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   B1    The stage's shift rows equalled its func rows   serious   Each mode reads the constraints again before    Run revb1-1's placed and routed reports in
         to 0.1 ps (+83.5 ps placed on                             its report, and the flop's QN and every         both modes (section 16.6: +8,973 ps placed in
         ``spare_g020_flop`` D in both), because only              source pin are reported. Section 16.6 gives     shift on the new D). Sign-off's shift mode
         ``scan_en`` was set to 1 while ``clk`` kept               shift setup, and the QN path into the next      of obf-revb1.
         its 1,111 ps period. The QN path into the                 scan input.
         next scan input, which now drives 63 um more
         wire, was reported in neither mode.
   B2    The patched copy's testbench was revision B's,  serious   A testbench patch of revision B1 models the     Bench of obf-revb1 on the RTL and both
         which fails every run with "STATUS reads                  bit, holds the rule on every STATUS read and    netlists (gatesim), and its mutants, in
         00000004 with unlisted bits set", and no                  adds directed cases of every rule (section      sign-off. CI runs its bench.
         check held the rules of DRAIN_DONE.                       16.8).
   B3    The stage printed its antenna and routing       minor     The stage stops on any antenna violation and    Run revb1-1: 0 antenna violations, 28
         counts and went on whatever they were, and                on any marker on a touched net, and section     markers, none on a touched net. Sign-off's
         the plan did not state the antenna rule.                  16.5 states the layer-jump rule.                routing and antenna checks.
   B4    Section 16.9 set the stage's +120.8 ps          minor     Section 16.9 compares the flow's final timing   Sign-off of obf-revb1 (section 16.10).
         against sign-off's +129.6 ps. The flow's                  of both revisions.
         final timing gives +122.9 ps for revision B
         and +122.7 ps for revision B1.
   B5    The busy flag's next state was said to come     minor     Section 16.4 names ``shrink_valid`` and         Reading.
         from the lane and AXI ports. Its input ports              ``m_axi_wready``.
         are ``shrink_valid`` and ``m_axi_wready``.
   B6    The net count named ``_10597_`` twice and       minor     Section 16.5 counts 7 tapped nets, 10 spare     Reading.
         gave 9 spare outputs for 10. The make file's              outputs and 2 tie nets. The comment gives
         comment said M2 to M4 for a limit of M5.                  M5. Section 16.1 lists V8.
         Section 16.1 left V8 out.
   ====  ==============================================  ========  ==============================================  ==============================================

The reviewer found sound: the same 44,218 cells and masters in both
revisions, with exactly the 18 listed pin changes; the spare-cell logic of
both changed flop inputs equal to the patched RTL; the reset's polarity and
synchronous use; the flop's clock leaf, scan enable and chain position
unchanged; every used group's tie net reaching its remaining inputs; the tap
distances and the figures of section 16.6 against the stage's reports;
slew, capacitance and routing markers; and exactly 19 rerouted nets, all
touched. It did not check whether the two 63 um nets could be held to M2 to
M5 by a layer limit on the touched nets alone, the M1 mask, or sign-off.

A reading of release 1.4 against sign-off's settings and the run records
found U1 to U3, listed below.

.. table:: Findings on release 1.4

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   U1    The README's rows "Power at SS" and the         minor     Every power figure in the README, the           Reading, and the configurations, none of which
         integration notes' "Power at SS, top" give                integration notes, the specification and the    sets ``[power] corner``.
         sign-off's power as a slow-corner figure.                 run records names its corner: sign-off's at
         Sign-off's power check runs at TT (0.70 V,                TT, the flow's own drop analysis of the placed
         25 C) unless ``[power] corner`` names another             top at SS. Macro power that fed a drop
         corner, and no configuration does, so the                 analysis is called an estimate.
         bank's 30.6 mW, 0.5 mW of it leakage, is a TT
         figure. No sign-off run measured power at SS
         or FF.
   U2    A second draw of mutants (seed 2) on revision   serious   A bench of its own, run as an extra bench of    Seed 2's draw on the base top: 27/30 and 18/20
         B1's copy left four survivors in the APB slave            every top whose RTL takes it, adds an APB       before, 29/30 and 20/20 after; the default
         and lane ingress and one in the update                    response hold test, a write cut by presetn      draw 30/30 and 20/20 (run record "Mutants of
         counter, which was called unreachable, with no            with a slow core clock, and UPDATE_COUNT        draw seed 2"). make mutant-checks: the
         test added.                                               across the carry out of bit 15. The update      proof, a reachable mutant refuted, and three
                                                                   counter's survivor is reachable (65,536         faulty copies caught.
                                                                   updates) and is now caught. The lane ingress
                                                                   survivor is proved equivalent.
   U3    Revision B1's clearing-write sweep finds the    serious   Five faulty copies with shared faults were      make revb1-shared-fault: the bench fails on
         edge at which DRAIN_BUSY falls through                    made. Two passed, so nine rounds that move an   all five copies and passes on revision B1's
         BOUND_ERROR, so a fault shared by STATUS bits             AXI_ID write across a one-row drain's           RTL (run record "Revision B1", section 4).
         0 and 2 could pass its bound-error rounds.                acceptance were added to revision B1's
                                                                   testbench patch, which tie the edge to a
                                                                   second register.
   ====  ==============================================  ========  ==============================================  ==============================================

A reviewer who did not write section 17 read it with the statement of
work and revision C's patch, flow, configurations and working-tree results
(run lp-1), and reran the gate timing of the routed bank and the power table
on revision B's runs. Its findings C1 to C14 are listed below. Section 17
carries every fix, and no finding called for a change of the design.

.. table:: Findings on revision C

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   C1    The staging SRAMs' gates cost the top most of   serious   Section 17.4 gives the top's gate and macro     Sign-off of obf_lp (+38.9 ps at SS in func)
         its setup margin, and section 17 did not say              timing and section 17.6 the expected margin.    and flat timing (+38.8 ps) in run lp-1 and in
         so: the path from m_axi_wready to a staging               No change to the design: the path meets its     the release run.
         SRAM's ce_in keeps +38.9 ps (revision B +163.9            budget, and a registered superset of the
         ps), since the tree builder clocks the gate               accesses as the gate's enable is named as the
         early and the macro's clock pin lands at 382              way to move the gate late in the tree.
         ps against the inputs' reference of 434 ps.
   C2    Section 17.4 said the gate's clock pin arrives  serious   Section 17.4 describes the early gate and the   Sign-off of obf_bank_lp: the enables keep 166
         with the registers'. In the routed bank it                buffer behind it, with routed latencies and     to 546 ps of setup at SS.
         arrives at about 101 ps against 164 ps, and               the cost in ps: about 60 ps of clock and the
         the macro's clock pin behind the gate and a               gate's 41.5 ps setup in place of the macro's
         BUFx12f at 171 to 173 ps; the registers' 160              50 ps.
         to 173 ps was the tree builder's estimate
         before routing.
   C3    The task's candidate of gating pipeline         serious   Section 17.3 gives it a row: up to 2.04 mW a    Reading against the measurement tables of
         registers that load only with a valid update              bank and 1.57 mW in the top's lane ingress,     section 17.2.
         had no row, though the datapath registers and             with its cost in the adder's cycle.
         adder stages are the bank's largest flop
         groups after the SRAMs.
   C4    The recoveries of the measures not taken were   minor     Section 17.3 states the formula (held share     Reading; the figures come from make lp-power-
         given without working, and three candidates               times the power of the flops and of the clock   report on revision B's runs.
         shared one row.                                           buffers above them) and gives each candidate a
                                                                   row of its own with its cost.
   C5    Section 17.5 said the change from revision B    minor     Section 17.5 says both levels are synthesized,  Section 17.8 and the release run's figures.
         is the six gates alone, and 17.6 that they add            placed and repaired anew, and counts the
         a few microwatts. A BUFx12f stands behind each            buffers. Section 17.8 gives the figures that
         gate, the gates and buffers draw about 27 uW              moved, the boundary margin among them.
         in the bank, and both levels are laid out
         anew.
   C6    The expected figures gave power alone, and the  minor     Section 17.6 gives ranges for setup, hold,      Section 17.8 against 17.6.
         forecast of a lower drop was wrong for the                cells, SLVT share and drop per level, and the
         bank (0.195% to 0.224%). The top's formula                formula's inputs at two decimals.
         mixed rounded and unrounded inputs.
   C7    The cycle-exactness argument rests on the       minor     Section 17.4 names the model and says that      The trace comparison of all 12 runs and sign-
         project's macro model, which holds its read               revision C keeps idle edges from the macro in   off's gate-level runs.
         data on an edge without chip enable. The kit's            functional mode, while in shift and capture
         model drives it unknown.                                  every edge passes as in revision B.
   C8    The whole recovery rests on the abstract        minor     Section 17.2 calls the recovery an estimate on  Reading.
         Liberty's flat 1.345 pJ a clock edge, which a             the locked metric.
         compiled SRAM would not draw on idle edges.
   C9    Revision C's clock tree stage matched no SRAM   minor     The stage fails unless every SRAM clock pin is  make lp-cts-fault fails the stage on revision
         master at all, so an SRAM left on the clock               driven by a clock gate through buffers alone.   B's placed bank; run lp-1 reports 4 and 2
         net would pass it, and no other check counts a                                                            gated SRAM clock pins.
         gate per SRAM.
   C10   The class table of section 17.2 mixed the       minor     Section 17.2 says which rows add up to what,    Reading against sign-off's figures.
         Liberty part with the locked estimates, and               and gives 12.2 mW.
         the top's flops and clock buffers were given
         as 12.0 mW for 12.2 mW.
   C11   The flow's estimate at placement put revision   minor     Section 17.5 drops the total, labels the        Reading.
         B's bank at 31.0 mW, near sign-off's 30.6 mW              cells' column, and explains the top's gap by
         by chance, since the cells are about 2.5 times            the estimate's gate activity.
         sign-off's at the default activity; the top's
         saving of 3.06 mW against 4.46 mW was not
         explained.
   C12   The gate slacks of section 17.4 came from the   minor     Section 17.4 gives sign-off's slacks, the slew  Sign-off of obf_bank_lp in run lp-1.
         flow's extraction, and the SRAM clock pins'               of 26 to 27 ps at SS and the hold of at least
         slew and the macros' data-pin hold were not               +17.5 ps at FF.
         given.
   C13   Facts strung on colons, a table without an      minor     Rewritten.                                      Reading.
         introducing sentence, a configuration comment
         that referred to the specification and ran to
         91 characters, and an unused name in the power
         table script.
   C14   The bank's drop-in check was never seen to      minor     make lp-dropin-fault moves a pin of each        make lp-dropin-fault fails at both levels;
         fail, and the top configuration of revision C             level's LEF, and obf_lp.toml runs the mutant    sign-off of obf_lp with its extra bench.
         lacked the mutant bench of the other tops.                bench.
   ====  ==============================================  ========  ==============================================  ==============================================

2 Found sound
=============

The review recomputed these items and found no fault: per-row order and
forwarding at every same-row distance, the SRAM port never serving a read and
a write in one cycle, the change order needing no new flop, the 11-edge
latency, the credit loop against eight credits, one row a cycle through the
staging pair, the 4 KB burst split, the floorplan width and bank utilization,
the spine's routing capacity, the pin counts against the edge lengths, the
logic budget of about 1.02 ns with the SRAM timing, and the IR split. These
were planned figures. The latency, the sustained and drain rates, the
placement slack and the top's static drop have since been measured, and the
specification gives them in section 12. The bank came out taller and
narrower than planned, so the outline grew as the plan allowed, and the
specification gives the new figures in section 8.
