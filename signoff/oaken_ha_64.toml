# the 64-list part at 900 MHz (release 1.1.1): the function of release 1.1 with the two fixes, laid out again
# from synthesis, in the slot of release 1.0.1
include = ["signoff/oaken_ha.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha.bumps.toml"]
name = "oaken_ha_64"
design = "build/64/design.json"

# modes, from the same constraint files for every part, with the clk_core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[files]
synth = "build/64/synth/oaken_ha.v"
def = "build/64/flow/final/oaken_ha.def"
gds = "build/64/flow/final/oaken_ha.gds"

# drop-in: the part takes the slot of release 1.0.1
[frozen]
start = "build/flow/final/oaken_ha.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the part drops into the slot of release 1.0.1, with its outline, pins and pin order"

# directed test of CTRL.STRICT, beside the twelve runs of the bench of release 1.1
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/64/src/model/oaken_ref.sv",
         "build/64/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=strict +seed=10"]

# CTRL written from 7 to 2 and from 3 to 6 while beat 0 is offered whenever it can be taken
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/64/src/model/oaken_ref.sv",
         "build/64/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=accept_stop +seed=18"]

# rst_fab_n falling 10 ps before a clk_fab edge after an odd number of transfers, between transfers and in a
# write's data phase
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/64/src/model/oaken_ref.sv",
         "build/64/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=fab_reset_replay +seed=19"]

# hand-off views of the part
[[rebuilt]]
committed = "views/1.1.1/oaken_ha.lef"
built = "build/64/handoff/lef/oaken_ha.lef"

[[rebuilt]]
committed = "views/1.1.1/oaken_ha_ss.lib"
built = "build/64/handoff/lib/oaken_ha_ss.lib"

[[rebuilt]]
committed = "views/1.1.1/oaken_ha_tt.lib"
built = "build/64/handoff/lib/oaken_ha_tt.lib"

[[rebuilt]]
committed = "views/1.1.1/oaken_ha_ff.lib"
built = "build/64/handoff/lib/oaken_ha_ff.lib"
