# release 1.1's power over the bench's rate window, the baseline of the low-power part's figure over the
# same window; only the power group is run on it (make power-window-baseline), on the layout of release 1.1
include = ["signoff/oaken_ha.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha.bumps.toml"]
name = "oaken_ha-eco1-window"
design = "build/eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[files]
synth = "build/eco/synth/oaken_ha.v"
def = "build/eco/layout/oaken_ha.def"
gds = "build/eco/layout/oaken_ha.gds"
