# Oaken-HA

Oaken-HA is the posted-write ordering block of one x8 PCIe Gen5 root port on a server I/O die. It takes 64-byte writes from the port's transaction layer, holds them in 256 entries (twenty 128x64 SRAM macros and a 64x64 next-pointer macro), and issues them to the coherent fabric in the order that the relaxed-ordering bit, eight flag windows and fences allow. It is one flat block, `oaken_ha`, on ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with an AHB-Lite control slave on a 300 MHz fabric clock and a 576-bit read-return bus passing through it.

![Placed layout at 64 lists](runs/lists-64.png)

The placed block (run `lists-64`): the pass-through stages on the west and east edges, the four columns of buffer macros with their two channels, and the ordering engine in the east core.

## Targets

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock | 900 MHz at SS, setup with OCV | +129.8 ps worst clk_core setup slack after placement, ideal clocks | `lists-64`, f858192 | open: no clock tree or routing yet |
| Hold | met at SS and FF | -9.9 ps after placement, not repaired | `lists-64`, f858192 | open |
| Accept to issue | at most 10 cycles | 8 cycles on all 64 writes | testbench `test=latency`, 1274f1f | met on RTL |
| Throughput | 28.8 GB/s in and out, also for one requester ID | 28.803 GB/s accepted and issued, many IDs and one ID | testbench `test=workload`, `test=single_id`, 1274f1f | met on RTL |
| Instances | about 50,000 as placed | 42,748 before clock tree and hold buffers | `lists-64`, f858192 | open until the tree is built |
| Macros | 21 | 21 | `lists-64` | met |
| Starting utilization | 52% | 51.9% at the floorplan with scan, 53% placed | `lists-64` | met |
| Outline | about 1.3:1, wide east to west | 192.78 by 148.77 um die (1.30) | `lists-64` | met |
| SLVT share | at most 35% of instances | 0.6% placed | `lists-64` | met so far |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals set to M2 to M7 in the flow | `lists-64` | not routed yet |
| Static IR drop | within 3% | not run | | open |
| Withdrawn 256x64 | in no netlist, library set or GDS | none in the library set and the netlists | `make check-withdrawn` | GDS open |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20 | sign-off `mutants`, 1274f1f | met |
| Sign-off | SIGNOFF PASS | function checks only (lock, design, bench, mutants) | CI | not signed off |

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

Closed: the specification, the Murphi models, the full RTL at 64 lists, the testbench on the RTL, constraints for both modes, and the flow through detailed placement with scan.

Open: the clock tree, hold repair, routing, GDS, the full sign-off run in both modes and all corners, the IR-drop analysis, coverage, and the scan flush simulation. The design is not signed off.
