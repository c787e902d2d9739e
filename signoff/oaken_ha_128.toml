# the 128-list derivative (release 1.4): the function of the low-power part with NUM_LISTS = 128, laid out
# from synthesis at 900 MHz on an outline of its own, with the chip's bump map over that outline
include = ["signoff/oaken_ha_128.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha_128.bumps.toml"]
name = "oaken_ha_128"
design = "build/128/design.json"

# modes, from the same constraint files for every part, with the clk_core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# power over the bench's rate window, where the block runs at the sustained rate, as for the low-power part
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[files]
synth = "build/128/synth/oaken_ha.v"
def = "build/128/flow/final/oaken_ha.def"
gds = "build/128/flow/final/oaken_ha.gds"

# directed test of CTRL.STRICT, beside the twelve runs of the bench of release 1.1
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/128/src/model/oaken_ref.sv",
         "build/128/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=strict +seed=10"]

# the exact round-robin grant order over the 128 lists, from list 0 after a core reset and from above the last grant
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/128/src/model/oaken_ref.sv",
         "build/128/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=grant_order +seed=11"]

# rst_core_n, then rst_fab_n, at their minimum lengths at and after a fence release that wakes all 128 lists
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/128/src/model/oaken_ref.sv",
         "build/128/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=reset_wake +seed=12"]

# hand-off views of the derivative, committed beside those of the 64-list parts
[[rebuilt]]
committed = "views/1.4/oaken_ha.lef"
built = "build/128/handoff/lef/oaken_ha.lef"

[[rebuilt]]
committed = "views/1.4/oaken_ha_ss.lib"
built = "build/128/handoff/lib/oaken_ha_ss.lib"

[[rebuilt]]
committed = "views/1.4/oaken_ha_tt.lib"
built = "build/128/handoff/lib/oaken_ha_tt.lib"

[[rebuilt]]
committed = "views/1.4/oaken_ha_ff.lib"
built = "build/128/handoff/lib/oaken_ha_ff.lib"
