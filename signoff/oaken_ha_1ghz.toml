# the 1 GHz grade (release 1.2.1): the function of release 1.1 with the two fixes, laid out again from synthesis
# at 1.0 ns, on the outline and pins of the 900 MHz part
include = ["signoff/oaken_ha_1ghz.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha.bumps.toml"]
name = "oaken_ha_1ghz"
design = "build/1ghz/design.json"

# modes, from the same constraint files as the 900 MHz part, with the clk_core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[files]
synth = "build/1ghz/synth/oaken_ha.v"
def = "build/1ghz/flow/final/oaken_ha.def"
gds = "build/1ghz/flow/final/oaken_ha.gds"

# drop-in: the grade takes the slot of the 900 MHz part
[frozen]
start = "build/flow/final/oaken_ha.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the slot of the 900 MHz part, with its outline, pins and pin order"

# directed test of CTRL.STRICT, beside the twelve runs, with clk_fab at 3.333 ns as in those runs
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/1ghz/src/model/oaken_ref.sv",
         "build/1ghz/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=strict +seed=10 +fab_ratio=1.1113"]

# CTRL written from 7 to 2 and from 3 to 6 while beat 0 is offered whenever it can be taken
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/1ghz/src/model/oaken_ref.sv",
         "build/1ghz/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=accept_stop +seed=18 +fab_ratio=1.1113"]

# rst_fab_n falling 10 ps before a clk_fab edge after an odd number of transfers, between transfers and in a
# write's data phase
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/1ghz/src/model/oaken_ref.sv",
         "build/1ghz/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=fab_reset_replay +seed=19 +fab_ratio=1.1113"]

# hand-off views of the grade
[[rebuilt]]
committed = "views/1.2.1/oaken_ha.lef"
built = "build/1ghz/handoff/lef/oaken_ha.lef"

[[rebuilt]]
committed = "views/1.2.1/oaken_ha_ss.lib"
built = "build/1ghz/handoff/lib/oaken_ha_ss.lib"

[[rebuilt]]
committed = "views/1.2.1/oaken_ha_tt.lib"
built = "build/1ghz/handoff/lib/oaken_ha_tt.lib"

[[rebuilt]]
committed = "views/1.2.1/oaken_ha_ff.lib"
built = "build/1ghz/handoff/lib/oaken_ha_ff.lib"
