# control build of the low-power part: the sources of the part without its memory clock gates (release 1.1's
# RTL with the one-cell reset bypass of release 1.2), through the part's flow at 900 MHz. It is no release;
# its runs give the figures that tell the gates' effect from the spread of a rebuild.
include = ["signoff/oaken_ha.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha.bumps.toml"]
name = "oaken_ha_lp_control"
design = "build/lp-control/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[files]
synth = "build/lp-control/synth/oaken_ha.v"
def = "build/lp-control/flow/final/oaken_ha.def"
gds = "build/lp-control/flow/final/oaken_ha.gds"
