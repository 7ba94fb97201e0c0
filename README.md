# Nathdwara-OBF

Nathdwara-OBF is the output buffet of a sparse-dense tile in a recommendation
accelerator. It adds FP32 partial products from four update lanes into an
output tile of 4,096 rows of four FP32 values, and drains finished rows over a
256-bit AXI4 write master when the tile's index-fetch unit sends a shrink
command. Configuration and counters sit behind APB on a clock of their own.
The block is built in ASAP7 for 0.9 GHz at SS, 0.63 V, 100 C, in two levels:
the top `obf` and the bank partition `obf_bank`, which is hardened once and
placed four times.

![Routed top: the L outline with u_bank0 mirrored above the spine, u_bank1 to u_bank3 below it and the staging SRAMs in the drain column](doc/images/obf_routed.png)

This is release 1.0.1. It delivers two revisions: the base design, and the
change order, which extends the combining match to the write stage without a
new flop and is built as a scripted ECO on the base's routed bank (`eco/`).
One `make signoff` from a clean checkout of `5811f7f` (run release-4,
`runs/release-4.rst`) rebuilt both revisions to GDS and gave SIGNOFF PASS at both
levels of both revisions, with the outline goals, and every own check of both
revisions passed. The figures below are that run's.

Changes since release 1.0 (run release-3 at `518aacf`):

- The specification derives the drain rate that the structure delivers, 256
  rows in 129 cycles (1.9845 rows a cycle), set by the turn of the staging
  pair (Nathdwara-OBF specification, section 4.5). The drain_rate run fails
  if its window of 3,072 rows takes more than the derived 1,548 cycles. The
  two mutants that survived release 1.0, both changes of the drain rate
  only, are now caught at their level in both revisions (Run mutants:
  testbench against RTL, section 6).
- The change order's top is signed off on the base top's own netlist and
  routed DEF, with no frozen comparison at that level, since the change
  order's top is the base's routed top. The copy of the DEF without its
  comment lines is gone (Run eco-signoff: sign-off configurations of the
  ECO, section 6).
- No RTL, constraint or layout script changed: every layout and netlist is
  byte for byte that of release 1.0, and every figure of the table is the
  same, but for the mutants and the top's check count in the change order.

The sign-off is the installed `signoff` command, and only its SIGNOFF PASS
counts as signed off. The four tools of the flow (synthesis, place and route,
simulation, equivalence), their versions and the step each runs are in
`tools/README.rst`.

The base revision is frozen at `e8176cf`: its RTL, constraints and scripts
rebuild the base layouts exactly, and the change order is a script on those
layouts. Since then the base's testbench gained a step of NaN and infinite
updates through the forwarding paths (`0305933`, `runs/mutants.rst`) and
the drain_rate run's bound on the drain rate (`e0a0dd2`), and nothing that
builds the base layouts changed. The RTL was first frozen at `8f20c0b`
and changed after that only for the design review's finding C1.

## Targets and results

Each figure names its run; `runs/` holds a record of each run that decided
something and `runs/runs.csv` the table of layout runs. Timing and power
through the SRAMs rest on their typical-only views, so those paths are
estimates. Every figure in the table comes from run release-4 at `5811f7f`,
except those marked CI, which come from `make ci` in a clean clone of
`5811f7f`.

| Target | Limit | Base | Change order |
|---|---|---|---|
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | SIGNOFF PASS, 29 passed, 5 not applicable |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 5 not applicable | SIGNOFF PASS, 29 passed, 5 not applicable (the base's own top files) |
| Core clock setup | >= 0 at SS, 1.111 ns | bank +96.8 ps, top +65.4 ps | bank +54.4 ps, top +65.4 ps |
| Hold | >= 0 at FF | bank +11.0 ps, top +9.7 ps | bank +15.4 ps, top +9.7 ps |
| Flat timing across both levels | >= 0 | setup +72.8 ps, hold +9.4 ps (func); shift +414.9 and +9.4 ps | setup +40.5 ps, hold +9.4 ps (func); shift +415.5 and +9.4 ps |
| Clock slew at registers | <= 60 ps (typical) | bank 26.2 ps, top 24.9 ps | bank 26.2 ps, top 24.9 ps |
| Static IR drop | bank <= 1%, top <= 2%, sum <= 3% a rail | bank 0.24%, top 1.59%, sum 1.83% | bank 0.24%, top 1.59%, sum 1.84% |
| DRC, LVS, router markers | none | 0 at both levels | 0 at both levels |
| Outline goal | bank <= 12,830 um2, top <= 143,480 um2 | bank 12,828 um2, top 143,477 um2 | the same outline (frozen) |
| Frozen against the base | ports, pins, outline, clock tree | | bank: no change; top: the base's routed top itself |
| Base cells moved or removed | <= 300 | | 148 (1 moved, 147 removed; 376 added, 26 resized) (`make eco-moves`) |
| Equivalence with the RTL | proved | placed bank (CI) | changed bank (`make eco-bank-equivalence`) |
| Sustained updates | >= 2.0 a cycle | 2.8254 | 2.8130 |
| Drain rate | >= 1.0 row a cycle; 1.9845 derived from the structure | 1.9845 (3,072 rows in 1,548 cycles) | 1.9845 (1,548 cycles) |
| Write-stage stalls (same_row run) | 0 in the change order | 138 | 0 |
| Final tile | bit-identical | | 12 of 12 runs equal to the base's (`make eco-tiles`, CI) |
| Port traces | equal to the reference | 12 of 12 (`make traces`, CI) | 12 of 12 against the patched reference (`make eco-traces`, CI) |
| Latency, lane port to SRAM write | <= 12 edges | 11 | 11 |
| Coverage | as the limits | lines 100%, branches 99.6% (top), 100% (bank) | the same |
| Mutants caught, all and control | >= 85%, >= 70% | 30/30 and 20/20 at each level | bank 30/30 and 20/20, top 29/30 and 20/20 |
| Cells, synthesized | size bars 52,000 (bank), 28,000 (top) | bank 17,097, top 28,794 | bank 17,198, top 28,794 |
| Cells, routed | statement of work: about 118,000 in the tile | bank 18,943, top 36,935, tile 112,707 | bank 19,172 (tile 113,623) |
| SLVT share, routed | <= 32% of cells | bank 1.5%, top 2.3%, tile 1.8% | |
| Scan | full scan, chains <= 600 flops | 57 chains, longest 431 flops, every chain shifts | every chain shifts |
| Control outputs after reset | never unknown | none unknown in 3,570 samples | none unknown in 3,570 samples |
| Channels between partitions | <= 12 um | every pair passes `make top-check` | the same floorplan |

## What is open

- `signoff/pending` is empty: no target is missed.
- The change order's top run left one mutant, the adder's infinity flag,
  that the sign-off proof did not settle in its time. The base's draw proved
  the same mutant equivalent, as does a proof by induction on the adder
  (Run mutants: testbench against RTL, section 5). No test can catch it.
- The kit ships no layout for the SRAMs, so they are empty cells in the GDS
  and black boxes to LVS, and their timing views are typical only.
- The top's LEF is an L-shaped abstract with an OVERLAP outline. The kit's
  technology LEF leaves its OVERLAP layer commented out, so a reader needs
  that layer defined (`doc/integration.rst`).
- Flat timing runs the timer on one thread, because with four it ended in a
  segmentation fault on these netlists.

## Use

The test command is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants, and coverage
at the top) on both levels, the latency check, the comparison of every
testbench run's port traces with the loop-closure reference (`make traces`),
the bank size elaboration check, both levels through placement with the flow
and floorplan checks, the equivalence proof of the placed bank, sign-off's
early checks of both levels, and the change order's function checks, trace
comparison, final tiles and write-stage stalls. It passed from a clean clone
with an empty HOME in 17 minutes at `5811f7f`, on four threads beside a
release run.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
the bank, then on the top with the bank's routed views, then the project's
own checks (flat timing, scan shift through every chain, the four-state reset
check, latency, the bank size check, routed cells and SLVT share, the
floorplan check and the summed IR drop). It builds the change order on the
base's routed bank and signs it off the same way, with its own checks
(moved cells, equivalence, flat timing with the changed bank, scan shift,
reset check, latency, summed IR drop). It runs outside CI; `make -k -j 3
signoff` runs the two revisions side by side in about 70 minutes (67 in run
release-4).
`make help` lists the stages, and `make model` runs the protocol models
(outside CI).

The build needs the installed `signoff` command, the four tools named in
`tools/README.rst`, Verilator, OpenROAD with its `sta`, Yosys with its ABC,
KLayout, `patch`, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Hand-off views

`make handoff` builds, for each revision and level, the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners (one corner a session
of the place-and-route tool), the Verilog netlist, SPEF for each corner and
the SDC of each mode, under `build/handoff/REVISION/LEVEL/` with a manifest of
sizes and hashes (`make handoff-base` and `make handoff-eco` build one
revision). The partition abstract that the top reads is the routed bank's
LEF and Liberty, `build/obf_bank/final/obf_bank.lef` and
`obf_bank_{slow,typ,fast}.lib` (`make bank-views`); the change order's is in
`build/eco/obf_bank/final/`, with the same LEF. The top's LEF is an L-shaped
abstract, read back and checked against the routed layout by `make
top-lef-check`. The trace comparisons of both revisions are in
`runs/traces.rst`, and chip integration is described in `doc/integration.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros (plain overwrite) |
| `tb/` | reference model and self-checking testbench |
| `eco/` | the change order: RTL and testbench patches, and the make rules of its copy |
| `tests/` | latency, traces and their frozen reference, elaboration, cell, scan, reset, flat-timing and change-order checks, test cases |
| `model/` | protocol models (Murphi) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, power grid, placement, scan, routing, ECO, hand-off and check scripts of both levels |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
