# Nathdwara-OBF

Nathdwara-OBF is the output buffet of a sparse-dense tile in a recommendation
accelerator. It adds FP32 partial products from four update lanes into an
output tile of 4,096 rows of four FP32 values, and drains finished rows over a
256-bit AXI4 write master when the tile's index-fetch unit sends a shrink
command. Configuration and counters sit behind APB on a clock of their own.
The block is built in ASAP7 for 0.9 GHz at SS, 0.63 V, 100 C, in two levels:
the top `obf` and the bank partition `obf_bank`, which is hardened once and
placed four times.

![Routed top: the L outline with u_bank0 mirrored above the spine, u_bank1 to u_bank3 below it and the staging SRAMs in the drain column](doc/images/obf_routed_small.png)

This is release 1.6. It delivers seven implementations of one design: the
base at 0.9 GHz; the change order at 0.9 GHz, which extends the combining
match to the write stage without a new flop and is built as a scripted ECO
on the base's routed bank (`eco/`); the speed grade at 1.0 GHz, the base's
RTL re-implemented for a 1.0 ns core clock with the base's outline and pins;
the change order at 1.0 GHz, the same patches built as a scripted ECO on the
grade's frozen routed bank; revision B, the base's RTL laid out anew at
0.9 GHz in the base's outline and pins as the database for a new tapeout,
with spare cells and decap designed in and bank port budgets that the top
meets; revision B1, a metal-only change of revision B's top that adds
STATUS bit DRAIN_DONE on revision B's spare cells, in wires and vias of M2
to M7 alone; and revision C, revision B laid out again for power with a
clock gate on every SRAM, which draws 23.9 mW a bank and 122.4 mW for the
top with its banks at TT on the sustained workload, 22% and 20% below
revision B. Every implementation carries the mended AXI4 write master, and
every top is laid out again with it; the banks are those of release 1.5.
One `make release-signoff` (`make signoff` with a memory log) from a clean
checkout of `3d7e9ba` with an empty build folder and an empty HOME (run
release-14, `runs/release-14.rst`) rebuilt all seven to GDS and gave
SIGNOFF PASS for all thirteen configurations, each compared with the
sign-off record, with the outline, change-order, metal-only and power
goals, and every own check of every implementation passed. The figures
below are that run's. Commits after `3d7e9ba` change documents and run
records only.

Changes since release 1.5 (run release-12 at `216d3a0`):

- The AXI4 write master no longer holds a burst's first beat until the
  burst's write address is accepted. Its open-burst count takes the load of
  the address register, which raises AWVALID, so a slave that waits for
  WVALID before it asserts AWREADY, or takes data before the address, no
  longer stops the drain, and AWVALID of each burst still rises no later
  than WVALID of its first beat (`runs/axi-master.rst`).
- Every implementation carries the mend. Every top was laid out again and
  signed off anew with its record rows written again; the six banks are
  byte for byte release 1.5's.
- A new extra bench of every top configuration, `tb/obf_axi_slave_tb.sv`,
  drains the whole tile into both kinds of slave and checks every beat.
  `make axi-bench-faults` (in `make signoff` and CI) sees both of its runs
  time out on the old master. The locked testbench was copied again: it
  checks a beat that the slave takes while its drain's first address is
  still offered.
- The speed grade's and revision C's tops run a budget stage that holds
  them to their banks' port budgets (`flow/budget_eco.tcl`, specification
  section 9.4). Laid out again, revision C's top missed its latest budget
  by 30.1 ps and the grade's its earliest by 1.6 ps; `make
  lp-budget-fault` shows the stage refusing a top that still misses one.
- Revision B1's metal-only change was made again on revision B's new top,
  with the same 18 pins on 10 spare cells, the register-block taps found by
  function (`make revb1-find-taps`) and the decode side in `spare_g009`.
- Scan shift runs on the final routed netlists of both levels of every
  implementation, not on the placed ones.
- The interface and register model and the integration notes list the
  inputs that pass logic before their first flip-flop, and give reset
  lengths and error windows at other clock frequencies, clock stops, the
  address wrap, the `clk` edges of register writes and events, and the
  shortest refused APB access.

The sign-off is the installed `signoff` command, and only its SIGNOFF PASS
counts as signed off. The four tools of the flow (synthesis, place and route,
simulation, equivalence), their versions and the step each runs are in
`tools/README.rst`.

The base revision was frozen at `e8176cf`, and its RTL changed after that
only for the AXI4 master's mend (`a9e020c`), which rebuilt its top; its
bank's layout is byte for byte the frozen one. Since the freeze the base's
testbench also gained a step of NaN and infinite updates through the
forwarding paths (`0305933`, `runs/mutants.rst`), the drain_rate run's bound
on the drain rate (`e0a0dd2`) and the locked check of beats taken ahead of
their address. The RTL was first frozen at `8f20c0b` and changed after
that for the design review's finding C1 and for the AXI4 master's mend.

## Targets and results

Each figure names its run; `runs/` holds a record of each run that decided
something and `runs/runs.csv` the table of layout runs. Timing and power
through the SRAMs rest on their typical-only views, so those paths are
estimates. Every figure in the tables comes from run release-14 at
`3d7e9ba`, except those marked CI, which come from `make ci`. In the clean
checkout the lock check had no locked files to compare (`signoff lock` in
the working tree passes), so it counts as not applicable.

The first table gives the four implementations that release 1.2 delivered,
whose banks are unchanged and whose tops carry the mended AXI4 master. Limits are those of the 0.9 GHz revisions; the
1.0 GHz ones differ only where the row says so.

| Target | Limit | Base | Change order | Speed grade (1.0 GHz) | Change order at 1.0 GHz |
|---|---|---|---|---|---|
| Sign-off, bank | SIGNOFF PASS | PASS, 28 checks passed, 6 not applicable | PASS, 29 passed, 5 not applicable | PASS, 28 passed, 6 not applicable | PASS, 29 passed, 5 not applicable |
| Sign-off, top | SIGNOFF PASS | PASS, 29 passed, 5 not applicable | PASS, 29 passed, 5 not applicable (the base's own top files) | PASS, 29 passed, 5 not applicable | PASS, 29 passed, 5 not applicable (the grade's own top files) |
| Core clock setup | >= 0 at SS, 1.111 ns (1.0 ns) | bank +96.8 ps, top +134.3 ps | bank +54.4 ps, top +134.3 ps | bank +36.3 ps, top +50.3 ps | bank +24.2 ps, top +50.3 ps |
| Hold | >= 0 at FF | bank +11.0 ps, top +7.9 ps | bank +15.4 ps, top +7.9 ps | bank +12.6 ps, top +7.2 ps | bank +12.6 ps, top +7.2 ps |
| Flat timing across both levels | >= 0 | +93.2 and +10.4 ps (func); shift +491.6 and +10.4 ps | +40.5 and +10.4 ps; shift +491.3 and +10.4 ps | +37.4 and +8.8 ps; shift +426.5 and +8.8 ps | +35.7 and +8.8 ps; shift +425.9 and +8.8 ps |
| Top against the bank's port budgets | every bank pin within its budget, latest at SS, earliest at FF |  |  | at least 70.3 ps and 4.9 ps left with the budget stage (`make boundary-check`) | at least 69.8 ps and 5.3 ps left, `in_valid` at 0.60 ns |
| Clock slew at registers | <= 60 ps (typical) | bank 26.2 ps, top 24.9 ps | bank 26.2 ps, top 24.9 ps | bank 25.5 ps, top 25.4 ps | bank 25.6 ps, top 25.4 ps |
| Power at TT |  | bank 30.6 mW, top with banks 153.1 mW | bank 30.7 mW, top 153.2 mW | bank 34.0 mW, top 170.1 mW | bank 34.1 mW, top 170.7 mW |
| Static IR drop | bank <= 1%, top <= 2%, sum <= 3% a rail | 0.24%, 1.59%, sum 1.83% | 0.24%, 1.59%, sum 1.84% | 0.29%, 1.77%, sum 2.06% | 0.31%, 1.77%, sum 2.08% |
| DRC, LVS | none | 0 at both levels | 0 at both levels | 0 at both levels | 0 at both levels |
| Outline goal | bank <= 12,830 um2, top <= 143,480 um2 | bank 12,828 um2, top 143,477 um2 | the same outline (frozen) | the base's outline | the same outline (frozen) |
| Drop-in | the base top's outline and pins | | the base's top | LEF equal to the base's in outline and all 1,142 pins (`make grade-dropin`) | the grade's top |
| Frozen against its start | ports, pins, outline, clock tree | | bank: no change; top: the base's routed top itself | | bank: no change; top: the grade's routed top itself |
| Base cells moved or removed | <= 300 | | 148 (1 moved, 147 removed; 376 added, 26 resized) | | 183 (2 moved, 181 removed; 330 added, 74 resized) |
| Equivalence with the RTL | proved | placed bank (CI) | changed bank EQUIVALENT | sign-off's equivalence and RTL checks | changed bank EQUIVALENT |
| Sustained updates | >= 2.0 a cycle | 2.8254 | 2.8130 | 2.8236 | 2.8368 |
| Drain rate | >= 1.0 row a cycle; 1.9845 derived from the structure | 1.9845 | 1.9845 | 1.9845 | 1.9845 |
| Write-stage stalls (same_row run) | 0 in a change order | 138 | 0 | as the base | 0 |
| Final tile | bit-identical | | 12 of 12 runs equal to the base's (`make eco-tiles`, CI) | | the same patches and testbench |
| Port traces | equal to the reference | 12 of 12 (`make traces`, CI) | 12 of 12 against the patched reference (`make eco-traces`, CI) | the base's RTL | the change order's RTL |
| Latency, lane port to SRAM write | <= 12 edges | 11 | 11 | 11 | 11 |
| Coverage | as the limits | lines 100%, branches 99.6% (top), 100% (bank) | the same | the same | the same |
| Mutants caught, all and control | >= 85%, >= 70% | 30/30 and 20/20 at each level | bank 30/30 and 20/20, top 29/30 and 20/20 | 30/30 and 20/20 at each level | bank 30/30 and 20/20, top 29/30 and 20/20 |
| Cells, synthesized | size bars 52,000 (bank), 28,000 (top) | bank 17,097, top 28,635 | bank 17,198 | bank 17,107, top 29,060 | bank 17,316 |
| Cells, routed | statement of work: about 118,000 in the tile | bank 18,943, top 36,681, tile 112,453 | bank 19,172, tile 113,369 | bank 19,197, top 36,815, tile 113,603 | bank 19,346, tile 114,199 |
| SLVT share, routed | <= 32% of cells | bank 1.5%, top 1.9%, tile 1.6% | tile 1.6% | bank 10.8%, top 5.8%, tile 9.2% | bank 10.6%, tile 9.1% |
| Scan | full scan, chains <= 600 flops | 57 chains, longest 431 flops; every chain of both routed levels shifts | every chain shifts | every chain shifts | every chain shifts |
| Control outputs after reset | never unknown | none unknown in 4,147 samples (STATUS read after reset too) | the same | the same | the same |
| Channels between partitions | <= 12 um | every pair passes `make top-check` | the same floorplan | every pair passes `make top-check` | the same floorplan |

Revision B is the base's RTL at the base's limits, revision B1 its
metal-only change and revision C its relayout for power with the SRAM clock
gates, so their results are given beside the base's in a table of their
own. Revision C's limits are the base's with a power goal at each level.

| Target | Limit | Base | Revision B | Revision B1 | Revision C |
|---|---|---|---|---|---|
| Sign-off, bank and top | SIGNOFF PASS | PASS, PASS | PASS, 28 checks passed, 6 not applicable; PASS, 29 passed, 5 not applicable | revision B's bank; top PASS, 30 passed, 4 not applicable | PASS, 28 checks passed, 6 not applicable; PASS, 29 passed, 5 not applicable, power goals included |
| Core clock setup | >= 0 at SS, 1.111 ns | bank +96.8 ps, top +134.3 ps | bank +9.2 ps, top +55.4 ps | bank +9.2 ps, top +55.3 ps | bank +22.8 ps, top +106.2 ps (staging SRAM enable from `m_axi_wready`) |
| Hold | >= 0 at FF | bank +11.0 ps, top +7.9 ps | bank +12.2 ps, top +10.1 ps | bank +12.2 ps, top +10.2 ps | bank +13.4 ps, top +10.5 ps |
| Flat timing across both levels | >= 0 | +93.2 and +10.4 ps (func); shift +491.6 and +10.4 ps | +14.3 and +10.8 ps (func); shift +432.0 and +10.8 ps | +14.3 and +10.9 ps (func); shift +432.1 and +10.9 ps | +14.6 and +11.7 ps (func); shift +508.5 and +11.7 ps |
| Bank port budgets | revision B: 778 ps outside each side, inputs no earlier than 15 ps, outputs held 15 ps | 40% and 60%, not met from the top's side | every pin within its budget: at least 62.5 ps left on the latest side, 5.3 ps on the earliest (`make revb-boundary-check`) | every pin within its budget: at least 62.5 ps left latest, 5.3 ps earliest (`make revb1-boundary-check`) | every pin within revision B's budget with the budget stage: at least 33.9 ps left latest, 10.2 ps earliest (`make lp-boundary-check`) |
| Power at TT | revision C: bank <= 27.5 mW, top with banks <= 138.0 mW | bank 30.6 mW, top with banks 153.1 mW | bank 30.6 mW, top with banks 153.6 mW | bank 30.6 mW, top with banks 153.6 mW | bank 23.9 mW, top with banks 122.4 mW (goals 27.5 and 138.0 mW) |
| Static IR drop | bank <= 1%, top <= 2%, sum <= 3% a rail | 0.24%, 1.59%, sum 1.83% | 0.20%, 1.59%, sum 1.79% | 0.20%, 1.59%, sum 1.79% | 0.23%, 1.24%, sum 1.47% |
| DRC, LVS | none | 0 at both levels | 0 at both levels | 0 at both levels | 0 at both levels |
| Outline goal, drop-in | bank <= 12,830 um2, top <= 143,480 um2; the base's outline and pins | bank 12,828 um2, top 143,477 um2 | the same outline; top LEF equal to the base's in outline and all 1,142 pins, bank LEF in size and all 296 pins (`make revb-dropin`) | revision B's outline; top LEF equal to revision B's (`make revb1-dropin`) | revision B's outline; both LEFs byte for byte revision B's (`make lp-dropin`) |
| Spare groups | every standard-cell region; a spare of each kind within 20 um of every register and gate | none | bank 23, top 142 groups; worst reach 18.4 um (bank), 18.9 um (top) (`make revb-spare-check`) | 10 spare cells used in `spare_g020` and `spare_g009`; unused spares as in revision B (`make revb1-spare-check-changed`); reach left up to 24.1 um near the two groups | revision B's groups; worst reach 18.4 um (bank), 18.8 um (top) (`make lp-spare-check`) |
| Spare cells | about 1 to 2% of each level's cells | none | bank 253 (1.3%), top 1,562 (4.2%), tile 2,574 (2.3%), ties aside | as revision B, 10 of them used | as revision B |
| Spare connections | inputs tied in their group, outputs unloaded, flops on the tree and in chains | none | every input on its group's TIELO, no output loaded, 165 flops on the `clk` tree and in chains | every listed pin on its new net, every other spare pin as before, each used group's tie net reaching its tied inputs | as revision B |
| Decap | gaps filled with decap ahead of plain filler | plain filler | bank 10,588 cells, 21.4 pF; top 142,482 cells, 500 pF; 2.5 uW of leakage over the tile at TT | as revision B (no cell changed) | bank 10,702 cells, 21.9 pF; top 142,757 cells, 501 pF |
| Equivalence with the RTL | proved | placed bank (CI) | placed bank with its spares EQUIVALENT (also CI) | routed top against the patched RTL, sign-off's equivalence and RTL checks | placed bank with its spares EQUIVALENT to revision C's RTL (also CI); routed levels in sign-off |
| Bench rates | >= 2.0 updates, >= 1.0 rows a cycle | 2.8254, 1.9845 | 2.8254, 1.9845 | 2.8254, 1.9845 | 2.8254, 1.9845 |
| Latency, scan, reset check | <= 12 edges; every chain shifts; no unknown output | 11 edges; 57 chains, longest 431; 4,147 samples | 11 edges; 57 chains, longest 440; 4,147 samples | 11 edges; 57 chains, longest 440; 4,147 samples | 11 edges; 57 chains, longest 440; 4,147 samples |
| Mutants caught, all and control | >= 85%, >= 70% | 30/30 and 20/20 at each level | 30/30 and 20/20 at each level | 30/30 and 20/20 | 30/30 and 20/20 at each level |
| Cells, routed | statement of work: about 118,000 in the tile | bank 18,943, top 36,681, tile 112,453 | bank 19,126, top 38,579, tile 115,083, of which 3,042 spare and tie cells | as revision B: cells added, removed, resized and moved 0 | bank 19,023, top 38,783, tile 114,875, of which 3,042 spare and tie cells |
| SLVT share, routed | <= 32% of cells | tile 1.6% | tile 1.2% | tile 1.2% | tile 1.8% |
| Metal-only change | no cell added, removed, moved or resized; only M2 to M7 and V1 to V6 | | | cells 0 added, 0 removed, 0 resized, 0 moved; 19 nets rerouted, all touched; masks changed M2 to M7 and V1 to V6, M1 and base layers unchanged (`make revb1-mask-check`) | |
| STATUS bit DRAIN_DONE | set as DRAIN_BUSY falls, RW1C, sticky | | | every directed step and sweep of the patched testbench passes; 13 faulty copies of the RTL caught | not carried: the base's STATUS |
| SRAM clock gates | revision C: every SRAM behind a clock gate, test enable on `scan_en` | | | | 4 in the bank, 2 at the top, all with SE on `scan_en` (`make lp-top-check`); the clock tree stage fails on an ungated SRAM (`make lp-cts-fault`) |
| Port traces | equal to the reference | 12 of 12 (`make traces`, CI) | the base's RTL | | 12 of 12 on revision C's RTL (`make lp-traces`) |

![Revision C's routed top](doc/images/obf_lp_routed.png)

![Revision C's routed bank, the four row SRAMs at the sides and the logic between them](doc/images/obf_bank_lp_routed.png)

![Revision B1's top with its ten used spare cells and 19 rerouted nets marked, whole and around the change](doc/images/obf_revb1_change.png)

![Revision B's routed top with its 142 spare groups in green](doc/images/obf_revb_spares.png)

![Revision B's routed bank with its 23 spare groups in green](doc/images/obf_bank_revb_spares.png)

## What is open

- `signoff/pending` is empty: no target is missed.
- Revision B's top holds spare cells of 4.2% of its cells, over the intended
  1 to 2%: its rows hold 0.8 cells per um2 against the bank's 3.7, so the
  20 um reach costs it more groups (specification, section 15.3). The bank
  holds 1.3% and the tile 2.3%.
- Revision B1's two wires between its groups, 47 and 49 um long, climb to
  M6 and M7 where the register block's column is taken on M3 and M5, so
  twelve masks change (M2 to M7, V1 to V6), not the eight that M2 to M5
  would need. The global route keeps
  the new wires to M5, but the router offers no layer limit on the touched
  nets alone, and limiting the whole detailed route cut off other nets' pins
  (run record "Revision B1", section 1).
- Sign-off's `[frozen] layers` holds the listed layers unchanged, so
  `obf_revb1.toml` lists the layers that must stay (V7, M8, V8, M9), not
  those the change may use. It cannot hold M1: it counts each new V1 via's
  M1 enclosure, which lies inside the spare cell's pin, as an M1 change.
  The mask check holds the M1 mask instead, and found it unchanged. Its
  start is revision B's routed DEF, since sign-off's reader does not load
  the flow's database.
- After revision B1, four spare kinds lie up to 24.1 um from the logic
  near the two used groups (beyond the 20 um of revision B), since both
  groups gave up their inverters and one its AOI21 and flop, the other its
  OAI21.
- Every top but the base's has its worst setup path at SS from
  `m_axi_wready` to a staging SRAM's `ce_in`: +50.3 ps in the speed grade,
  +55.4 ps in revisions B and B1 and +106.2 ps in revision C. The figure
  rests on the macro's typical-only timing view.
- The speed grade's and revision C's tops meet their banks' budgets through
  the budget stage, which resized 10 cells in revision C and put 194 BUFx2
  on 70 `drain_data` paths of the grade: a BUFx2 beside the cell it feeds
  adds only a few ps at FF, so some pins took four. A delay cell sized to
  the need would take fewer cells. Revision B's top has no such stage and
  met its budgets by +62.5 ps and +5.3 ps (run awm-1), so a top placed
  anew for it could miss them, and only the boundary check would show it
  (design review, R2).
- Revision C's saving rests on the SRAM Liberty's flat 1.345 pJ at every
  clock edge, enabled or not, which the locked metric uses. A compiled SRAM
  that gates its own clock would save far less. Only the SRAM clock gates
  were laid out; the other measures of specification section 17.3 are
  estimates from the measurement and were not tried.
- The testbench finds the edge at which DRAIN_BUSY falls through the ports
  alone. Revision B1's clearing-write sweep now ties it to an AXI_ID write,
  which takes it that every register write is served at the same core
  cycle after its setup edge; a fault that moved the drain's sampling of
  AXI_ID together with the STATUS bits would still pass.
- The AXI4 slave bench's check that `shrink_ready` returns within eight
  cycles of a drain's last beat, and its check of each write response's
  deadline, have not been seen to fail, and its check that AWVALID rises no
  later than the first beat's WVALID was seen to fail only on a stricter
  copy of the bench, not on a faulty RTL. Its first slave asserts AWREADY
  in every cycle with WVALID; one that refuses some of them was tried once
  and not kept.
- The mutant bench's `crossing` test runs `clk` at 7 ns, outside the
  specified 0.9 GHz, since at 0.9 GHz no port shows the held write data's
  enable. Sign-off counts an extra bench in `make signoff` but not at
  `--release`.
- Nothing here checks the decap cells' devices: sign-off's ASAP7 LVS traces
  metal to cell pins and extracts no devices, and the decap capacitance and
  leakage come from simulation of the kit's schematic with its device
  models (design review, R8). The Liberty has no decap cell, so sign-off's
  power leaves out their leakage (about 2.2 uW in all at TT).
- The change order at 1.0 GHz needs `in_valid` 0.1 ns earlier than the
  grade's bank does: its bank takes 0.60 ns outside on `in_valid`, which the
  grade's top meets (`make grade-eco-boundary-check`), so its views serve
  under the grade's top only. The ECO rebuilds the ingress cones from synthesis; a
  patch that kept the routed cones and rewired only the stall term might keep
  0.70 ns, and was not tried (design review, H5).
- The change order at 1.0 GHz repairs slew with the scan enable held at 0
  (design review, H9). No violation follows, but no signed-off mode times
  the scan-enable net with it free.
- The grade's flow repairs hold at global route, which in release 1.2's
  top put hold buffers on paths whose routed hold slack was about 50 ps
  (run record "Speed grade, bank inputs' least delay and the W channel");
  the top laid out again was not measured for it. Its worst setup class is
  the staging SRAMs' `ce_in` (+50.3 ps at sign-off), whose 50 ps of SRAM
  hold and the 0 to 550 ps window of `m_axi_wready` leave little room
  either way.
- The base's bank port shares (40% in, 60% out) are not met from the top's
  side: the top delivers some inputs up to 0.67 ns after the mean clock at
  0.9 GHz. Flat timing passes because each bank needs less than its share.
  The released base keeps its shares; the grade and revision B have their
  own, which their tops meet (design review, G1).
- Both change orders' top runs left one mutant, the adder's infinity flag,
  that the sign-off proof did not settle in its time. The base's draw proved
  the same mutant equivalent, as does a proof by induction on the adder
  (Run mutants: testbench against RTL, section 5). No test can catch it.
- The kit ships no layout for the SRAMs, so they are empty cells in the GDS
  and black boxes to LVS, and their timing views are typical only.
- The top's LEF is an L-shaped abstract with an OVERLAP outline. The kit's
  technology LEF leaves its OVERLAP layer commented out, so a reader needs
  that layer defined (`doc/integration.rst`).
- The boundary check runs in the functional mode only; the shift mode
  reaches the bank inputs with the same arrivals (specification, section
  14.2).
- Flat timing runs the timer on one thread, because with four it ended in a
  segmentation fault on these netlists.

## Use

The test command is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants, and coverage
at the top) on both levels, the AXI4 slave bench on the RTL and on a copy
with the old master (`make axi-bench-faults`), the latency check, the comparison of every
testbench run's port traces with the loop-closure reference (`make traces`),
the bank size elaboration check, both levels through placement with the flow
and floorplan checks, the equivalence proof of the placed bank, sign-off's
early checks of both levels, the change order's function checks, trace
comparison, final tiles and write-stage stalls, the speed grade's lock,
design and bench checks of both configurations with its bank through
placement and sign-off's early check, the lock, design and bench checks
of both configurations of the change order at 1.0 GHz, and the lock and
design checks of both configurations of revision B with its bank through
placement with its spares, the spare check of the placed bank, the proof of
the placed bank with its spares and sign-off's early check, the lock,
design and bench checks of revision B1 on its patched copy, and the lock,
design and bench checks of both configurations of revision C on its
patched copy with its bank through placement with its spares, the spare
check and proof of the placed bank and sign-off's early check. It leaves out
the 1.0 GHz revisions' and revision B's mutants and coverage, which are
those of the base on the same RTL and testbench, revision B1's mutants,
which its sign-off runs, revision C's mutants and coverage, which its
sign-off runs, and every layout past placement. It runs two checks at a
time. It passed from a clean clone of `3d7e9ba` with an empty HOME in
1,113 s (18.6 minutes) on eight threads beside the release run release-14;
it took 747 s from a clean clone of `216d3a0` at release 1.5, beside that
release's run.

The release command is

    make -k -j 4 release-signoff SIGNOFF_JOBS=6

`make release-signoff` is `make signoff` with the peak memory of each
sign-off run logged in `build/release_memory.txt`. `make signoff` rebuilds
the base's levels to GDS and runs the sign-off command on the bank, then on
the top with the bank's routed views, then the project's own checks (flat
timing, scan shift through every chain, the four-state reset check,
latency, the bank size check, routed cells and SLVT share, the floorplan
check on the placed and routed levels and the summed IR drop). It builds
the change order on the base's routed bank and signs it off the same way,
with its own checks (moved cells, equivalence, flat timing with the changed
bank, scan shift, reset check, latency, summed IR drop, routed cells and
SLVT share). It builds the speed grade in `build/1ghz/` and signs it off
with the base's own checks, the boundary check and the drop-in check, and
its change order in `build/1ghz/eco/` with the change order's own checks and
the boundary check. It builds revision B in `build/revb/` and signs it off
with the base's own checks, the boundary check against its bank budgets, the
spare check, the proof of the placed bank, the decap figures and the drop-in
checks of both levels. After revision B's sign-off it builds revision B1 in
`build/revb1/` from revision B's routed top and signs off its top, with the
own checks of revision B on the changed top, the rerouted-net comparison,
the spare check with the change list, the mask check and the drop-in check
against revision B's LEF. It builds revision C in `build/lp/` and signs it
off with revision B's own checks on its own layouts, latency and the trace
comparison on its patched copy, the power table against revision B and the
drop-in checks of both levels against revision B's LEFs, and the budget
stage's fault (`make lp-budget-fault`). It also runs the mutant bench's
proof and faulty copies (`make mutant-checks`) and the AXI4 slave bench on
the RTL and on the old master (`make axi-bench-faults`). It runs outside
CI. Every sign-off run compares its figures with the record,
`runs/signoff.csv`. In run release-14 it took 227 minutes for thirteen
configurations, with at most two top-level and three bank sign-off runs at
once and 36.1 GB at most on the machine. Add
`SIGNOFF_RECORD=--record` only where the figures have moved on purpose, to
write the record anew, and commit it. `make grade-TARGET`, `make revb-TARGET`, `make revb1-TARGET` and `make
lp-TARGET` run any target of the flow for the grade, revision B, revision
B1 or revision C, `make
help` lists the stages, and `make model` runs the protocol models (outside
CI).

The build needs the installed `signoff` command, the four tools named in
`tools/README.rst`, Verilator, OpenROAD with its `sta`, Yosys with its ABC,
KLayout, `patch`, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Hand-off views

`make handoff` builds, for each implementation and level, the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners (one corner a session
of the place-and-route tool), the Verilog netlist, SPEF for each corner and
the SDC of each mode, under `build/handoff/REVISION/LEVEL/` with a manifest of
sizes and hashes: `base`, `eco`, `1ghz`, `1ghz-eco`, `revb`, `revb1` and
`lp` (`make handoff-base`, `make handoff-eco`, `make handoff-grade`, `make
handoff-revb`, `make handoff-revb1` and `make handoff-lp` build parts).
Revision C's levels carry the same files as revision B's. Revision B's levels add
the netlist for device-level LVS, which keeps the decap cells
(`LEVEL.lvs.v`), and the list of their spare cells by group
(`LEVEL_spares.txt`). Revision B1 has its top only, with revision B's bank,
and adds the change list (`obf_changes.tsv`) and the changed masks
(`obf_masks.txt`). The partition
abstract that the top reads is the routed bank's LEF and Liberty,
`build/obf_bank/final/obf_bank.lef` and `obf_bank_{slow,typ,fast}.lib`
(`make bank-views`); each change order's is in its own bank folder, with the
same LEF as its base. The top's LEF is an L-shaped abstract, read back and
checked against the routed layout by `make top-lef-check`. The change order
at 1.0 GHz serves under the grade's top only (`doc/integration.rst`). The
trace comparisons of both revisions are in `runs/traces.rst`, and chip
integration is described in `doc/integration.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros (plain overwrite) |
| `tb/` | reference model and self-checking testbench, and the mutant bench |
| `eco/` | the change order's, revision B1's and revision C's RTL and testbench patches, and the make rules of their copies |
| `tests/` | latency, traces and their frozen reference, elaboration, cell, scan, reset, flat-timing, boundary, drop-in, spare, mask, mutant and change-order checks, test cases |
| `model/` | protocol models (Murphi) |
| `constraints/` | SDC of each level and mode, and of the 1.0 GHz revisions and revision B |
| `flow/` | floorplan, power grid, placement, scan, spare and decap, routing, ECO, metal-only change, hand-off and check scripts of both levels |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations of every implementation, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
