# control build of the derivative's revision: the revision's netlist through the same flow with the tree
# stage's four fixes off. It is no release; its runs tell each fix from the spread of a rebuild.
include = ["signoff/oaken_ha_128_rev.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha_128.bumps.toml"]
name = "oaken_ha_128_rev_control"
design = "build/rev/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111", FAB_RESET_AT_PIN = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111", FAB_RESET_AT_PIN = "1" }

# fabric reset into the core half of the register bridge, taken at the pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_fab_n"]
to = ["u_control.u_fab_reset_sync.stage_q*"]
reason = "HRESETn crosses into clk_core at the pin, through the two-flop reset synchronizer of the bridge's core half"

[files]
synth = "build/rev/synth/oaken_ha.v"
def = "build/rev-control/flow/final/oaken_ha.def"
gds = "build/rev-control/flow/final/oaken_ha.gds"
