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

The RTL is frozen at commit `8f20c0b`: a later change to `rtl/` or `sim/`
needs a reason from a report, a review or a failing test, named in its commit.

Both levels are routed to GDS, and the installed `signoff` command gave
SIGNOFF PASS on the bank partition and on the top, each in a whole run of its
own, and the project's own checks passed on those layouts. `make signoff` has
not yet been run as one run from a clean checkout, which is what signs the
design off. The change order (ECO revision) is not built yet.

## Targets and results

Each figure names its run; `runs/runs.csv` holds the table of runs and
`runs/` a record of each. Timing and power through the SRAMs rest on their
typical-only views, so those paths are estimates.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks | route-2, `0855d39` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-signoff, configuration `2f83604`, layout of top-route run 4 (`c903ff8`); `runs/top-signoff-pass.txt` |
| Core clock setup, bank | >= 0 at SS, 1.111 ns | +47.1 ps | route-2 sign-off, `0855d39` |
| Core clock setup, top | >= 0 at SS | +51.3 ps | top-route run 4 sign-off, `c903ff8` |
| Hold at FF | >= 0 | bank +13.7 ps, top +3.9 ps | the same sign-off runs |
| Flat timing across both levels | >= 0 | setup +38.7 ps, hold +5.8 ps (func); shift +384.1 and +5.8 ps | `make flat-timing`, `31c3eaf` |
| Clock slew at registers | <= 60 ps (typical) | bank 25.8 ps, top 24.9 ps | the same sign-off runs |
| Static IR drop | bank <= 1%, top <= 2% a rail | bank 0.23%, top 1.59% | the same sign-off runs |
| DRC, LVS, routing | no violation | 0 at both levels | the same sign-off runs |
| Sustained updates | >= 2.0 a cycle | 2.8254 | workload run of the testbench, CI at `31c3eaf` |
| Drain rate | >= 1.0 row a cycle | 1.9845 | drain_rate run of the testbench, CI at `31c3eaf` |
| Latency, lane port to SRAM write | <= 12 edges | 11 | `make latency` |
| SLVT share | <= 32% of cells | bank 0.4% routed, top 2.2% synthesized | route-2; synthesis-derate, `398f5aa` |
| Bank utilization at the start | 53% | 53% at the floorplan | `make bank-floorplan` |
| Channels between partitions | <= 12 um | 10.78 and 10.82 um | `make top-check` |
| Outline | L, 2:1, northeast quarter removed | 535.68 x 267.84 um box (143,477 um2), L 107,607 um2 | top-route run 4 sign-off |
| Pin edges, macro orientation, layers, scan | as specified | 49 of 49 checks pass | `make top-check` |
| Scan | full scan, chains <= 600 flops | 57 chains, longest 431 flops, every chain shifts | `make scan-check` |
| Control outputs after reset | never unknown | none unknown in 3,570 samples | `make xcheck` |
| Cells | 26,000 a bank, 14,000 at the top | bank 18,903, top 36,394 (placed), 96,804 in all | the same sign-off runs |
| Functional ECO | change order | not started | |

## What is open

- One `make signoff` run from a clean checkout, which rebuilds every level
  and signs both off in one go.
- Hold at the top is thin (+3.9 ps at FF, +5.8 ps flat).
- The change order (ECO revision) is not started.
- The top is about twice its planned cell count. Its registers are set by the
  planned queues and buffers (about 7,000), and the kit's flops have only an
  inverted output, which adds an inverter behind most of them. The bank is a
  third under its estimate. `ROWS_PER_BANK` stays at 1,024, the largest value
  that a 12-bit row index can address.
- The locked limits give 52,000 cells for the bank and 28,000 for the top,
  twice the specification's 26,000 and 14,000 (`signoff/pending`).
- The bank's `drain_row` output is read by nothing at the top, so its ten
  flops in each bank serve no function (found by a surviving mutant,
  `runs/mutants.rst`). The RTL is frozen, so it stays until a change is made
  for a reason of its own.
- Three mutants survive, none visible at the ports under the interface's
  rules (`runs/mutants.rst`). The drain rate has about 0.65 rows a cycle of
  margin that no limit holds.
- The kit ships no layout for the SRAMs, so they are empty cells in the GDS
  and black boxes to LVS.

## Use

The test command is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants, and coverage
at the top) on both levels, the latency check, the comparison of every
testbench run's port traces with the loop-closure reference (`make traces`),
both levels through placement with the flow and floorplan checks, the
equivalence proof of the placed bank, and sign-off's early checks of both
levels. It takes about 15 minutes on 8 threads.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
the bank, then on the top with the bank's routed views, then the project's
own checks (scan shift through every chain, the four-state reset check and
flat timing). It runs outside CI and takes about an hour. `make help` lists
the stages, and `make model` runs the protocol models (outside CI).

The build needs the installed `signoff` command, which is the project's
sign-off, the four tools named in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), Verilator, OpenROAD, Yosys, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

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
