# the derivative's power over the whole workload run, beside its signed-off figure over the rate window, for
# the comparison with the low-power part's workload figure; only the power group is run on it
# (make power-workload GRADE=128)
include = ["signoff/oaken_ha_128.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha_128.bumps.toml"]
name = "oaken_ha_128-workload"
design = "build/128/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[files]
synth = "build/128/synth/oaken_ha.v"
def = "build/128/flow/final/oaken_ha.def"
gds = "build/128/flow/final/oaken_ha.gds"
