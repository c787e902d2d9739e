# Oaken-HA

Oaken-HA is the posted-write ordering block of one x8 PCIe Gen5 root port on a server I/O die. It takes 64-byte writes from the port's transaction layer, holds them in 256 entries (twenty 128x64 SRAM macros and a 64x64 next-pointer macro), and issues them to the coherent fabric in the order that the relaxed-ordering bit, eight flag windows and fences allow. It is one flat block, `oaken_ha`, on ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with an AHB-Lite control slave on a 300 MHz fabric clock and a 576-bit read-return bus passing through it.

![Routed layout](runs/closure-signoff.png)

The routed block without fill (run `closure-signoff`): the pass-through stages on the west and east edges with the M6 wires between them across the macro field, the four columns of buffer macros with their two channels, and the ordering engine in the east core.

## Targets

Figures are from run `release-1.0.1`, `make signoff` from a fresh clone of commit 42969b4, unless the row names another. They equal those of run `closure-signoff`, since release 1.0.1 changes only the LEF abstract.

| Target | Specification | Measured | State |
|---|---|---|---|
| Clock | 900 MHz at SS, setup with OCV | +107.4 ps worst setup slack at SS in functional mode, +284.5 ps in shift, TNS 0, routed and extracted | met |
| Hold | met at SS and FF | +24.7 ps at SS, +7.6 ps at FF, in both modes (the FF figure is at a macro input, an estimate) | met |
| Accept to issue | at most 10 cycles | 8 cycles on all 64 writes of `test=latency`, on the RTL and on the final netlist | met |
| Throughput | 28.8 GB/s in and out, also for one requester ID | 28.803 GB/s accepted and issued, many IDs and one ID (RTL) | met |
| Instances | about 50,000 as placed | 48,432 routed without fill, of them 1,012 clock buffers and 4,662 delay cells | met |
| Macros | 21 | 21 | met |
| Starting utilization | 52% | 51.9% at the floorplan with scan, 54.7% routed | met |
| Outline | about 1.3:1, wide east to west | 192.78 by 148.77 um die (1.30), 28,679.88 um2 against the 28,680 of the freeze | met |
| Setup and hold uncertainty | 33 ps and 8 ps | in the constraints of both modes, held by the sign-off's sdc check | met |
| Port budgets | ingress 500 ps, completions 555 ps, egress 610 ps, pass-through 445 ps, AHB 1.67 ns | in the constraints, at the registers' mean clock arrival; port skew 34.3 ps | met |
| SLVT share | at most 35% of instances | 0.0% of 43,995 instances routed (1.5% of the synthesized cells) | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 power only | met |
| Static IR drop | within 3% | 1.94% on VDD, 1.81% on VSS, fed at a bump grid on M9 (estimate: the memory power is the specification's) | met |
| Withdrawn 256x64 | in no netlist, library set or GDS | none in the library set, the netlists, the GDS and every hand-off view | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 in control logic; coverage 100% of lines and branches | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes at SS, TT and FF, the record check comparing | met |

The SRAM macros have a typical-only timing model, so every slack through them is an estimate.

## 1 GHz grade (release 1.2)

The 1 GHz grade has the function of release 1.1 and drops into the slot of the 900 MHz part: the same outline, the same pins on the same layers at the same places, and the same supply pins. It is synthesized and laid out again with clk_core at 1.0 ns at SS, by the same scripts and constraint files with `GRADE=1ghz` (for example `make final GRADE=1ghz`), into `build/1ghz`, and signed off by `signoff/oaken_ha_1ghz.toml`. Its one RTL change, `grade/rtl.patch`, builds the test bypass of the reset synchronizers as one cell, so that the timer can cut `rst_core_n` from the functional paths to `ing_ready`, `egr_valid` and `cpl_ready` (run `1ghz-first-placement`). Its hand-off views are in `build/1ghz/handoff`, and its LEF abstract and timing models are committed in `views/1.2`.

![Routed layout of the 1 GHz grade](runs/1ghz-signoff.png)

Figures are from run `1ghz-signoff` (`signoff run signoff/oaken_ha_1ghz.toml --record` on commit 2d45b72), unless the row names another.

| Target | Grade's limit | Measured | State |
|---|---|---|---|
| Clock | clk_core 1.0 ns at SS with 5% OCV, clk_fab 3.333 ns, shift 10 ns | +73.5 ps worst setup slack at SS in functional mode (`ing_valid` to the beat-1 clock gate), +191.0 ps in shift, TNS 0, routed and extracted | met |
| Hold | met at SS and FF, 8 ps uncertainty | +27.5 ps at SS, +6.5 ps at FF, both modes (the FF figure is at a macro input, an estimate) | met |
| Port budgets | as the 900 MHz part, in ns | in the same constraints, at the registers' mean clock arrival; port skew 25.6 ps against 50 ps | met |
| Longest `set_max_delay` | at most 1.0 ns | 1.0 ns, the crossings' bound of one clk_core period | met |
| Throughput | at least 32.0 GB/s accepted and issued, also for one ID | 32.000 GB/s in `test=workload` and in `test=single_id` | met |
| Accept to issue | at most 10 cycles, exactly 8 in the bench | 8 cycles on the RTL and on the final netlist | met |
| Outline and pins | the 900 MHz part's, at most 28,680 um2 | 28,679.88 um2; ports, pins, pin order and outline unchanged against the release layout (sign-off's frozen check); 2,005 PIN sections equal to release 1.1's (`make check-lef-pins GRADE=1ghz`) | met |
| Static IR drop | within 3% with 2.23 and 1.67 mW per macro | 2.15% on VDD, 2.01% on VSS (estimate) | met |
| SLVT share | at most 35% of instances | 0.2% of 45,335 instances | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | as the limits, 0 router violations, the DRC deck passed | met |
| Cells | synthesis at most 100,000 | 35,879 synthesized; 49,772 instances routed without fill | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes at SS, TT and FF | met |

The grade's bench runs take clk_fab at 3.334 ns (`+fab_ratio=1.1113`), the period of the 900 MHz runs. At 3.333 ns `test=registers` loses one clock fall in Verilator, as the sign-off builds the bench, with no error from the design, and passes in the project's simulator (`make bench-fab-3333 GRADE=1ghz`). Verilator 5.046 loses the fall, not the bench: when a process starts to wait on `@(posedge clk_fab)` in the time step of a fall, after the fall, Verilator's trigger update for that wait overwrites the previous value that the `@(negedge clk_fab)` trigger also reads, which IEEE 1800 does not allow. `make simulator-lost-fall` runs a stand-alone case of it. That Verilator run stays a listed miss.

## Low-power part (release 1.3)

The low-power part has the function of release 1.1 at 900 MHz and drops into the slot of the 900 MHz part: the same outline, the same pins on the same layers at the same places, and the same supply pins. Each memory clock is gated by its access enable: each bank of the data and header buffers by its chip enable, with one clock gate and one BUFx12 for each of the bank's two macro columns, and the 1R1W macro's write and read clocks by its write and read enables (`lp/rtl.patch`, beside the one-cell reset bypass of release 1.2). The gates join the clock tree so that the macros are clocked 16 to 34 ps ahead of the registers around them. It is synthesized and laid out again by the same scripts with `GRADE=lp`, into `build/lp`, and signed off by `signoff/oaken_ha_lp.toml`; its LEF abstract and timing models are committed in `views/1.3`. `GRADE=lp-control` builds the same sources without the gates, as a control.

![Routed layout of the low-power part, memory clock gates marked](runs/lp-signoff.png)

The yellow boxes mark the six memory clock gates and their buffers, beside the middle of the clock pins that each drives (run `lp-signoff`).

Figures are from run `lp-signoff`: `signoff run signoff/oaken_ha_lp.toml --record` on commit 11e3abb, and again on the same layout, rebuilt byte for byte, on commit 21bc87f with power counted over the bench's rate window, which changed no other figure.

| Target | Part's limit | Measured | State |
|---|---|---|---|
| Clock | clk_core 1.111 ns at SS with 5% OCV, clk_fab 3.333 ns, shift 10 ns | +91.7 ps worst setup slack at SS in functional mode, +344.4 ps in shift, TNS 0, routed and extracted | met |
| Hold | met at SS and FF, 8 ps uncertainty | +23.9 ps at SS, +12.7 ps at FF, both modes | met |
| Port budgets | as the 900 MHz part; longest `set_max_delay` at most 1.111 ns | the same constraints; port skew 21.8 ps against 55.6 ps; longest max delay 1.111 ns | met |
| Power at the sustained rate, TT | at most 95 mW | 88.04 mW over the bench's rate window, against 115.43 mW for release 1.1 over the same window; 74.38 mW over the whole workload, against 112.18 mW (estimates, run `lp-power`) | met |
| Cell area | at most 7,790 um2 (release 1.1: 7,709 um2) | 7,737.6 um2; control build 7,813.9 um2 (run `lp-first-tree`) | met |
| Hold-repair cells at memory inputs | no more than the control build | 462 against the control's 1,035; 4,129 in the hold repair in all, against 5,526 (run `lp-signoff`) | met |
| Outline and pins | the 900 MHz part's, at most 28,680 um2 | 28,679.88 um2; ports, pins, pin order and outline unchanged against the release layout (sign-off's frozen check); 2,005 PIN sections equal to release 1.1's (`make check-lef-pins GRADE=lp`) | met |
| Throughput | at least 28.8 GB/s accepted and issued, also for one ID | 28.803 GB/s in `test=workload` and in `test=single_id` | met |
| Accept to issue | at most 10 cycles, exactly 8 in the bench | 8 cycles on the RTL and on the final netlist | met |
| Static IR drop | within 3% with 2.0 and 1.5 mW per macro | 1.67% on VDD, 1.03% on VSS at the sustained rate's power; 1.11% and 0.87% at the workload's mean (estimates) | met |
| SLVT share | at most 35% of instances | 0.1% of 44,304 instances | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | as the limits, 0 router violations, the DRC deck passed | met |
| Cells | synthesis at most 100,000 | 35,956 synthesized; 48,741 instances routed without fill | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes at SS, TT and FF | met |

Power by group at TT, in mW, over the whole workload and over the bench's rate window, where the block runs at the sustained rate (run `lp-power`; estimates, from the memories' typical-only model and the specification's memory power):

| Group | Release 1.1 | Control build | Low-power part | Release 1.1, rate window | Low-power part, rate window |
|---|---|---|---|---|---|
| macro power that the specification adds | 41.50 | 41.50 | 41.50 | 41.50 | 41.50 |
| memory clock pins | 53.27 | 53.27 | 15.54 | 53.27 | 25.91 |
| memory leakage, other pins and outputs | 2.93 | 2.93 | 2.93 | 3.07 | 3.07 |
| cells that clock the memories | 0.32 | 0.30 | 0.09 | 0.32 | 0.15 |
| register clock tree | 2.87 | 2.84 | 3.02 | 3.20 | 3.35 |
| logic | 11.30 | 11.46 | 11.30 | 14.07 | 14.06 |
| total | 112.18 | 112.30 | 74.38 | 115.43 | 88.04 |

At the sustained rate each bank is clocked on one edge in two, as the plan expected (85.6 mW); the logic and the register tree draw 3.1 mW more there than their workload means.

Cells of the hold repair by class, from `scripts/hold_cells.py` on the final DEF (runs `lp-first-tree` and `lp-signoff`):

| Class | Release 1.1 | Control build | Low-power part |
|---|---|---|---|
| input port to register data | 1,906 | 2,416 | 1,958 |
| register to scan input | 1,193 | 1,195 | 1,178 |
| logic to memory input | 842 | 1,035 | 462 |
| logic to register data | 461 | 610 | 428 |
| others | 283 | 270 | 103 |
| total | 4,685 | 5,526 | 4,129 |

## 128-list derivative (release 1.4)

The derivative has the function of the low-power part with 128 lists (`NUM_LISTS` = 128), for root ports whose devices carry many requester IDs, at 900 MHz on an outline of its own. `CONFIG` reads 0x0100_0080, the list is the low seven bits of the XOR of the requester ID's two bytes, and nothing else at the ports changes. Its one RTL change, `derivative/rtl.patch`, sets the top's list count after the patches of releases 1.1 to 1.3, and synthesis, the equivalence reference and every check take the count from there. A test patch, `derivative/tb.patch`, adds a fence release that wakes all 128 lists and completion bursts split by each list bit. It is synthesized and laid out by the same scripts with `GRADE=128`, into `build/128`, on a die of 208.926 by 161.19 um set at 52% of its first scan netlist, and signed off by `signoff/oaken_ha_128.toml`; its LEF abstract and timing models are committed in `views/1.4`.

![Routed layout of the 128-list derivative, memory clock gates marked](runs/128-signoff.png)

The macro field keeps its columns and channels and is centred on the taller die, and the list table and the scheduler fill the wider east core. The yellow boxes mark the six memory clock gates and their buffers (run `128-signoff`).

Figures are from run `128-signoff` (`signoff run signoff/oaken_ha_128.toml --record` on commit e80f7b8), unless the row names another.

| Target | Derivative's limit | Measured | State |
|---|---|---|---|
| Function | release 1.3's with 128 lists; `CONFIG` reads 0x0100_0080 on the RTL and on every netlist | the bench passes on the RTL and on both netlists from three random starts and all ones, and on the RTL from 4 random start states (48 runs); `CONFIG` read as 0x0100_0080 in every run (`check-bench-lists`, 52 reads on each netlist); coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20 | met |
| Clock | clk_core 1.111 ns at SS with 5% OCV and 33 ps setup uncertainty, clk_fab 3.333 ns, shift 10 ns | +106.5 ps worst setup slack at SS in functional mode (`egr_ready` to the egress output gate), +290.7 ps in shift, TNS 0, routed and extracted | met |
| Hold | met at SS and FF in both modes, 8 ps uncertainty | +35.3 ps at SS, +13.0 ps at FF, both modes | met |
| Port budgets | as the 900 MHz part | the same constraints; port skew 24.2 ps against 55.6 ps; longest max delay 1.111 ns | met |
| Throughput | at least 28.8 GB/s accepted and issued, also for one ID | 28.803 GB/s in `test=workload` and in `test=single_id` | met |
| Accept to issue | at most 10 cycles, exactly 8 in the bench | 8 cycles on the RTL and on the final netlist | met |
| Outline | 52% with scan at the floorplan, about 1.30 to 1; die 33,000 to 34,200 um2 | 52.0% at the floorplan (55.0% routed); core 206.766 by 159.03 um (1.30), die 208.926 by 161.19 um, 33,677 um2 | met |
| Macros | the same 21, columns, channels, halos and orientation | 21, in the columns and orientations of the 64-list parts, the field at y 30.24 um (`check-placed`, doc/macro_map_128.rst) | met |
| Pins | the 900 MHz part's sides and order | the same sides and layers, ingress and control south, egress and completions north, pass-through west to east, each `pt_out` bit level with its `pt_in` bit; positions spread over the longer edges by the same pin script | met |
| Static IR drop | within 3% with 2.0 and 1.5 mW per macro, the chip's bump map over this die | 1.50% on VDD, 1.19% on VSS; in the east core 1.38% and 1.19% (`make ir-east-core`; estimates) | met |
| SLVT share | at most 35% of instances | 0.9% of 61,662 instances | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | as the limits, 0 router violations, the DRC deck passed | met |
| Cells | the sign-off's size check against 106,000 planned | 50,645 synthesized by the sign-off's count (50,530 buffers and ties aside); 66,594 instances routed without fill | met |
| Sign-off | SIGNOFF PASS with every goal, the project's checks and `--release` | SIGNOFF PASS, 29 checks, both modes at SS, TT and FF; every project check passed; `--release` on commit ab57d50: SIGNOFF PASS, 30 checks, the record check comparing | met |

Power by group at TT, in mW, over the whole workload and over the bench's rate window (runs `lp-power` and `128-signoff`; the derivative's workload figure by `make power-workload GRADE=128`; estimates, from the memories' typical-only model and the specification's memory power):

| Group | Low-power part | Derivative | Low-power part, rate window | Derivative, rate window |
|---|---|---|---|---|
| macro power that the specification adds | 41.50 | 41.50 | 41.50 | 41.50 |
| memory clock pins | 15.54 | 15.78 | 25.91 | 25.63 |
| memory leakage, other pins and outputs | 2.93 | 2.93 | 3.07 | 3.07 |
| cells that clock the memories | 0.09 | 0.09 | 0.15 | 0.15 |
| register clock tree | 3.02 | 3.74 | 3.35 | 4.07 |
| logic | 11.30 | 12.94 | 14.06 | 15.78 |
| total | 74.38 | 76.99 | 88.04 | 90.20 |

Cells of the hold repair by class, from `scripts/hold_cells.py` on the final DEF (runs `lp-signoff` and `128-first-tree`):

| Class | Low-power part | Derivative |
|---|---|---|
| input port to register data | 1,958 | 1,749 |
| register to scan input | 1,178 | 1,634 |
| logic to register data | 428 | 1,118 |
| logic to memory input | 462 | 250 |
| register to logic | 17 | 257 |
| others | 86 | 160 |
| total | 4,129 | 5,168 |

The derivative's inputs whose loads lie over 40 um from their pin meet a buffer beside it (281 inputs), so that the timing model sees a cell input and not a long wire; without them the project's Liberty check failed by 6.2 ps at SS on the hold of `ing_data[169]` (run `128-first-tree`).

## Building and testing

The test command, which CI runs from a clean clone, is

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the 12 bench runs on the RTL from four random start states with the assertions on and that check's failing case, the 1 GHz grade's bench at its periods, also from four random start states, with its committed abstract against release 1.1's pins and routed at a top, the low-power part's bench on its patched RTL, also from four random start states, with the failing case of its memory gates' assertions and its committed abstract against release 1.1's pins and routed at a top, the 128-list derivative's bench on its patched RTL with its committed abstract routed at a top and the bump maps against their generator, and the layout flow through detailed placement, followed by the placed-design check and its failing case, the equivalence of the placed netlist with the RTL, the sign-off command's early run on the placed DEF, and the withdrawn-macro check with its self-test. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply pin. From a clean clone of commit ab57d50, with an empty `HOME`, `.ci/run` passed in 14.1 minutes on 8 cores while a sign-off ran on the other 7; the derivative's bench took 113 s of it.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/flow` |
| `make equiv` | proves the last netlist of the flow equal to the RTL |
| `make early` | the sign-off command's constraint and tap checks on the placed DEF |
| `make check-placed` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers |
| `make cts`, `make route` | clock tree, scan chains reordered by leaf, hold repair at SS and FF, then global and detailed routing and fill |
| `make final` | the final database, DEF, netlist, GDS and layout picture in `build/flow/final` |
| `make handoff` | the hand-off views from the final database into `build/handoff`: GDS, LEF abstract, a timing model and SPEF at SS, TT and FF, the constraints of both modes at each corner, the netlists and the DEF |
| `make handoff-views` | copies the LEF abstract and the timing models into `views/`, where they are committed |
| `make handoff-checks` | the LEF abstract against the DEF, a top routed to every pin of the abstract, the timing models against the flat block at each corner, and no withdrawn memory in any view; `make handoff-checks-cases` shows each failing on a bad input |
| `make eco-all`, `make eco-signoff` | the ECO of release 1.1 on the final database into `build/eco`, and its hand-off views, sign-off and project checks |
| `make macro-map` | writes the macro map that the plan includes, from the final DEF |
| `make signoff` | rebuilds everything to GDS and the hand-off views, runs the whole sign-off into `build/signoff/oaken_ha` and then the project's own checks, and does the same for the ECO of release 1.1, the 1 GHz grade, the low-power part and the 128-list derivative (outside CI; all five took 152 minutes on 15 cores in run `128-signoff`) |
| `GRADE=1ghz` | with any target of the flow, hand-off, checks or sign-off, the 1 GHz grade in `build/1ghz`, with `views/1.2` and `signoff/oaken_ha_1ghz.toml`; `make signoff-layout GRADE=1ghz` signs off the grade alone |
| `make check-lef-pins GRADE=1ghz` | the grade's LEF abstract against release 1.1's outline and PIN sections, with `check-lef-pins-case` |
| `GRADE=lp`, `GRADE=lp-control` | with any target of the flow, hand-off, checks or sign-off, the low-power part in `build/lp`, with `views/1.3` and `signoff/oaken_ha_lp.toml`, or its control build in `build/lp-control`; `make signoff-layout GRADE=lp` signs off the part alone |
| `make check-memory-gates-case GRADE=lp` | the memory gates' assertions on RTL whose gates miss the held read or never open |
| `make lp-picture GRADE=lp` | lists the memory clock gates of the final DEF and marks them on the layout picture |
| `GRADE=128` | with any target of the flow, hand-off, checks or sign-off, the 128-list derivative in `build/128` on its own die, with `views/1.4` and `signoff/oaken_ha_128.toml`; `make signoff-layout GRADE=128` signs off the derivative alone |
| `make check-bench-lists GRADE=128` | the bench's `CONFIG` read on the derivative's netlists against its list count, with `check-bench-lists-case` on the 64-list part's runs |
| `make ir-east-core GRADE=128` | the worst static drop in the east core beside the die's, from the sign-off's analysis |
| `make bump-map`, `make check-bump-maps` | writes the part's bump map into its sign-off configuration, and compares both maps with their generator |
| `make power-window-baseline`, `make power-workload GRADE=128` | release 1.1's power over the bench's rate window, and the derivative's over the whole workload, each by the sign-off's power group alone |
| `make simulator-lost-fall` | the stand-alone case of the clock fall that Verilator loses |
| `make project-checks-selftest` | shows each project check failing on a bad input |
| `make model` | the Murphi models of the ordering protocol and the list-table pipeline (outside CI) |

Every stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

The layout runs at 8 threads on the machine's first cores (`THREADS`, `PNR_CPUS`), and it repeats exactly at a fixed thread count. The sign-off takes up to 7 of the last cores (`SIGNOFF_JOBS`, `SIGNOFF_CPUS`), and the project checks the last 4 (`CHECK_CPUS`). Each is derived from `nproc` and can be set on the command line, for example `make signoff SIGNOFF_CPUS=0-3 SIGNOFF_JOBS=4`.

## What the project needs

- The installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
- OpenROAD (layout pictures and the timer of the project's checks), Verilator, Python 3 and GNU make.
- rumur, from Debian's packages, for `make model`.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build copies the libraries it uses into `build/kit`, without the withdrawn 256x64 memory.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, sizes, floorplan, clocking, the registers without reset and the macro map.
- `doc/interface.rst`: what is seen at every port and register.
- `doc/integration.rst`: what chip integration needs: outline, pins, supply, clocks, port budgets, resets, scan and the hand-off views.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/release.rst`: the contents of the release and its known limits.
- `views/README.rst`: the committed hand-off views, how they are made and checked.
- `model/murphi/README.rst`: the ordering models.
- `runs/README.rst`: the table of layout runs and their records.

## State

RTL freeze: the RTL is frozen at commit f858192 (`NUM_LISTS` = 64), with the outline of 192.78 by 148.77 um (28,679.88 um2 die) recorded in the plan and held by the sign-off as a goal. One change followed, with its reason: the RTL's assertions are held off until a reset has been seen (design review T2), which leaves the synthesized netlist unchanged.

Signed off: `make signoff` from a clean checkout of commit 354044d gave SIGNOFF PASS with 30 checks in both modes at SS, TT and FF, the record check comparing every figure with `runs/signoff.csv` (run `closure-signoff`). A first clean run of commit 1570def with `SIGNOFF_FLAGS=--record` wrote that file and also gave SIGNOFF PASS. Every project check passed after each: scan flush, reset simulation of the RTL and the final netlist, clock tree and insertion delay, utilization, SLVT share, latency on the RTL and the final netlist, the withdrawn memory in the final layout and in every hand-off view, the LEF abstract against the DEF, and the timing models against the flat block. The design is signed off at the specification's targets, and its figures in the table above come from that run. Later commits change only documents and run records.

Release 1.0.1 keeps that layout and opens the LEF abstract at each signal pin (run `release-1.0.1`). `make signoff` from a fresh clone of commit 42969b4 gave SIGNOFF PASS with 29 checks, the record check comparing, and every project check passed; the routed top to all 2,003 pins passed with no overflow and no router violation, and fails on the 1.0 abstract. The release bars (`signoff run signoff/oaken_ha.toml --release`) passed with 30 checks on commit ab301b3. The netlists, DEF, GDS and timing models are those of release 1.0, byte for byte.

Release 1.1 adds `CTRL.STRICT`, a control bit that makes every write strong, as a functional ECO on that layout (run `eco1`). The frozen RTL, testbench and layout scripts are unchanged; the RTL and test changes are patches in `eco/`, and `flow/eco_strict.tcl` adds 6 cells to the final database with no other cell moved or removed, and reroutes 20 nets. Its own configuration, `signoff/oaken_ha_eco1.toml` (`oaken_ha-eco1`), gave SIGNOFF PASS with 30 checks and its goals met (at most 40 cells added, none removed, at most 200 nets rerouted), with the equivalence proved against the resynthesized patched RTL; setup at SS is +109.8 ps and hold at FF +7.6 ps. That run, with `--record` on commit 3514320, wrote the ECO's rows of `runs/signoff.csv`. `make signoff` from a fresh clone of commit 96aea2d then rebuilt the release layout and the ECO and gave SIGNOFF PASS on both configurations (29 and 30 checks), each record check comparing, and every project check passed on both layouts; it took 70 minutes on 15 cores. The ECO's hand-off views are in `build/handoff/eco1` and its LEF abstract and timing models are committed in `views/1.1`.

Release 1.2 is the 1 GHz grade (section above). `signoff run signoff/oaken_ha_1ghz.toml --record` on commit 2d45b72 gave SIGNOFF PASS with 30 checks and wrote the grade's rows of `runs/signoff.csv`, and every project check passed on the grade's layout, netlist and views, the comparison of its LEF pins with release 1.1's among them (run `1ghz-signoff`). The release bars passed on the grade (`signoff run signoff/oaken_ha_1ghz.toml --release`, 31 checks, commit 364187b) and on the ECO (`signoff run signoff/oaken_ha_eco1.toml --release`, 31 checks, commit 7d92fda), each with the record check comparing. The constraint files now take the clk_core period from `CORE_PERIOD_PS`, which each configuration gives its modes. The release layout and the ECO, built again from a fresh clone of commit 37d27b5 with these scripts, have the same netlists, DEF, GDS, SPEF, written constraints and views as release 1.1, byte for byte (SHA-256 in the run record). `make signoff` from a fresh clone of commit d9982c1 then rebuilt release 1.0.1, the ECO and the grade and gave SIGNOFF PASS on all three configurations (29, 30 and 30 checks), each record check comparing, and all 34 project checks passed; it took 104 minutes on 15 cores.

Release 1.3 is the low-power part (section above). `signoff run signoff/oaken_ha_lp.toml --record` on commit 11e3abb gave SIGNOFF PASS with 30 checks and both goals met (74.38 mW against 95, 7,737.6 um2 against 7,790), and wrote the part's rows of `runs/signoff.csv`; every project check passed on the part's layout, netlist and views, its LEF pins against release 1.1's among them (run `lp-signoff`). The release bars passed on the part (`signoff run signoff/oaken_ha_lp.toml --release`, 31 checks, commit 01225f7), with the record check comparing. Release 1.0.1, the ECO of release 1.1 and the 1 GHz grade, built again from a fresh clone of commit 11e3abb, have the same netlists, DEF and GDS as released, byte for byte (SHA-256 in the run record). `make signoff` from a fresh clone of commit c07d56a then rebuilt release 1.0.1, the ECO, the grade and the low-power part and gave SIGNOFF PASS on all four configurations (29, 30, 30 and 30 checks), each record check comparing, and all 50 project checks passed; it took 118 minutes on 15 cores.

Release 1.4 is the 128-list derivative (section above). `signoff run signoff/oaken_ha_128.toml --record` on commit e80f7b8 gave SIGNOFF PASS with 29 checks, its goals met (the rates, the latency and a die of 33,677 um2), and wrote its rows of `runs/signoff.csv`; every project check passed on its layout, netlist and views, the bench's `CONFIG` read on both netlists among them (run `128-signoff`). The release bars passed on the derivative (`signoff run signoff/oaken_ha_128.toml --release`, 30 checks, commit ab57d50), with the record check comparing all 23 recorded figures. The low-power part was signed off again on its rebuilt layout with power over the bench's rate window: 88.04 mW against its 95 mW goal (run `lp-signoff`). `make signoff` from a fresh clone of commit ca3a411 then rebuilt release 1.0.1, the ECO, the grade, the low-power part and the derivative and gave SIGNOFF PASS on all five configurations (29, 30, 30, 30 and 29 checks), each record check comparing, and every project check passed; it took 152 minutes on 15 cores. Releases 1.0.1 to 1.3 rebuilt there are byte for byte as released, and the derivative's layout is the one signed off (SHA-256 in run `128-signoff`).

The hand-off views are built by `make handoff`. The LEF abstract and the timing models are committed in `views/` and compared by the sign-off's rebuilt check. No item stands in `signoff/pending`.

Open:

- Hold at the input ports and at the memory inputs takes about 2,750 delay cells. Both come from the specification's minimum input delay of 0 with 8 ps of hold uncertainty, and from the memory model's 50 ps of hold, and were left as they are (run `hold-repair`).
- The bench's random stimulus repeats only within one build of one simulator, since several processes draw from one generator when they wake at the same time.
- The entry order after a completion is checked within bounds, not exactly, because the interface does not give the number of cycles from an accepted completion to the reuse of its entry. The reset timing in test mode is checked against the functional bounds for the same reason.
- The capture mode of scan is not timed, since the specification's modes are functional and scan shift.
- The review of `CTRL.STRICT` (design review rows C1 to C9) found no design fault. The requirements name no need for `STRICT`, and these cases are not covered by a test: a completion whose tag was issued again after a core reset, a `CTRL` write with `STRICT` cut off by `rst_fab_n`, a flag window moved in traffic, and the rates with `STRICT` at 1.
- At clk_fab 3.333 ns the bench's `test=registers` loses one clock fall in Verilator, with no error from the design; the grade's runs take 3.334 ns (listed miss). Verilator 5.046 loses the fall, not the bench (`make simulator-lost-fall`).
- The 128-list derivative's bench counts the lists that one fence release or completion burst wakes in the model, since no port shows a write's list. Fairness between lists is not specified, so a scheduler that served lists 64 to 127 only when no lower list was ready would pass. The gap between the strong writes that a completion burst releases is printed, not checked. Coverage counts a generate loop's instances as one, and no reset is applied during a mass wake of all lists (run `128-signoff`).
- The derivative's east strip lies 36 um from the nearest VDD feed, since the chip's next VDD bump column falls off its die; the east core's drop is 1.38% of VDD (estimate).
- The timing models were checked against the flat block but not used at a top level. The routed top of the LEF abstract reaches each pin straight from the top's edge, and its wires are not timed.
- The memories have typical-only timing views, and their power is the specification's figure, so the slacks through them, the power and the drop are estimates.
