include = ["signoff/oaken_ha.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha.bumps.toml"]
design = "design.json"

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
synth = "build/synth/oaken_ha.v"
def = "build/flow/final/oaken_ha.def"
gds = "build/flow/final/oaken_ha.gds"

# hand-off views, committed beside the make target that builds them
[[rebuilt]]
committed = "views/oaken_ha.lef"
built = "build/handoff/lef/oaken_ha.lef"

[[rebuilt]]
committed = "views/oaken_ha_ss.lib"
built = "build/handoff/lib/oaken_ha_ss.lib"

[[rebuilt]]
committed = "views/oaken_ha_tt.lib"
built = "build/handoff/lib/oaken_ha_tt.lib"

[[rebuilt]]
committed = "views/oaken_ha_ff.lib"
built = "build/handoff/lib/oaken_ha_ff.lib"
