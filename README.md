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

The base revision is frozen at commit `e8176cf`: its RTL, constraints and
scripts rebuild the base layouts exactly, and the change order is a script on
those layouts. A later change to the base needs a reason from a report, a
review or a failing test, named in its commit. The RTL was first frozen at
`8f20c0b` and changed after that only for the design review's finding C1.

The base revision is signed off: one `make signoff` from a clean checkout of
`e8176cf` (run base-1, `runs/base-1.rst`) rebuilt both levels to GDS and gave
SIGNOFF PASS on the bank partition and on the top, with the outline goals, and
every own check passed. The change order (ECO revision) is built, and its own
whole sign-off is still to be run together with the base.

## Targets and results

Each figure names its run; `runs/` holds a record of each run that decided
something and `runs/runs.csv` the table of layout runs. Timing and power
through the SRAMs rest on their typical-only views, so those paths are
estimates. The figures below come from run base-1 at `e8176cf` unless a row
says otherwise.

| Target | Limit | Base revision |
|---|---|---|
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, 7 not applicable |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable |
| Core clock setup | >= 0 at SS, 1.111 ns | bank +96.8 ps, top +65.4 ps |
| Hold | >= 0 at FF | bank +11.0 ps, top +9.7 ps |
| Flat timing across both levels | >= 0 | setup +72.8 ps, hold +9.4 ps (func); shift +414.9 and +9.4 ps |
| Clock slew at registers | <= 60 ps (typical) | bank 26.2 ps, top 24.9 ps |
| Static IR drop | bank <= 1%, top <= 2%, sum <= 3% a rail | bank 0.24%, top 1.59%, sum 1.83% |
| DRC, LVS, router markers | none | 0 at both levels |
| Outline goal | bank <= 12,830 um2, top <= 143,480 um2 | bank 126.36 x 101.52 um (12,828 um2); top L in a 535.68 x 267.84 um box (143,477 um2), L 107,607 um2 |
| Sustained updates | >= 2.0 a cycle | 2.8254 |
| Drain rate | >= 1.0 row a cycle | 1.9845 |
| Latency, lane port to SRAM write | <= 12 edges | 11 |
| Coverage, mutants | as the limits | lines 100%, branches 99.6%; mutants 29/30 at each level, control 20/20 |
| Cells, synthesized | size bars 52,000 (bank), 28,000 (top) | bank 17,097, top 28,794 |
| Cells, routed | statement of work: about 118,000 in the tile | bank 18,943, top 36,935, tile 112,707 (4 banks and the top) |
| SLVT share, routed | <= 32% of cells | bank 1.5%, top 2.3%, tile 1.8% |
| Scan | full scan, chains <= 600 flops | 57 chains, longest 431 flops, every chain shifts |
| Control outputs after reset | never unknown | none unknown in 3,570 samples |
| Channels between partitions | <= 12 um | every pair passes `make top-check` |

The change order extends the combining match to the write stage without a
new flop (`eco/`). Its figures so far, from the runs named, are listed below.

| Target | Limit | Change order |
|---|---|---|
| Port traces against the patched frozen reference | equal | 12 of 12 runs (`make eco-traces`, `runs/traces.rst`) |
| Final tile against the base | bit-identical | 12 of 12 runs on the base's transfers (`make eco-tiles`, `runs/eco-bench.rst`) |
| Write-stage stalls of the same_row run | 0 | 0, against 138 in the base (`make eco-stalls`) |
| Base cells moved or removed | <= 300 | 148 (`make eco-moves`, `runs/eco-layout.rst`) |
| Equivalence with the changed RTL | proved | proved (`make eco-bank-equivalence`) |

## What is open

- The change order's whole sign-off of both levels in one `make signoff`
  with the base, and release 1.0.
- The top's LEF is now an L-shaped abstract with an OVERLAP outline. The
  kit's technology LEF leaves its OVERLAP layer commented out, so a reader
  needs that layer defined (`doc/integration.rst`).
- Two mutants survive, both changes of timing only that the interface leaves
  free (`runs/mutants.rst`). The drain rate has about 0.65 rows a cycle of
  margin that no limit holds.
- The kit ships no layout for the SRAMs, so they are empty cells in the GDS
  and black boxes to LVS, and their timing views are typical only.
- `signoff/pending` is empty.

## Use

The test command is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants, and coverage
at the top) on both levels, the latency check, the comparison of every
testbench run's port traces with the loop-closure reference (`make traces`),
the bank size elaboration check, both levels through placement with the flow
and floorplan checks, the equivalence proof of the placed bank, sign-off's
early checks of both levels, and the change order's function checks, trace
comparison, final tiles and write-stage stalls.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
the bank, then on the top with the bank's routed views, then the project's
own checks (flat timing, scan shift through every chain, the four-state reset
check, latency, the bank size check, routed cells and SLVT share, the
floorplan check and the summed IR drop). It then builds the change order on
the base's routed bank and signs it off the same way. It runs outside CI;
`make -k -j 3 signoff` runs the two revisions side by side. `make handoff`
builds the hand-off views of both revisions, `make help` lists the stages,
and `make model` runs the protocol models (outside CI).

The build needs the installed `signoff` command, which is the project's
sign-off, the four tools named in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), Verilator, OpenROAD, Yosys, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Hand-off views

`make handoff` builds, for each revision and level, the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners (one corner a session
of the place-and-route tool), the Verilog netlist, SPEF for each corner and
the SDC of each mode, under `build/handoff/REVISION/LEVEL/` with a manifest of
sizes and hashes (`make handoff-base` and `make handoff-eco` build one
revision). The partition abstract that the top reads is the routed bank's
LEF and Liberty, `build/obf_bank/final/obf_bank.lef` and
`obf_bank_{slow,typ,fast}.lib` (`make bank-views`). The top's LEF is an
L-shaped abstract, read back and checked against the routed layout by
`make top-lef-check`. The trace comparisons of both revisions are in
`runs/traces.rst`, and chip integration is described in
`doc/integration.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros (plain overwrite) |
| `tb/` | reference model and self-checking testbench |
| `tests/` | latency check, trace comparison and its frozen reference, flow-check cases |
| `model/` | protocol models (Murphi) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, power grid, placement, scan and check scripts of both levels |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
