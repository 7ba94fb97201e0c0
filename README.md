# Nathdwara-OBF

Nathdwara-OBF is the output buffet of a sparse-dense tile in a recommendation
accelerator. It adds FP32 partial products from four update lanes into an
output tile of 4,096 rows of four FP32 values, and drains finished rows over a
256-bit AXI4 write master when the tile's index-fetch unit sends a shrink
command. Configuration and counters sit behind APB on a clock of their own.
The block is built in ASAP7 for 0.9 GHz at SS, 0.63 V, 100 C, in two levels:
the top `obf` and the bank partition `obf_bank`, which is hardened once and
placed four times.

![Placed top: the L outline with u_bank0 mirrored above the spine, u_bank1 to u_bank3 below it and the staging SRAMs in the drain column](doc/images/obf_placed.png)

The RTL is frozen at commit `8f20c0b`: a later change to `rtl/` or `sim/`
needs a reason from a report, a review or a failing test, named in its commit.

The design is placed at both levels. It is not routed and not signed off.

## Targets and results

The figures below come from commit `398f5aa` (run `synthesis-derate` in
`runs/runs.csv`, built from a clean clone with `make ci`), unless a row names
another. Timing is at the slow corner on placement estimates with ideal
clocks, and the SRAMs have a typical view only, so every timing figure is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 1.111 ns, WNS >= 0 | +40 ps, TNS 0 (placed) | `make bank-place` |
| Core clock, top | 1.111 ns, WNS >= 0 | +69 ps, TNS 0 (placed, bank by its abstract) | `make top-place` |
| Hold at FF | >= 0 | +2.7 ps in the bank with ideal clocks; not yet with a clock tree | `make bank-place` |
| Sustained updates | >= 2.0 a cycle | 2.8254 | workload run of the testbench |
| Drain rate | >= 1.0 row a cycle | 1.9845 | drain_rate run of the testbench |
| Latency, lane port to SRAM write | <= 12 edges | 11 | `make latency` |
| SLVT share | <= 32% of cells | bank 4.6%, top 2.2% (synthesis) | `make bank-synth`, `make top-synth` |
| Bank utilization at the start | 53% | 53% at the floorplan, 54.8% placed | `make bank-place` |
| Channels between partitions | <= 12 um | 10.78 and 10.82 um | `make top-check` |
| Outline | L, 2:1, northeast quarter removed | 535.68 x 267.84 um, L area 107,607 um2 | `runs/obf_floorplan.rst` (commit `3ec15f0`) |
| Pin edges, macro orientation, layers, scan | as specified | 49 of 49 checks pass | `make top-check` |
| Static IR drop, top | <= 2% a rail | 1.16% VDD, 1.26% VSS (estimate from the flow, not sign-off) | `runs/obf_floorplan.rst` |
| Static IR drop, bank | <= 1% a rail | not measured | |
| Cells, bank | 26,000 planned | 16,953 after synthesis, 18,013 placed | `make bank-synth` |
| Cells, top | 14,000 planned | 29,102 after synthesis (banks apart) | `make top-synth` |
| Scan | full scan, chains <= 600 flops | 57 chains, longest 431 flops | `make top-check` |
| Constraints | the specification's | sign-off early checks pass at both levels | `make early` |
| Equivalence | placed bank netlist equals RTL | proved | `make equivalence` |
| DRC, LVS, routing, sign-off | SIGNOFF PASS | not run | |
| Functional ECO | change order | not started | |

## What is open

- Clock trees, routing, GDS and the full `signoff run` of both levels have not
  been run, so nothing is signed off.
- Hold is judged only with ideal clocks.
- The top is about twice its planned cell count. Its registers are set by the
  planned queues and buffers (about 7,000), and the kit's flops have only an
  inverted output, which adds an inverter behind most of them. The bank is a
  third under its estimate. `ROWS_PER_BANK` stays at 1,024, the largest value
  that a 12-bit row index can address.
- The locked limits give 52,000 cells for the bank and 28,000 for the top,
  twice the specification's 26,000 and 14,000 (`signoff/pending`).
- Own scripts still to be written: flat timing across the levels, the scan
  shift simulation through every chain, and the four-state simulation that
  no control output is unknown after reset.
- Surviving mutants of the last CI run are listed in `runs/` and wait for
  better tests.

## Use

The test command is

    make ci

It runs sign-off's function checks (lock, design, bench, mutants, and coverage
at the top) on both levels, the latency check, the comparison of every
testbench run's port traces with the loop-closure reference (`make traces`),
both levels through placement with the flow and floorplan checks, the
equivalence proof of the placed bank, and sign-off's early checks of both
levels. It takes about 15 minutes on 8 threads. `make help` lists the stages,
and `make model` runs the protocol models (outside CI).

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
