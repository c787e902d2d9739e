# control build of the derivative's revision: the revision's netlist through the same flow with the tree
# stage's four fixes off. It is no release; its runs tell each fix from the spread of a rebuild.
include = ["signoff/oaken_ha_128_rev.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha_128.bumps.toml"]
name = "oaken_ha_128_rev_control"
design = "build/rev/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }


[files]
synth = "build/rev/synth/oaken_ha.v"
def = "build/rev-control/flow/final/oaken_ha.def"
gds = "build/rev-control/flow/final/oaken_ha.gds"
