# Oaken-HA

Oaken-HA is the posted-write ordering block of one x8 PCIe Gen5 root port on a server I/O die. It takes 64-byte writes from the port's transaction layer, holds them in 256 entries (twenty 128x64 SRAM macros and a 64x64 next-pointer macro), and issues them to the coherent fabric in the order that the relaxed-ordering bit, eight flag windows and fences allow. It is one flat block, `oaken_ha`, on ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with an AHB-Lite control slave on a 300 MHz fabric clock and a 576-bit read-return bus passing through it. Releases 1.0.1 to 1.3 have 64 lists on one outline, and releases 1.4 to 1.6 have 128 lists on a larger die.

![Routed layout of the derivative's full-mask revision](runs/rev-signoff.png)

Release 1.6, the 128-list derivative's full-mask revision with its 50 clusters of spare cells in yellow: the register file and the AHB slave at the south-west, the macro field in the middle, the list table and scheduler in the east core (run `rev-signoff`).

## Targets

The rows are the specification's targets. A part with a limit of its own (the 1 GHz grade's clock and rates, the derivative's die) is measured against that limit. Each column's figures come from the run in its header.

| Target | Specification | 1.0.1, `release-1.0.1` | 1.1, `eco1` | 1.2 at 1 GHz, `1ghz-signoff` | 1.3 low power, `lp-signoff` | 1.4 128 lists, `128-signoff` | 1.5 spares, `spares-signoff` | 1.5.1 metal-only, `metal-signoff` | 1.6 revision, `rev-signoff` |
|---|---|---|---|---|---|---|---|---|---|
| Setup, SS with OCV | met at 900 MHz | +107.4 ps | +109.8 ps | +73.5 ps at 1.0 ns | +91.7 ps | +106.5 ps | +73.2 ps | +73.1 ps | +143.8 ps |
| Setup, scan shift | met at 100 MHz | +284.5 ps | +284.4 ps | +191.0 ps | +344.4 ps | +290.7 ps | +270.5 ps | +265.9 ps | +330.9 ps |
| Hold, SS and FF | met | +24.7, +7.6 ps | +27.2, +7.6 ps | +27.5, +6.5 ps | +23.9, +12.7 ps | +35.3, +13.0 ps | +22.5, +11.6 ps | +22.5, +11.6 ps | +25.2, +11.4 ps |
| Accept to issue | at most 10 cycles | 8 | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| Throughput | 28.8 GB/s | 28.803 GB/s | not recorded | 32.000 GB/s of 32.0 | 28.803 GB/s | 28.803 GB/s | 28.803 GB/s | 28.803 GB/s | 28.803 GB/s |
| Instances | about 50,000 | 48,432 | 48,438 | 49,772 | 48,741 | 66,594 | 66,019 | 66,019 | 66,860 |
| Macros | 21 | 21 | 21 | 21 | 21 | 21 | 21 | 21 | 21 |
| Starting utilization | 52% | 51.9% | 51.9% | 52.1% | 52.1% | 52.0% | 52.0% | 52.0% | 52.1% |
| Outline | about 1.3:1 | 192.78 x 148.77 um | same | same | same | 208.926 x 161.19 um | same | same | same |
| Uncertainty | 33 ps setup, 8 ps hold | 33, 8 ps | 33, 8 ps | 33, 8 ps | 33, 8 ps | 33, 8 ps | 33, 8 ps | 33, 8 ps | 33, 8 ps |
| Port skew, clk_core | port budgets as specified | 34.3 ps | not recorded | 25.6 ps of 50 | 21.8 ps of 55.6 | 24.2 ps of 55.6 | 13.2 ps of 55.6 | 13.2 ps of 55.6 | 31.4 ps of 55.6 |
| SLVT share | at most 35% | 0.0% | 0.0% | 0.2% | 0.1% | 0.9% | 0.2% | 0.2% | 0.8% |
| Routing layers | signals M1 to M7 | M2 to M7 | M2 to M7 | within M1 to M7 | within M1 to M7 | within M1 to M7 | within M1 to M7 | change on M2 to M4 | within M1 to M7 |
| Static IR drop, VDD | within 3% | 1.94% (est.) | not recorded | 2.15% (est.) | 1.67% (est.) | 1.50% (est.) | 1.43% (est.) | 1.43% (est.) | 1.43% (est.) |
| Withdrawn 256x64 | nowhere | none | none | none | none | none | none | none | none |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | passed, counts not recorded | passed, counts not recorded | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 | PASS, 30 | PASS, 30 | PASS, 29 | PASS, 30 | PASS, 29 and lock | PASS, 30 |

A figure that the run's record does not give is marked as not recorded. The SRAM macros have a typical-only timing model and their power is the specification's figure, so every slack through a macro, the power and the drop are estimates. Each part's figures against its own limits are in the release notes (Oaken-HA releases).

## Building and testing

    make test                      # what CI runs
    make signoff                   # every part to GDS and sign-off, outside CI
    make signoff-layout GRADE=128  # one part
    make metal-signoff GRADE=metal # release 1.5's base, the change on it, its sign-off
    make signoff-layout GRADE=rev  # release 1.6

Every make target and `GRADE` value, the tests that `make test` runs and the cores that each step takes are listed in the document Building and testing Oaken-HA (`doc/build.rst`). The tools that run each step are in `tools/README.rst`.

## What the project needs

- The installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`.
- OpenROAD, Verilator, Python 3, GNU make, SymbiYosys with Yosys and Z3, and rumur for `make model`.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build copies the libraries that it uses into `build/kit`, without the withdrawn 256x64 memory.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, sizes, floorplan, clocking, the macro map and the spare cells.
- `doc/interface.rst`: what is seen at every port and register.
- `doc/integration.rst`: outline, pins, supply, clocks, port budgets, resets, scan and the hand-off views.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/release.rst`: each release with its figures, sign-off runs, contents and known limits.
- `doc/build.rst`: make targets, parts, tests and cores.
- `views/README.rst`, `model/murphi/README.rst`, `runs/README.rst`, `tools/README.rst`: the hand-off views, the ordering models, the runs and the tools.

## State

| Release | Verdict | Run | Commit |
|---|---|---|---|
| 1.0.1 | SIGNOFF PASS, 29 checks; release bars 30 | `release-1.0.1` | 42969b4, bars ab301b3 |
| 1.1 ECO | SIGNOFF PASS, 30 checks; release bars 31 | `eco1` | 3514320, bars 7d92fda |
| 1.2, 1 GHz | SIGNOFF PASS, 30 checks; release bars 31 | `1ghz-signoff` | 2d45b72, bars 364187b |
| 1.3, low power | SIGNOFF PASS, 30 checks; release bars 31 | `lp-signoff` | 11e3abb, bars 01225f7 |
| 1.4, 128 lists | SIGNOFF PASS, 29 checks; release bars 30 | `128-signoff` | e80f7b8, bars ab57d50 |
| 1.5, spares | SIGNOFF PASS, 30 checks; release bars 31 | `spares-signoff` | 8a6e3f6, bars 304ecb7 |
| 1.5.1, metal-only | SIGNOFF PASS, 29 checks in a fresh clone, lock passed in the checkout; release bars 31 | `metal-signoff` | fresh clone of c50a171, bars 012fab9 |
| 1.6, revision | SIGNOFF PASS, 30 checks; release bars 31 | `rev-signoff` | 6375260, bars a3d128b |
| 1.0.1 to 1.5.1 | `make signoff` from a fresh clone, every project check passing, 253 minutes; not yet run with 1.6 | `spares-signoff` | ba604b4 |

Open:

- Hold at the input ports and the memory inputs takes about 2,750 delay cells, from the minimum input delay of 0 and the memory model's 50 ps of hold (run `hold-repair`).
- The bench's random stimulus repeats only within one build of one simulator.
- The entry order after a completion and the reset timing in test mode are checked within bounds, not exactly.
- The capture mode of scan is not timed.
- `test=strict_cut` fails on every part (listed miss): from `rst_fab_n`'s fall a `CTRL` write can land at the fifth `clk_core` edge. The fix puts the pin's AHB budget on a crossing that the limits bound to one core period, so the interface counts from the first `clk_fab` edge that samples the reset (run `rev-signoff`).
- At clk_fab 3.333 ns Verilator loses one clock fall in `test=registers`, so the grade's runs take 3.334 ns (listed miss, `make simulator-lost-fall`).
- The derivative's bench prints, without checking, the gap between strong writes released by a completion burst.
- Coverage counts a generate loop's instances as one.
- `test=fences` reports 256 entries in use at its mass wake, where 129 are.
- The grant order is checked exactly only among lists that can all be granted.
- `STATUS.FULL_SEEN`'s set winning over a clear on one edge is proved on the register file (`check-full-seen-proof`), not told apart at the ports.
- The bench's model takes an entry as free 16 cycles after its completion, its own reading of "a few cycles".
- The sign-off's `--only bench` leaves out the extra bench runs, which CI runs with `make bench-extra`.
- `pt_in`'s delay cells (1,186 in release 1.6) move by up to 800 between builds of one netlist with the one reference register of both pass-through budgets, and the memory gates' join by their launching registers was taken out (run `rev-fixes`).
- `make signoff` from a fresh clone has not yet been run with release 1.6 in it.
- The derivative's east strip lies 36 um from the nearest VDD feed (east core drop 1.38%, estimate).
- The timing models are checked against the flat block, not used at a top.
- The memories' timing views are typical only, so their slacks, the power and the drop are estimates.
