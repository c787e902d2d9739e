# Oaken-HA

Oaken-HA is the posted-write ordering block of one x8 PCIe Gen5 root port on a server I/O die. It takes 64-byte writes from the port's transaction layer, holds them in 256 entries (twenty 128x64 SRAM macros and a 64x64 next-pointer macro), and issues them to the coherent fabric in the order that the relaxed-ordering bit, eight flag windows and fences allow. It is one flat block, `oaken_ha`, on ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with an AHB-Lite control slave on a 300 MHz fabric clock and a 576-bit read-return bus passing through it. Four parts are delivered: release 1.1.1 (64 lists, 900 MHz), the 1 GHz grade 1.2.1 and the low-power part 1.3.1, which share one slot, and release 1.6.1, the 128-list derivative on a larger die. Each is its release line's layout again from synthesis with two fixes: a beat 0 is never taken after the `clk_core` edge at which `CTRL.ACCEPT_EN` is cleared, and a fall of `rst_fab_n` at any time reaches both halves of the register bridge from one register, so no register access is executed twice.

![Routed layout of the derivative's full-mask revision](runs/fix-signoff.png)

Release 1.6.1, the 128-list derivative's full-mask revision with its 50 clusters of spare cells in yellow: the register file and the AHB slave at the south-west, the macro field in the middle, the list table and scheduler in the east core (run `fix-signoff`).

## Targets

The rows are the specification's targets. A part with a limit of its own (the 1 GHz grade's clock, rates and port skew, the derivative's die and goals) is measured against that limit. Every figure comes from `make signoff` in a fresh clone of commit f035137 (run `port-buffers`).

| Target | Specification | 1.1.1, 900 MHz | 1.2.1, 1 GHz | 1.3.1, low power | 1.6.1, 128 lists |
|---|---|---|---|---|---|
| Setup, SS with OCV | met at 900 MHz | +82.4 ps | +51.8 ps at 1 GHz | +77.6 ps | +155.2 ps (goal 80) |
| Setup, scan shift | met at 100 MHz | +340.4 ps | +143.7 ps | +291.9 ps | +284.5 ps |
| Hold, SS and FF | met | +23.9, +10.0 ps | +36.3, +12.6 ps | +23.9, +12.3 ps | +28.1, +11.4 ps |
| Accept to issue | at most 10 cycles | 8 | 8 | 8 | 8 |
| Throughput | 28.8 GB/s | 28.803 GB/s | 32.0 GB/s (limit 32) | 28.803 GB/s | 28.803 GB/s |
| Instances | about 50,000 | 49,895 | 49,940 | 49,631 | 66,985 |
| Macros | 21 | 21 | 21 | 21 | 21 |
| Starting utilization | 52% | 52.1% | 52.1% | 52.1% | 52.0% |
| Outline | about 1.3:1 | 192.78 x 148.77 um | the same | the same | 208.926 x 161.19 um |
| Uncertainty | 33 ps setup, 8 ps hold | 33, 8 ps | 33, 8 ps | 33, 8 ps | 33, 8 ps |
| Port skew, clk_core | port budgets as specified | 29.5 ps of 55.6 | 39.0 ps of 50 | 20.1 ps of 55.6 | 39.4 ps of 55.6 |
| SLVT share | at most 35% | 0.1% | 0.1% | 0.0% | 0.1% |
| Routing layers | signals M1 to M7 | within M2 to M7 | within M2 to M7 | within M2 to M7 | within M2 to M7 |
| Static IR drop, VDD | within 3% | 1.95% (est.) | 2.16% (est.) | 1.62% (est.) | 1.52% (est.) |
| Withdrawn 256x64 | nowhere | none | none | none | none |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks |

Each part was built from synthesis to GDS and signed off with SIGNOFF PASS by the same run, and every project check of each part passed in it, the timing models' check against the flat block among them. The SRAM macros have a typical-only timing model and their power is the specification's figure, so every slack through a macro, the power and the drop are estimates. Each part's figures against its own limits, and those of the releases before them, are in the release notes (Oaken-HA releases).

## Building and testing

    make test                      # what CI runs
    make signoff                   # the two slots and the four parts to GDS and sign-off, outside CI
    make signoff-layout GRADE=64   # one part: 64, 1ghz, lp or rev

`.ci/run` from a clean clone of commit f9ca931 with an empty HOME passed `make test` in 19 minutes on 7 cores, beside the release bars on 8 others (run `port-buffers`).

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
| 1.1.1, 64 lists, 900 MHz | SIGNOFF PASS, 30 checks, in a fresh clone; release bars 31 | `port-buffers` | fresh clone of f035137, bars f9ca931 |
| 1.2.1, 1 GHz | SIGNOFF PASS, 30 checks, in a fresh clone; release bars 31 | `port-buffers` | fresh clone of f035137, bars f9ca931 |
| 1.3.1, low power | SIGNOFF PASS, 30 checks, in a fresh clone; release bars 31 | `port-buffers` | fresh clone of f035137, bars f9ca931 |
| 1.6.1, 128 lists | SIGNOFF PASS, 30 checks, in a fresh clone; release bars 31 | `port-buffers` | fresh clone of f035137, bars f9ca931 |
| 1.0.1 | SIGNOFF PASS, 29 checks; release bars 30 | `release-1.0.1` | 42969b4, bars ab301b3 |
| 1.1 ECO | SIGNOFF PASS, 30 checks; release bars 31 | `eco1` | 3514320, bars 7d92fda |
| 1.2, 1 GHz | SIGNOFF PASS, 30 checks; release bars 31 | `1ghz-signoff` | 2d45b72, bars 364187b |
| 1.3, low power | SIGNOFF PASS, 30 checks; release bars 31 | `lp-signoff` | 11e3abb, bars 01225f7 |
| 1.4, 128 lists | SIGNOFF PASS, 29 checks; release bars 30 | `128-signoff` | e80f7b8, bars ab57d50 |
| 1.5, spares | SIGNOFF PASS, 30 checks; release bars 31 | `spares-signoff` | 8a6e3f6, bars 304ecb7 |
| 1.5.1, metal-only | SIGNOFF PASS, 29 checks in a fresh clone, lock passed in the checkout; release bars 31 | `metal-signoff` | fresh clone of c50a171, bars 012fab9 |
| 1.6, revision | SIGNOFF PASS, 30 checks; release bars 31 | `rev-signoff` | 6375260, bars a3d128b |

Releases 1.0.1 to 1.6 take a beat 0 at the `clk_core` edge after one at which a `CTRL` write clears `ACCEPT_EN`, from release 1.1 on classified by the new `STRICT`, and a fall of `rst_fab_n` close before a `clk_fab` edge can execute the last register access again. The four parts above replace them. `make signoff` rebuilds the layouts of releases 1.0.1 and 1.4, which hold the two slots, to their SHA-256 and signs off the four parts. The ECO of release 1.1 (`flow/eco_strict.tcl`, `make eco-signoff`), release 1.5's spare base (`GRADE=spares`) and the metal-only change of release 1.5.1 (`flow/metal_full_seen.tcl`, `make metal-signoff GRADE=metal`), which no delivered part needs, stay in the tree outside `make signoff` and CI, and run as at commit e5b4b20, whose `make signoff` built them with the layouts of releases 1.2, 1.3 and 1.6. The first layouts of releases 1.1.1, 1.2.1 and 1.3.1, without the cells at their long-wire pins, rebuild at commit cbae34e; they needed no ECO or metal change.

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
- The bench's model takes an entry as free 16 cycles after its completion, where the interface gives the second `clk_core` edge, so entry reuse is checked within that bound.
- The sign-off's `--only bench` leaves out the extra bench runs, which CI runs with `make bench-extra`.
- `pt_in` still takes about 2.8 delay cells a bit (1,580 in release 1.6.1) with the port budgets read on the wires and the first pass-through stage clocked one buffer earlier, and its count moves with the reference register between builds (runs `rev-fixes`, `fix-layouts`). The memory gates' join by their launching registers was taken out (run `rev-fixes`).
- A request toggle launched at the edge at which `fab_reset_q` falls is abandoned only while the reset's copy reaches `clk_core` within about one core period of the request. The constraints bound each crossing to one period, not their difference, which was 0.11 to 0.12 ns on the first layouts of releases 1.1.1 and 1.2.1 and was not measured again on their present layouts (review row X4).
- The test-mode reset case of review row X1 was simulated on the control block and is not among the project's tests.
- The derivative's east strip lies 36 um from the nearest VDD feed (east core drop 1.38%, estimate).
- The timing models are checked against the flat block, not used at a top.
- The memories' timing views are typical only, so their slacks, the power and the drop are estimates.
