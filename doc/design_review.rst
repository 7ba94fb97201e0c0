============================
Nathdwara-OBF design review
============================

1 Findings
==========

The architecture plan was reviewed before any design work by readers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show.
Findings R1 to R13 come from that review. A second reading of the fixed plan
found A and B, each of which held for the plan. Every fix below is part of
the specification. Coverage marked "to be added" is not yet in the
repository.

The findings are listed below.

.. table:: Review findings

   ====  ==============================================  ========  ==============================================  ==============================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================================
   R1    ``rst_n`` falls just before an edge while       serious   Each handshake output is the AND of its flop    The reset runs, which assert each reset alone
         ``lane_ready`` and ``lane_valid`` are 1. The              and its domain's reset synchronizer output,     in mid-traffic at several clock phases, also
         lane completes the transfer and the group                 so it falls with the reset, also with the       within the output budget before an edge, and
         FIFO's reset drops the update. The same holds             clock stopped. The AXI slave is reset with      check that no handshake completes
         for ``shrink_ready``, the AXI4 valids,                    ``rst_n``.                                      (to be added).
         ``m_axi_bready`` and ``apb_pready``.
   R2    A 20 ns core reset during an APB write. The     serious   Four-phase level handshake. Each side takes a   The reset runs during APB writes and reads,
         APB side answers with an error, then the core             request only after seeing the request low       at the minimum length, from a random start
         leaves reset, still sees the request and                  since its own reset. Held registers have no     state and in each cycle of the transfer, and
         performs the write. A held register reset by              reset. The APB side refuses accesses while it   an access in the first cycle after each reset
         its own side can change while sampled.                    sees the core in reset. Each reset lasts at     (to be added).
                                                                   least 40 ns.
   R3    A full-tile drain with ``m_axi_wready`` low     serious   Each bank's drain sequencer is gated by four    The back-pressure drain run, with long
         for 1,000 cycles fills the staging pair and               drain credits for its buffer at the top.        ``m_axi_awready`` and ``m_axi_wready`` low
         the drain buffers. The sequencer cannot stop,                                                             and error responses in mid-drain, checking
         so rows are lost and their first-touch bits                                                               every row against the model (to be added).
         are still cleared.
   R4    A second transport register or a fourth add     serious   The register count of every port-to-port path   The trace comparison of the restructured RTL
         stage added after the reference traces exist              is fixed at the 11-edge latency table. Long     with the first RTL on every testbench run,
         moves the first ``m_axi_wvalid`` of a drain               paths are closed between registers, and a new   and the latency check (11 edges, limit 12)
         and the ``lane_ready`` pattern by a cycle.                stage is a change of the specification.         (to be added).
   R5    The kit's 256x128 model ORs write data into     serious   The project writes its own models of both       The repeated-update run, in which many
         the array. Two updates of 1.0 to a fresh row              macros with plain overwrite and names them      updates to one row are drained and compared
         store +Inf, and four-state simulation leaves              for sign-off.                                   with the model, on RTL and netlists
         X after the first write.                                                                                  (to be added).
   R6    An update one cycle behind the drain of its     minor     Both A1 operands of a drain operation are       A directed run of an update right behind a
         row forwards the drained value and counts the             forced to +0.0.                                 drain of its row, accepting only the two
         old tile's value twice.                                                                                   outcomes that the interface allows
                                                                                                                   (to be added).
   R7    ``shrink_ready`` stays high for a cycle after   minor     ``shrink_ready`` falls at the accepting edge    The back-to-back shrink run (to be added).
         an acceptance, so a second command is taken               and stays low until the drain has issued its
         with no storage and its rows never drain.                 last row.
   R8    With the pointer at 2,048 and a pending bound   minor     The outcome is free only for rows from the      The drain runs with concurrent updates below
         of 3,071, an update to row 100 was called                 pointer through the pending bound.              the pointer, checked exactly (to be added).
         free although it belongs to the next tile.
   R9    At 768 rows a bank, row 4,000 maps to a         minor     At 768 the tile has 3,072 rows, higher rows     An elaboration check of the parameter, and a
         missing macro. At 1,280 or 1,536 the extra                are counted errors and the pointer wraps after  run with out-of-range rows if 768 is chosen
         macros cannot be addressed by 12 bits.                    3,071. Values above 1,024 are not used.         (to be added).
   R10   A clock gate inferred on a register enable      minor     The test pin of every ICG is tied to            The scan shift simulation through every
         with its test pin tied low passes no clock in             ``scan_en``.                                    chain, and the floorplan and scan check in CI
         shift.                                                                                                    (to be added).
   R11   A base address of 32m + 16 places every         minor     Base bits [4:0] read as 0, and the base is      An APB run writing ones to the low bits, and
         drained row 16 bytes off.                                 sampled when a shrink is accepted.              a drain after a change of base (to be added).
   R12   The top's structures come to about 18,300       minor     The unit table carries the recount, and the     The first synthesis run record (to be added).
         cells against the estimate of 14,000.                     first synthesis corrects the planned sizes.
   R13   ``scan_out`` in ``func``, every scan port in    minor     Delays on the scan ports in both modes, input   The early sign-off run and the flow's
         ``shift`` and both resets would be                        delays and a ``set_max_delay`` bound on the     unconstrained-endpoint check in CI
         unconstrained endpoints.                                  resets.                                         (to be added).
   A     ``presetn`` falls near the pclk edge that       serious   The held address and data are loaded one pclk   A testbench run with ``presetn`` falling in
         sets the request. The request flop and the                edge before the request is set, the request is  each pclk cycle of an APB write, checking
         held registers' enables see the reset at                  set only while the APB side is out of reset,    that the register holds either the old or the
         different times, so the core can take a                   and the held registers stay closed until the    new word (to be added).
         mixed address and data word.                              acknowledge is seen low.
   B     ``lane_ready`` and ``shrink_ready`` fall        minor     The lane sources and the index-fetch unit are   The reset runs, whose drivers are reset with
         asynchronously into a neighbour that may still            specified to be reset with ``rst_n``, and the   ``rst_n`` and ``presetn`` as specified
         be running, so the source's flops can see                 APB master with ``presetn``.                    (to be added).
         ready inconsistently.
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
are planned figures. The runs that measure them are recorded as they are
made.
