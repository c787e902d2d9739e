# the metal-only change of release 1.5.1: STATUS.FULL_SEEN on one cluster of the spare cells of release 1.5,
# with M2 to M4 and V1 to V3 changed and every other layer as released
include = ["signoff/oaken_ha_128.limits.toml", "signoff/oaken_ha.common.toml", "signoff/oaken_ha.fab_reset.toml", "signoff/oaken_ha_128.bumps.toml"]
name = "oaken_ha_128-metal"
design = "build/metal/design.json"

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
synth = "build/metal/synth/oaken_ha.v"
def = "build/metal/layout/oaken_ha.def"
gds = "build/metal/layout/oaken_ha.gds"

# the released base of release 1.5, with every layer but M2 to M4 and V1 to V3 held for every net outside the
# change. A held layer counts the vias on it, and each new connection to a cell pin is a V1 via on that pin's M1
# shape, so the change's own nets are excepted, by the names that the check prints:
#   full_seen_*                        the nine nets that the change creates between the spares of cluster spare_00
#   _13692_                            the core reset, new pin spare_00_inv_1/A
#   u_control._046_                    inverted write data bit 3, new pin spare_00_nor2_0/B
#   u_control.u_register_file._0323_   the register write strobe, new pin spare_00_nand2_0/A
#   u_control.u_register_file._0436_   the inverted STATUS select, new pins spare_00_nor2_0/A and spare_00_nor2_1/A
#   u_control.u_register_file._0537_   the old read data of STATUS bit 3: leaves read_data_q[3]/D, new pin spare_00_oai22/A1
#   spare_00_flop_out                  the spare flip-flop's output, now FULL_SEEN: new pins spare_00_inv_0/A, spare_00_nor2_1/B
#   spare_00_high, spare_00_low        the cluster's tie nets: the inputs of the used spares leave them, two join the high tie
# Inverted entry-count bit 8 (_04243_) takes spare_00_aoi22/A1 through the V1 via that tied it low, in the same
# place, so the check sees no change on it and it is not listed.
[frozen]
start = "build/spares/flow/final/oaken_ha.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["full_seen_*", "_13692_", "u_control._046_", "u_control.u_register_file._0323_",
          "u_control.u_register_file._0436_", "u_control.u_register_file._0537_", "spare_00_flop_out", "spare_00_high",
          "spare_00_low"]
reason = "a metal-only change draws only M2 to M4 and V1 to V3 on the base that was released; each excepted net of the change lands or lifts V1 vias on unchanged M1 pins of the spares and of its own cells, and make check-masks compares the M1 mask itself with release 1.5's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# directed tests beside the twelve runs of the bench: CTRL.STRICT of release 1.1 and STATUS.FULL_SEEN
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/metal/src/model/oaken_ref.sv",
         "build/metal/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=strict +seed=10"]

# the exact round-robin grant order over the 128 lists, from list 0 after a core reset and from above the last grant
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/metal/src/model/oaken_ref.sv",
         "build/metal/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=grant_order +seed=11"]

# rst_core_n, then rst_fab_n, at their minimum lengths at and after a fence release that wakes all 128 lists
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/metal/src/model/oaken_ref.sv",
         "build/metal/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=reset_wake +seed=12"]

# STATUS.FULL_SEEN of release 1.5.1
[[extra_bench]]
top = "oaken_ha_tb"
files = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "build/metal/src/model/oaken_ref.sv",
         "build/metal/src/tb/oaken_ha_tb.sv"]
plusargs = ["+test=full_seen +seed=13"]

# hand-off views of the change, committed beside those of release 1.5
[[rebuilt]]
committed = "views/1.5.1/oaken_ha.lef"
built = "build/metal/handoff/lef/oaken_ha.lef"

[[rebuilt]]
committed = "views/1.5.1/oaken_ha_ss.lib"
built = "build/metal/handoff/lib/oaken_ha_ss.lib"

[[rebuilt]]
committed = "views/1.5.1/oaken_ha_tt.lib"
built = "build/metal/handoff/lib/oaken_ha_tt.lib"

[[rebuilt]]
committed = "views/1.5.1/oaken_ha_ff.lib"
built = "build/metal/handoff/lib/oaken_ha_ff.lib"
