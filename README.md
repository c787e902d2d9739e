# Oaken-HA

Oaken-HA is the posted-write ordering block of one x8 PCIe Gen5 root port on a server I/O die. It takes 64-byte writes from the port's transaction layer, holds them in 256 entries (twenty 128x64 SRAM macros and a 64x64 next-pointer macro), and issues them to the coherent fabric in the order that the relaxed-ordering bit, eight flag windows and fences allow. It is one flat block, `oaken_ha`, on ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with an AHB-Lite control slave on a 300 MHz fabric clock and a 576-bit read-return bus passing through it. Releases 1.0.1 to 1.3 have 64 lists on one outline, and releases 1.4 to 1.5.1 have 128 lists on a larger die.

![Routed layout of the 128-list derivative with spare cells](runs/spares-signoff.png)

Release 1.5 as signed off, the 128-list derivative with its 50 clusters of spare cells marked in yellow: the register file and the AHB slave at the south-west, the macro field in the middle and the list table and scheduler in the east core (run `spares-signoff`).

## Targets

The rows are the specification's targets. A part with a limit of its own (the 1 GHz grade's clock and rates, the derivative's die) is measured against that limit. Each column's figures come from the run in its header, unless the cell names another.

| Target | Specification | 1.0.1 / 1.1, run `release-1.0.1` | 1.2 at 1 GHz, run `1ghz-signoff` | 1.3 low power, run `lp-signoff` | 1.4 128 lists, run `128-signoff` | 1.5 spares, run `spares-signoff` | 1.5.1 metal-only, run `metal-signoff` |
|---|---|---|---|---|---|---|---|
| Clock | 900 MHz at SS, setup with OCV | +107.4 ps, shift +284.5 ps, TNS 0 (1.1: +109.8 ps, run `eco1`) | +73.5 ps at 1.0 ns, shift +191.0 ps, TNS 0 | +91.7 ps, shift +344.4 ps, TNS 0 | +106.5 ps, shift +290.7 ps, TNS 0 | +73.2 ps, shift +270.5 ps, TNS 0 | +73.1 ps, shift +265.9 ps, TNS 0 |
| Hold | met at SS and FF | +24.7 ps at SS, +7.6 ps at FF (FF at a macro input, an estimate; 1.1: +7.6 ps at FF) | +27.5 ps at SS, +6.5 ps at FF (FF at a macro input, an estimate) | +23.9 ps at SS, +12.7 ps at FF | +35.3 ps at SS, +13.0 ps at FF | +22.5 ps at SS, +11.6 ps at FF | +22.5 ps at SS, +11.6 ps at FF |
| Accept to issue | at most 10 cycles | 8 cycles, RTL and final netlist | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles, RTL and changed netlist |
| Throughput | 28.8 GB/s in and out, also for one requester ID | 28.803 GB/s, many IDs and one ID (RTL) | 32.000 GB/s, against the grade's 32.0 | 28.803 GB/s | 28.803 GB/s | 28.803 GB/s | 28.803 GB/s |
| Instances | about 50,000 as placed | 48,432 routed without fill, of them 1,012 clock buffers and 4,662 delay cells | 49,772, of them 1,091 clock buffers and 5,320 delay cells | 48,741, of them 1,058 clock buffers and 4,099 delay cells | 66,594, of them 1,450 clock buffers and 5,157 delay cells | 66,019, of them 650 spare cells and 4,098 cells of the hold repair | release 1.5's, none added, removed, moved or resized; 18 nets rerouted |
| Macros | 21 | 21 | the 900 MHz part's floorplan | 21 | 21, in the columns and orientations of the 64-list parts | 21, as in release 1.4 | 21 |
| Starting utilization | 52% | 51.9% at the floorplan with scan, 54.7% routed | 52.1%, 55.1% routed | 52.1%, 54.8% routed | 52.0%, 55.0% routed | 52.0%, 55.0% routed | 52.0%, 55.0% routed |
| Outline | about 1.3:1, wide east to west | 192.78 by 148.77 um (1.30), 28,679.88 um2 | 28,679.88 um2, outline and pins unchanged | 28,679.88 um2, outline and pins unchanged | 208.926 by 161.19 um (core 1.30), 33,677 um2, against its 33,000 to 34,200 | release 1.4's outline, pins and pin order, unchanged | release 1.5's, unchanged |
| Setup and hold uncertainty | 33 ps and 8 ps | in the constraints of both modes | the same constraint files | the same constraint files | 33 ps and 8 ps | 33 ps and 8 ps | 33 ps and 8 ps |
| Port budgets | ingress 500 ps, completions 555 ps, egress 610 ps, pass-through 445 ps, AHB 1.67 ns | in the constraints, port skew 34.3 ps | the same in ns, port skew 25.6 ps of 50 ps, longest max delay 1.0 ns | port skew 21.8 ps of 55.6 ps, longest max delay 1.111 ns | port skew 24.2 ps of 55.6 ps, longest max delay 1.111 ns | port skew 13.2 ps of 55.6 ps | port skew 13.2 ps of 55.6 ps |
| SLVT share | at most 35% of instances | 0.0% of 43,995 routed (1.5% of the synthesized cells) | 0.2% of 45,335 | 0.1% of 44,304 | 0.9% of 61,662 | 0.2% of 61,087 | 0.2% of 61,087 |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 power only | as the limits, 0 router violations, DRC deck passed | as the limits, 0 router violations, DRC deck passed | as the limits, 0 router violations, DRC deck passed | as the limits, 0 router violations, DRC deck passed | the change on M2 to M4 and V1 to V3; M5 to M9 and V4 to V8 unchanged |
| Static IR drop | within 3% | 1.94% VDD, 1.81% VSS (estimate) | 2.15% VDD, 2.01% VSS at 2.23 and 1.67 mW a macro (estimate) | 1.67% VDD, 1.03% VSS at the sustained rate, 1.11% and 0.87% over the workload (estimates) | 1.50% VDD, 1.19% VSS, east core 1.38% and 1.19% (estimates) | 1.43% VDD, 1.19% VSS, east core 1.38% and 1.19% (estimates) | 1.43% VDD, 1.19% VSS (estimates) |
| Withdrawn 256x64 | in no netlist, library set or GDS | none in the library set, the netlists, the GDS and every hand-off view | none in the 60 files of the final layout | none in 60 layout files and 80 hand-off files | none in 60 layout files and 80 hand-off files | none in 60 layout files and 80 hand-off files | none in 60 layout files |
| Mutants and coverage | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20, 100% of lines and branches | not in the run record | mutant check passed, counts not in the run record | 30 of 30, 20 of 20, 100% of lines and branches | 30 of 30, 20 of 20, 100% of lines and branches | 30 of 30, 20 of 20, 100% of lines and branches |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, 30 in the release bars (1.1: 30 and 31) | SIGNOFF PASS, 30 checks, 31 in the release bars | SIGNOFF PASS, 30 checks, 31 in the release bars | SIGNOFF PASS, 29 checks, 30 in the release bars | SIGNOFF PASS, 30 checks, 31 in the release bars | SIGNOFF OPEN, 29 checks passed, the frozen M1 item open on a tool row; not signed off |

The SRAM macros have a typical-only timing model and their power is the specification's figure, so every slack through a macro, the power and the drop are estimates. Each part's figures against its own limits, its power by group and its hold repair are in the release notes (Oaken-HA releases), section by release.

## Building and testing

The test command, which CI runs from a clean clone, is

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) and the 12 bench runs on the RTL from four random start states with the assertions on, with that check's failing case. For each later part it runs the part's bench on its patched RTL and routes a top to every pin of its committed abstract: the 1 GHz grade at its periods from four random start states, with its abstract against release 1.1's pins, the low-power part from four random start states, with the failing case of its memory gates' assertions and its abstract against release 1.1's pins, the 128-list derivative, with its directed runs of the grant order, of the resets at a mass wake and of `CTRL.STRICT`, the grant order's failing case on a scheduler that always picks the lowest ready list, the bump maps against their generator and the abstract of release 1.5 against release 1.4's pins, and release 1.5.1, with its `STATUS.FULL_SEEN` run beside those, the proof of that bit's set, clear and priority on the register file with its failing case, and its abstract against release 1.5's pins. Last it runs the layout flow through detailed placement, the placed-design check and its failing case, the equivalence of the placed netlist with the RTL, the sign-off command's early run on the placed DEF, and the withdrawn-macro check with its self-test. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply pin.

The 64-list parts (releases 1.0.1 to 1.3) keep their released bench. The derivative's bench cases are in its test patch and run on releases 1.4, 1.5 and 1.5.1: a fence release that wakes all 128 lists, completion bursts split by each list bit, the exact round-robin grant order over the 128 lists (`test=grant_order`) and either reset at and after a fence release that wakes them all (`test=reset_wake`). Release 1.5.1's test patch adds `test=full_seen`. The sign-off runs these as extra bench runs in its coverage and mutant checks, and `make bench-extra` runs them alone.

| Target | Does |
|---|---|
| `make synth`, `make place` | synthesis into `build/synth`, then floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/flow` |
| `make equiv`, `make early`, `make check-placed` | the last netlist of the flow proved equal to the RTL, the sign-off command's constraint and tap checks on the placed DEF, and utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers |
| `make cts`, `make route`, `make final` | clock tree, scan chains reordered by leaf, hold repair at SS and FF, global and detailed routing and fill, then the final database, DEF, netlist, GDS and layout picture in `build/flow/final` |
| `make handoff`, `make handoff-views` | the hand-off views in `build/handoff` (GDS, LEF abstract, a timing model and SPEF at SS, TT and FF, the constraints of both modes at each corner, the netlists and the DEF), and the LEF abstract and timing models copied into `views/`, where they are committed |
| `make handoff-checks` | the LEF abstract against the DEF, a top routed to every pin of the abstract, the timing models against the flat block at each corner, and no withdrawn memory in any view; `make handoff-checks-cases` shows each failing on a bad input |
| `make eco-all`, `make eco-signoff` | the ECO of release 1.1 on the final database into `build/eco`, and its hand-off views, sign-off and project checks |
| `make macro-map`, `make bump-map`, `make check-bump-maps` | the macro map that the plan includes, from the final DEF, the part's bump map in its sign-off configuration, and both maps compared with their generator |
| `make signoff` | rebuilds everything to GDS and the hand-off views, runs the whole sign-off into `build/signoff/oaken_ha` and the project's own checks, and does the same for the ECO of release 1.1, the 1 GHz grade, the low-power part, the 128-list derivative, the derivative with spare cells and the metal-only change on it (outside CI; all seven took 253 minutes on 15 cores in run `spares-signoff`) |
| `make signoff-layout GRADE=...` | signs off one part alone |
| `make project-checks-selftest` | shows each project check failing on a bad input |
| `make simulator-lost-fall` | the stand-alone case of the clock fall that Verilator loses |
| `make power-window-baseline` | release 1.1's power over the bench's rate window, by the sign-off's power group alone |
| `make model` | the Murphi models of the ordering protocol and the list-table pipeline (outside CI) |

`GRADE` selects a part for any target of the flow, hand-off, checks or sign-off:

| `GRADE` | Part | Build, views, sign-off configuration | Targets of its own |
|---|---|---|---|
| `1ghz` | 1 GHz grade, release 1.2 | `build/1ghz`, `views/1.2`, `signoff/oaken_ha_1ghz.toml` | `check-lef-pins` (with `check-lef-pins-case`): the abstract against release 1.1's outline and PIN sections |
| `lp` | low-power part, release 1.3 | `build/lp`, `views/1.3`, `signoff/oaken_ha_lp.toml` | `check-lef-pins`; `check-memory-gates-case`: the gates' assertions on RTL whose gates miss the held read or never open; `lp-picture`: the memory clock gates of the final DEF, marked on the layout picture |
| `lp-control` | the low-power part without its gates, a control and no release | `build/lp-control`, `signoff/oaken_ha_lp_control.toml` | |
| `128` | 128-list derivative, release 1.4 | `build/128` on its own die, `views/1.4`, `signoff/oaken_ha_128.toml` | `check-bench-lists`: the bench's `CONFIG` read on both netlists against the list count, with `check-bench-lists-case` on the 64-list part's runs; `ir-east-core`: the worst static drop in the east core beside the die's, from the sign-off's analysis; `power-workload`: power over the whole workload by the sign-off's power group alone |
| `spares` | the derivative with spare cells, release 1.5 | `build/spares` with release 1.4's netlist and pins, `views/1.5`, `signoff/oaken_ha_128_spares.toml` | `spare-map`, `check-spare-map`: the spare map of the final DEF in the plan; `spares-fingerprint`, `check-spares-fingerprint`: the SHA-256 of the final DEF and GDS in `views/1.5/fingerprint.txt`; `spares-picture`: the clusters marked on the layout picture |
| `metal` | the metal-only change on it, release 1.5.1 | `build/metal` on release 1.5's layout, `views/1.5.1`, `signoff/oaken_ha_128_metal.toml`; `make metal-signoff GRADE=metal` builds and signs it off | `metal-layout`: the change mapped and routed on the fingerprinted base; `check-m1-vias`: the M1 mask at every changed V1 via; `check-metal-base-case`: the stage's stop on a base built from a changed input; `bench-extra-netlist`: `test=full_seen` on the changed netlist |

Every stage reruns only when the content of its inputs changes, and `build/` may be a link to a cache folder. The layout runs at 8 threads on the machine's first cores (`THREADS`, `PNR_CPUS`) and repeats exactly at a fixed thread count. The sign-off takes up to 7 of the last cores (`SIGNOFF_JOBS`, `SIGNOFF_CPUS`) and the project checks the last 4 (`CHECK_CPUS`). Each is derived from `nproc` and can be set on the command line, for example `make signoff SIGNOFF_CPUS=0-3 SIGNOFF_JOBS=4`. The tools that run each step are listed in `tools/README.rst`.

## What the project needs

- The installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
- OpenROAD (layout pictures and the timer of the project's checks), Verilator, Python 3 and GNU make.
- SymbiYosys with Yosys (read_slang built in) and Z3, for the property proof of `STATUS.FULL_SEEN`.
- rumur, from Debian's packages, for `make model`.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build copies the libraries it uses into `build/kit`, without the withdrawn 256x64 memory.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, sizes, floorplan, clocking, the registers without reset, the macro map and the spare cells.
- `doc/interface.rst`: what is seen at every port and register.
- `doc/integration.rst`: what chip integration needs: outline, pins, supply, clocks, port budgets, resets, scan and the hand-off views.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/release.rst`: each release with its figures, its sign-off runs, its contents and its known limits.
- `views/README.rst`: the committed hand-off views, how they are made and checked.
- `model/murphi/README.rst`: the ordering models.
- `runs/README.rst`: the table of layout runs and their records.
- `tools/README.rst`: the tools, their versions and the step that each runs.

## State

Releases 1.0.1 to 1.5 are signed off, and every project check passed on each. Release 1.5.1 is not:

- Release 1.0.1: `make signoff` from a fresh clone of commit 42969b4 gave SIGNOFF PASS with 29 checks (run `release-1.0.1`), and the release bars passed with 30 on commit ab301b3. Its layout is that of release 1.0 (run `closure-signoff`, commit 354044d).
- Release 1.1: `signoff/oaken_ha_eco1.toml` with `--record` on commit 3514320 gave SIGNOFF PASS with 30 checks (run `eco1`), and the release bars passed with 31 on commit 7d92fda.
- Release 1.2: `signoff/oaken_ha_1ghz.toml` with `--record` on commit 2d45b72 gave SIGNOFF PASS with 30 checks (run `1ghz-signoff`), and the release bars passed with 31 on commit 364187b.
- Release 1.3: `signoff/oaken_ha_lp.toml` with `--record` on commit 11e3abb gave SIGNOFF PASS with 30 checks (run `lp-signoff`), and again on commit 21bc87f with power over the bench's rate window. The release bars passed with 31 on commit 01225f7.
- Release 1.4: `signoff/oaken_ha_128.toml` with `--record` on commit e80f7b8 gave SIGNOFF PASS with 29 checks (run `128-signoff`), and the release bars passed with 30 on commit ab57d50.
- Release 1.5: `signoff/oaken_ha_128_spares.toml` with `--record` on commit 8a6e3f6 gave SIGNOFF PASS with 30 checks (run `spares-signoff`), and the release bars passed with 31 on commit 304ecb7. Its final DEF and GDS are fingerprinted in `views/1.5/fingerprint.txt`, and the flow rebuilt them to it twice.
- Release 1.5.1 is not signed off. `make metal-signoff GRADE=metal SIGNOFF_FLAGS=--record` on commit 20b9693 gave SIGNOFF OPEN with 29 checks passed and every project check passing (run `metal-signoff`). The open item is the frozen check's M1 layer, which counts each new V1 via on a cell pin as an M1 change, listed in `signoff/pending` with a reason that starts with 'tool:'; the project's `check-m1-vias` finds each changed via's M1 enclosure inside its pin, and `check-masks` compares release 1.5's GDS with release 1.5.1's by XOR and finds M1 and every other held layer unchanged, only V1 to V3 and M2 to M4 differing. No cell moved, M5 to M9 are unchanged and 18 nets were rerouted. Its release bars failed on that item alone, with 30 checks passed (commit 9fbea92).

`make signoff` from a fresh clone of commit ca3a411 rebuilt all five and gave SIGNOFF PASS on each (29, 30, 30, 30 and 29 checks), with every record check comparing and every project check passing, in 152 minutes on 15 cores. Releases 1.0.1 to 1.3 came out byte for byte as released, and the derivative's layout is the one signed off (SHA-256 in run `128-signoff`). A `make signoff` from a fresh clone of commit ba604b4 then rebuilt all seven in 253 minutes on 15 cores: SIGNOFF PASS on releases 1.0.1 to 1.5 (29, 30, 30, 30, 29 and 30 checks) and SIGNOFF OPEN on release 1.5.1 with its frozen M1 item alone, every record check comparing and every project check passing. Their netlists, DEF and GDS came out byte for byte as released, release 1.5's to its fingerprint, before release 1.5.1 was drawn on it (run `spares-signoff`).

Open:

- Hold at the input ports and at the memory inputs takes about 2,750 delay cells. Both come from the specification's minimum input delay of 0 with 8 ps of hold uncertainty and from the memory model's 50 ps of hold, and were left as they are (run `hold-repair`).
- The bench's random stimulus repeats only within one build of one simulator, since several processes draw from one generator when they wake at the same time.
- The entry order after a completion is checked within bounds, not exactly, because the interface does not give the number of cycles from an accepted completion to the reuse of its entry. The reset timing in test mode is checked against the functional bounds for the same reason.
- The capture mode of scan is not timed, since the specification's modes are functional and scan shift.
- The review of `CTRL.STRICT` (design review rows C1 to C9) found no design fault, and the requirements name no need for `STRICT`. No test covers a completion whose tag was issued again after a core reset, a `CTRL` write with `STRICT` cut off by `rst_fab_n`, a flag window moved in traffic, or the rates with `STRICT` at 1.
- At clk_fab 3.333 ns the bench's `test=registers` loses one clock fall in Verilator with no error from the design, so the grade's runs take 3.334 ns (listed miss). Verilator 5.046 loses the fall, not the bench (`make simulator-lost-fall`).
- The derivative's bench counts the lists that one fence release or completion burst wakes in the model, since no port shows a write's list, and it prints the gap between the strong writes that a completion burst releases without checking it (run `128-signoff`).
- Coverage counts a generate loop's instances as one (run `128-signoff`). `test=fences` reports its mass wake as made with 256 entries in use, but 129 are in use at the fence release, since the older completions free the rest first; `test=reset_wake` refills them to 256.
- The grant order is checked exactly only among lists that can all be granted, since the interface does not give the cycles from an accepted write or a completion to its list's first possible grant.
- `STATUS.FULL_SEEN`'s set winning over a clear on the same edge is not told apart at the ports: an RTL whose clear wins passes `test=full_seen`, because a buffer that stays full sets the bit again at the next edge. `make check-full-seen-proof GRADE=metal` proves the set's priority, the clear, the hold and the reset on the register file by k-induction, and fails on a register file whose clear wins; the equivalence check carries the register file's RTL to the changed netlist. The bench's model takes an entry as free 16 cycles after its completion, its own reading of the interface's "a few cycles".
- The sign-off's `--only bench` leaves out the extra bench runs, which run in its coverage and mutant checks; CI runs them alone with `make bench-extra`.
- In the hold repair of release 1.5, the list table's paths between gated branches and the growth at the memory inputs were not traced, and the 143 delay cells at `pt_out`, where the tree clocks the second pass-through stage early, were left as they are (run `spares-layout`).
- The derivative's east strip lies 36 um from the nearest VDD feed, since the chip's next VDD bump column falls off its die, and the east core's drop is 1.38% of VDD (estimate).
- The timing models were checked against the flat block but not used at a top level. The routed top of the LEF abstract reaches each pin straight from the top's edge, and its wires are not timed.
- The memories have typical-only timing views and their power is the specification's figure, so the slacks through them, the power and the drop are estimates.
