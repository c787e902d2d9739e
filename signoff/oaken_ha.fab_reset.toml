# fabric reset into the core half of the register bridge, in every part, since each registers rst_fab_n on
# clk_fab before it crosses
[[crossing]]
scheme = "synchroniser"
from = ["u_control.fab_reset_q"]
reason = "the clk_fab register of HRESETn crosses into clk_core through a two-flop synchronizer"
