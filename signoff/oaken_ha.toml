include = "signoff/oaken_ha.limits.toml"
design = "design.json"

[files]
synth = "build/synth/oaken_ha.v"
def = "build/flow/final/oaken_ha.def"
gds = "build/flow/final/oaken_ha.gds"

# bump grid on the M9 straps
# Each rail has a bump every 43.2 um east to west (every other strap of its net) and every 45 um
# south to north, staggered against the other rail's. A bump is fed at four points along its strap,
# 4 um apart, under its 16 um pad.
[power]
sources.VDD = [
    ["M9", 30.28, 12.1], ["M9", 30.28, 16.1], ["M9", 30.28, 20.1], ["M9", 30.28, 24.1],
    ["M9", 73.48, 12.1], ["M9", 73.48, 16.1], ["M9", 73.48, 20.1], ["M9", 73.48, 24.1],
    ["M9", 116.68, 12.1], ["M9", 116.68, 16.1], ["M9", 116.68, 20.1], ["M9", 116.68, 24.1],
    ["M9", 159.88, 12.1], ["M9", 159.88, 16.1], ["M9", 159.88, 20.1], ["M9", 159.88, 24.1],
    ["M9", 30.28, 57.1], ["M9", 30.28, 61.1], ["M9", 30.28, 65.1], ["M9", 30.28, 69.1],
    ["M9", 73.48, 57.1], ["M9", 73.48, 61.1], ["M9", 73.48, 65.1], ["M9", 73.48, 69.1],
    ["M9", 116.68, 57.1], ["M9", 116.68, 61.1], ["M9", 116.68, 65.1], ["M9", 116.68, 69.1],
    ["M9", 159.88, 57.1], ["M9", 159.88, 61.1], ["M9", 159.88, 65.1], ["M9", 159.88, 69.1],
    ["M9", 30.28, 102.1], ["M9", 30.28, 106.1], ["M9", 30.28, 110.1], ["M9", 30.28, 114.1],
    ["M9", 73.48, 102.1], ["M9", 73.48, 106.1], ["M9", 73.48, 110.1], ["M9", 73.48, 114.1],
    ["M9", 116.68, 102.1], ["M9", 116.68, 106.1], ["M9", 116.68, 110.1], ["M9", 116.68, 114.1],
    ["M9", 159.88, 102.1], ["M9", 159.88, 106.1], ["M9", 159.88, 110.1], ["M9", 159.88, 114.1],
]
sources.VSS = [
    ["M9", 49.28, 34.6], ["M9", 49.28, 38.6], ["M9", 49.28, 42.6], ["M9", 49.28, 46.6],
    ["M9", 92.48, 34.6], ["M9", 92.48, 38.6], ["M9", 92.48, 42.6], ["M9", 92.48, 46.6],
    ["M9", 135.68, 34.6], ["M9", 135.68, 38.6], ["M9", 135.68, 42.6], ["M9", 135.68, 46.6],
    ["M9", 178.88, 34.6], ["M9", 178.88, 38.6], ["M9", 178.88, 42.6], ["M9", 178.88, 46.6],
    ["M9", 49.28, 79.6], ["M9", 49.28, 83.6], ["M9", 49.28, 87.6], ["M9", 49.28, 91.6],
    ["M9", 92.48, 79.6], ["M9", 92.48, 83.6], ["M9", 92.48, 87.6], ["M9", 92.48, 91.6],
    ["M9", 135.68, 79.6], ["M9", 135.68, 83.6], ["M9", 135.68, 87.6], ["M9", 135.68, 91.6],
    ["M9", 178.88, 79.6], ["M9", 178.88, 83.6], ["M9", 178.88, 87.6], ["M9", 178.88, 91.6],
    ["M9", 49.28, 124.6], ["M9", 49.28, 128.6], ["M9", 49.28, 132.6], ["M9", 49.28, 136.6],
    ["M9", 92.48, 124.6], ["M9", 92.48, 128.6], ["M9", 92.48, 132.6], ["M9", 92.48, 136.6],
    ["M9", 135.68, 124.6], ["M9", 135.68, 128.6], ["M9", 135.68, 132.6], ["M9", 135.68, 136.6],
    ["M9", 178.88, 124.6], ["M9", 178.88, 128.6], ["M9", 178.88, 132.6], ["M9", 178.88, 136.6],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# core reset pin, into its three-flop clk_core synchronizer and two-flop clk_fab copy
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized in each clock domain"

# fabric reset into the core half of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_control.fab_reset_q"]
reason = "the clk_fab register of HRESETn crosses into clk_core through a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"
