include = ["signoff/oaken_ha.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha.bumps.toml"]
name = "oaken_ha-eco1"
design = "build/eco/design.json"

# modes, from the same constraint files for every grade, with the clk_core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[files]
synth = "build/eco/synth/oaken_ha.v"
def = "build/eco/layout/oaken_ha.def"
gds = "build/eco/layout/oaken_ha.gds"

# the release layout that the ECO starts from
[frozen]
start = "build/flow/final/oaken_ha.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.u_register_file.ctrl_q[2]$_DFF_P_", "u_ingress.strict_q$_DFF_P_"]
reason = "the two new registers of CTRL.STRICT are new sinks of the clock gates of CTRL and of beat 0"

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# directed test of CTRL.STRICT, beside the twelve runs of the frozen bench
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/eco/src/model/oaken_ref.sv",
         "build/eco/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=strict +seed=10"]

# hand-off views of the ECO, committed beside those of the frozen layout
[[rebuilt]]
committed = "views/1.1/oaken_ha.lef"
built = "build/handoff/eco1/lef/oaken_ha.lef"

[[rebuilt]]
committed = "views/1.1/oaken_ha_ss.lib"
built = "build/handoff/eco1/lib/oaken_ha_ss.lib"

[[rebuilt]]
committed = "views/1.1/oaken_ha_tt.lib"
built = "build/handoff/eco1/lib/oaken_ha_tt.lib"

[[rebuilt]]
committed = "views/1.1/oaken_ha_ff.lib"
built = "build/handoff/eco1/lib/oaken_ha_ff.lib"
