# Oaken-HA

Oaken-HA is the posted-write ordering block of one x8 PCIe Gen5 root port on a server I/O die. It takes 64-byte writes from the port's transaction layer, holds them in 256 entries (twenty 128x64 SRAM macros and a 64x64 next-pointer macro), and issues them to the coherent fabric in the order that the relaxed-ordering bit, eight flag windows and fences allow. It is one flat block, `oaken_ha`, on ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with an AHB-Lite control slave on a 300 MHz fabric clock and a 576-bit read-return bus passing through it.

![Routed layout at 64 lists](runs/signoff-64.png)

The routed block without fill (run `signoff-64`): the pass-through stages on the west and east edges with the M6 wires between them across the macro field, the four columns of buffer macros with their two channels, and the ordering engine in the east core.

## Targets

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock | 900 MHz at SS, setup with OCV | +107.9 ps worst setup slack at SS, routed and extracted, TNS 0 in both modes | `clean-signoff`, 869c1e9 | met |
| Hold | met at SS and FF | +13.8 ps at SS, +4.7 ps at FF, in both modes | `signoff-64` | met |
| Accept to issue | at most 10 cycles | 8 cycles on all 64 writes | testbench `test=latency`, 1274f1f | met on RTL |
| Throughput | 28.8 GB/s in and out, also for one requester ID | 28.803 GB/s accepted and issued, many IDs and one ID | testbench `test=workload`, `test=single_id`, 1274f1f | met on RTL |
| Instances | about 50,000 as placed | 51,611 routed without fill, of them 1,010 clock buffers and 7,864 delay cells | `signoff-64` | met |
| Macros | 21 | 21 | `lists-64` | met |
| Starting utilization | 52% | 51.9% at the floorplan with scan, 53% placed | `lists-64` | met |
| Outline | about 1.3:1, wide east to west | 192.78 by 148.77 um die (1.30) | `lists-64` | met |
| SLVT share | at most 35% of instances | under 0.1% routed | `signoff-64` | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals routed on M2 to M7, M8 and M9 power only | `signoff-64` | met |
| Static IR drop | within 3% | 1.94% on VDD, 1.81% on VSS, fed at a bump grid on M9 (estimate: the memory power rests on typical-only models) | `signoff-64` | met |
| Withdrawn 256x64 | in no netlist, library set or GDS | none in the library set, the netlists and the GDS | `make check-withdrawn`, `signoff-64` | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20 | sign-off `mutants`, 1274f1f | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes at SS, TT and FF, and the project's own checks passed, from a clean checkout | `make signoff`, `clean-signoff`, 869c1e9 | met |

The SRAM macros have a typical-only timing model, so every slack through them is an estimate.

## Building and testing

The test command, which CI runs from a clean clone, is

    make test

It runs the sign-off command's function checks (lock, design, bench, mutants) beside the layout flow through detailed placement, and then the placed-design check and its failing case, the equivalence of the placed netlist with the RTL, the sign-off command's early run on the placed DEF, and the withdrawn-macro check with its self-test. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply pin.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/flow` |
| `make equiv` | proves the last netlist of the flow equal to the RTL |
| `make early` | the sign-off command's constraint and tap checks on the placed DEF |
| `make check-placed` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers |
| `make cts`, `make route` | clock tree with hold repair at SS and FF, then global and detailed routing and fill |
| `make final` | the final database, DEF, netlist, GDS and layout picture in `build/flow/final` |
| `make signoff` | rebuilds everything to GDS, runs the whole sign-off into `build/signoff/oaken_ha` and then the project's own checks (outside CI, about 30 minutes) |
| `make model` | the Murphi models of the ordering protocol and the list-table pipeline (outside CI) |

Every stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

## What the project needs

- The installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
- OpenROAD (layout pictures), Verilator (the testbench), Python 3 and GNU make.
- rumur, from Debian's packages, for `make model`.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build copies the libraries it uses into `build/kit`, without the withdrawn 256x64 memory.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, sizes, floorplan and clocking.
- `doc/interface.rst`: what is seen at every port and register.
- `doc/integration.rst`: what the surrounding chip must provide.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `model/murphi/README.rst`: the ordering models.
- `runs/README.rst`: the table of layout runs and their records.

## State

RTL freeze: the RTL is frozen at commit f858192 (`NUM_LISTS` = 64), with the outline of 192.78 by 148.77 um (28,679.88 um2 die) recorded in the plan. Later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification, the Murphi models, the full RTL at 64 lists, the testbench on the RTL, constraints for both modes, and the layout flow to GDS with scan, clock tree, hold repair, routing, fill and the supply grid.

`make signoff` from a clean checkout of commit 869c1e9 gave SIGNOFF PASS in both modes at every corner, and every project check passed after it (run `clean-signoff`). The design is signed off at the specification's targets.

Open:

- The hand-off views other than GDS, DEF and the final netlist (LEF abstract, Liberty for each corner, SPEF, written constraints) have no make target yet.
- Thin margins: hold at FF is +4.7 ps, and the project's port-skew figure on `clk_core` is 53.6 ps against 55.6 ps.
- Gate simulation of the synthesized netlist failed once (`test=random,seed=9` from one random start, watchdog) in run `first-signoff`. It did not recur in four later full runs, or on the RTL from 16 random starts in the simulator, and its cause is not known.
- From a random start state the RTL's own assertions can fire in the first cycles, before the reset synchronizer has asserted the core reset, because they are disabled only while that reset is low. Sign-off's RTL bench starts from zeros and does not see it.
