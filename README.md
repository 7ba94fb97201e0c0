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

This is release 1.1. It delivers three implementations of one design: the
base at 0.9 GHz; the change order at 0.9 GHz, which extends the combining
match to the write stage without a new flop and is built as a scripted ECO
on the base's routed bank (`eco/`); and the speed grade at 1.0 GHz, the
base's RTL re-implemented for a 1.0 ns core clock with the base's outline
and pins, so that it drops into the tile where the base stands. One `make
signoff` from a clean checkout of `6f99438` (run release-5,
`runs/release-5.rst`) rebuilt all three to GDS and gave SIGNOFF PASS for the
base's and the grade's four configurations and the change order's bank, with
the outline goals, and every own check of the base and the grade passed. The
change order's top run was killed there for lack of memory, with three top
runs side by side, and was run again in the same checkout on the same
layouts: SIGNOFF PASS for both of its levels, and every own check of the
change order passed. The figures below are those runs'.

![Routed top of the 1.0 GHz speed grade](doc/images/obf_1ghz_routed.png)

Changes since release 1.0.1 (run release-4 at `5811f7f`):

- The speed grade at 1.0 GHz, with its own constraints, sign-off
  configurations `obf_bank_1ghz` and `obf_1ghz` and build folder
  (`make grade-TARGET`, `flow/grade.mk`). Its plan, budgets and fixes are in
  the Nathdwara-OBF specification, section 13, and the review of that plan
  in the design review's findings G1 to G8.
- The released layouts timed at 1.0 ns failed in the bank's adders and the
  top's W channel and shrink paths (`runs/grade-measure.rst`). Synthesis
  for 1.0 ns met every class, with the RTL unchanged (`runs/grade-layout.rst`).
- The grade's top takes every pin from the base top's floorplan, and its bank
  keeps the base's core width. `make grade-dropin` compares the grade's top
  LEF with the base's and fails on a moved pin (`make grade-dropin-fault`).
- The grade's bank takes 70% of the cycle outside on both sides, since the
  top's spine transport and drain gather need up to 0.65 ns, and `make
  boundary-check` holds the top to those budgets pin by pin.
- The base constraints now read the functional period and the bank's port
  shares from variables that a grade sets, and the base and the change order
  rebuild byte for byte as in release-4.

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
estimates. Every figure in the table comes from run release-5 at `6f99438`,
except those marked CI, which come from `make ci` in a clean clone of
`6f99438`. Limits are those of the 0.9 GHz revisions; the grade's differ
only where the row says so. In the clean checkout the lock check had no
locked files to compare (`signoff lock` in the working tree passes), and the
run wrote the sign-off record rather than comparing it, so both count as not
applicable.

| Target | Limit | Base | Change order | Speed grade (1.0 GHz) |
|---|---|---|---|---|
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, 7 not applicable | SIGNOFF PASS, 28 passed, 6 not applicable | SIGNOFF PASS, 27 passed, 7 not applicable |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 passed, 6 not applicable | SIGNOFF PASS, 28 passed, 6 not applicable (the base's own top files) | SIGNOFF PASS, 28 passed, 6 not applicable |
| Core clock setup | >= 0 at SS, 1.111 ns (grade 1.0 ns) | bank +96.8 ps, top +65.4 ps | bank +54.4 ps, top +65.4 ps | bank +4.9 ps, top +28.4 ps |
| Hold | >= 0 at FF | bank +11.0 ps, top +9.7 ps | bank +15.4 ps, top +9.7 ps | bank +13.1 ps, top +10.9 ps |
| Flat timing across both levels | >= 0 | setup +72.8 ps, hold +9.4 ps (func); shift +414.9 and +9.4 ps | setup +40.5 ps, hold +9.4 ps (func); shift +415.5 and +9.4 ps | setup +25.7 ps, hold +10.6 ps (func); shift +475.0 and +10.6 ps |
| Top against the bank's port budgets | every bank pin within its budget | | | at least 52.8 ps left (`make boundary-check`) |
| Clock slew at registers | <= 60 ps (typical) | bank 26.2 ps, top 24.9 ps | bank 26.2 ps, top 24.9 ps | bank 25.5 ps, top 26.4 ps |
| Power at SS | | bank 30.6 mW, top with banks 153.3 mW | | bank 34.0 mW, top with banks 170.1 mW |
| Static IR drop | bank <= 1%, top <= 2%, sum <= 3% a rail | bank 0.24%, top 1.59%, sum 1.83% | bank 0.24%, top 1.59%, sum 1.84% | bank 0.27%, top 1.77%, sum 2.04% |
| DRC, LVS | none | 0 at both levels | 0 at both levels | 0 at both levels |
| Outline goal | bank <= 12,830 um2, top <= 143,480 um2 | bank 12,828 um2, top 143,477 um2 | the same outline (frozen) | the base's outline, bank 12,828 um2, top 143,477 um2 |
| Drop-in | the base top's outline and pins | | the base's top | LEF equal to the base's in outline and all 1,142 pins (`make grade-dropin`) |
| Frozen against the base | ports, pins, outline, clock tree | | bank: no change; top: the base's routed top itself | |
| Base cells moved or removed | <= 300 | | 148 (1 moved, 147 removed; 376 added, 26 resized) (`make eco-moves`) | |
| Equivalence with the RTL | proved | placed bank (CI) | changed bank (`make eco-bank-equivalence`) | sign-off's equivalence and RTL checks at both levels |
| Sustained updates | >= 2.0 a cycle | 2.8254 | 2.8130 | 2.8236 |
| Drain rate | >= 1.0 row a cycle; 1.9845 derived from the structure | 1.9845 (3,072 rows in 1,548 cycles) | 1.9845 (1,548 cycles) | 1.9845 |
| Write-stage stalls (same_row run) | 0 in the change order | 138 | 0 | as the base |
| Final tile | bit-identical | | 12 of 12 runs equal to the base's (`make eco-tiles`, CI) | |
| Port traces | equal to the reference | 12 of 12 (`make traces`, CI) | 12 of 12 against the patched reference (`make eco-traces`, CI) | the base's RTL |
| Latency, lane port to SRAM write | <= 12 edges | 11 | 11 | 11 |
| Coverage | as the limits | lines 100%, branches 99.6% (top), 100% (bank) | the same | the same |
| Mutants caught, all and control | >= 85%, >= 70% | 30/30 and 20/20 at each level | bank 30/30 and 20/20, top 29/30 and 20/20 | 30/30 and 20/20 at each level |
| Cells, synthesized | size bars 52,000 (bank), 28,000 (top) | bank 17,097, top 28,794 | bank 17,198, top 28,794 | bank 17,107, top 29,013 |
| Cells, routed | statement of work: about 118,000 in the tile | bank 18,943, top 36,935, tile 112,707 | bank 19,172 (tile 113,623) | bank 19,417, top 37,548, tile 115,216 |
| SLVT share, routed | <= 32% of cells | bank 1.5%, top 2.3%, tile 1.8% | | bank 8.4%, top 3.6%, tile 6.8% |
| Scan | full scan, chains <= 600 flops | 57 chains, longest 431 flops, every chain shifts | every chain shifts | every chain shifts |
| Control outputs after reset | never unknown | none unknown in 3,570 samples | none unknown in 3,570 samples | none unknown in 3,570 samples |
| Channels between partitions | <= 12 um | every pair passes `make top-check` | the same floorplan | every pair passes `make top-check` |

## What is open

- `signoff/pending` is empty: no target is missed.
- The speed grade's bank keeps only +4.9 ps of setup, on its input paths
  (`in_row` into `d_row`), which carry two hold buffers because the bank's
  inputs are budgeted from 0 ps after the mean clock arrival. A budget with a
  realistic minimum delay, held by the boundary check at FF, would free them;
  it was not tried. The W channel of the grade's top also keeps two hold
  buffers on its shared trunk, set by the staging SRAMs' hold floor
  (design review, G4).
- The base's bank port shares (40% in, 60% out) are not met from the top's
  side: the top delivers some inputs up to 0.66 ns after the mean clock at
  0.9 GHz. Flat timing passes because each bank needs less than its share.
  The released base keeps its shares; the grade has its own (design review,
  G1).
- The change order's top run left one mutant, the adder's infinity flag,
  that the sign-off proof did not settle in its time. The base's draw proved
  the same mutant equivalent, as does a proof by induction on the adder
  (Run mutants: testbench against RTL, section 5). No test can catch it.
- The kit ships no layout for the SRAMs, so they are empty cells in the GDS
  and black boxes to LVS, and their timing views are typical only.
- The top's LEF is an L-shaped abstract with an OVERLAP outline. The kit's
  technology LEF leaves its OVERLAP layer commented out, so a reader needs
  that layer defined (`doc/integration.rst`).
- Three top-level sign-off runs side by side need more than the 48 GB of
  the build machine: in run release-5 the kernel ended the change order's top
  run, which then passed alone. `make signoff` does not keep the top runs apart,
  and a release run with fewer jobs was not tried.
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
early checks of both levels, the change order's function checks, trace
comparison, final tiles and write-stage stalls, and the speed grade's lock
and bench checks of both configurations with its bank through placement and
sign-off's early check. It leaves out the grade's mutants and coverage,
which are the base's on the same RTL and testbench, and every layout past
placement. It passed from a clean clone with an empty HOME in 16 minutes at
`6f99438`, on eight threads beside a release run.

`make signoff` rebuilds the base's levels to GDS and runs the sign-off command
on the bank, then on the top with the bank's routed views, then the project's
own checks (flat timing, scan shift through every chain, the four-state reset
check, latency, the bank size check, routed cells and SLVT share, the
floorplan check and the summed IR drop). It builds the change order on the
base's routed bank and signs it off the same way, with its own checks
(moved cells, equivalence, flat timing with the changed bank, scan shift,
reset check, latency, summed IR drop). It builds the speed grade in
`build/1ghz/` and signs it off with the base's own checks, the boundary check
and the drop-in check. It runs outside CI. In run release-5, `make -k -j 3 signoff` ran the three
side by side in 62 minutes, but three top-level sign-off runs at once
needed more than the machine's 48 GB (see What is open).
`make grade-TARGET` runs any target of the flow for the grade, `make help`
lists the stages, and `make model` runs the protocol models (outside CI).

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
top-lef-check`. `make handoff` also builds the speed grade's views under
`build/handoff/1ghz/` (`make handoff-grade` alone). The trace comparisons of both revisions are in
`runs/traces.rst`, and chip integration is described in `doc/integration.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros (plain overwrite) |
| `tb/` | reference model and self-checking testbench |
| `eco/` | the change order: RTL and testbench patches, and the make rules of its copy |
| `tests/` | latency, traces and their frozen reference, elaboration, cell, scan, reset, flat-timing, boundary, drop-in and change-order checks, test cases |
| `model/` | protocol models (Murphi) |
| `constraints/` | SDC of each level, both modes, and the speed grade's |
| `flow/` | floorplan, power grid, placement, scan, routing, ECO, hand-off and check scripts of both levels |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the revisions and the speed grade, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
