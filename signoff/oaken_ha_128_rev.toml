# the derivative's full-mask revision (release 1.6.1): release 1.5.1's function with STATUS.FULL_SEEN synthesized
# from its RTL and the two fixes, laid out on all layers with 50 clusters of spare cells and three fixes of the
# tree stage, in release 1.4's outline and pins
include = ["signoff/oaken_ha_128_rev.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha_128.bumps.toml"]
name = "oaken_ha_128_rev"
design = "build/rev/design.json"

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
synth = "build/rev/synth/oaken_ha.v"
def = "build/rev/flow/final/oaken_ha.def"
gds = "build/rev/flow/final/oaken_ha.gds"

# drop-in: the revision takes the slot of release 1.4
[frozen]
start = "build/128/flow/final/oaken_ha.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision drops into the slot of release 1.4, with its outline, pins and pin order"

# directed test of CTRL.STRICT, beside the twelve runs of the bench of release 1.1
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=strict +seed=10"]

# the exact round-robin grant order over the 128 lists, from list 0 after a core reset and from above the last grant
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=grant_order +seed=11"]

# rst_core_n, then rst_fab_n, at their minimum lengths at and after a fence release that wakes all 128 lists
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=reset_wake +seed=12"]

# STATUS.FULL_SEEN: set, hold after the entries drain, clear, a write of 0, a clear on the set's edge, each reset
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=full_seen +seed=13"]

# completions of writes issued before a core reset, dropped until their tags are issued again and then taken
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=cpl_reissue +seed=14"]


# flag windows moved while the strong writes inside them are held
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=window_move +seed=16"]

# accept and issue rates with STRICT at 1, one write of a list outstanding at a time
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=strict_rates +seed=17"]

# CTRL written from 7 to 2 and from 3 to 6 while beat 0 is offered whenever it can be taken
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=accept_stop +seed=18"]

# rst_fab_n falling 10 ps before a clk_fab edge after an odd number of transfers, between transfers and in a
# write's data phase
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/rev/src/model/oaken_ref.sv",
         "build/rev/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=fab_reset_replay +seed=19"]

# hand-off views of the revision
[[rebuilt]]
committed = "views/1.6.1/oaken_ha.lef"
built = "build/rev/handoff/lef/oaken_ha.lef"

[[rebuilt]]
committed = "views/1.6.1/oaken_ha_ss.lib"
built = "build/rev/handoff/lib/oaken_ha_ss.lib"

[[rebuilt]]
committed = "views/1.6.1/oaken_ha_tt.lib"
built = "build/rev/handoff/lib/oaken_ha_tt.lib"

[[rebuilt]]
committed = "views/1.6.1/oaken_ha_ff.lib"
built = "build/rev/handoff/lib/oaken_ha_ff.lib"
