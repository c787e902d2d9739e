# settings that both the release layout and its ECO follow

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# core reset pin, into its three-flop clk_core synchronizer and two-flop clk_fab copy
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized in each clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# register bridge between clk_fab and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.request_q", "u_control.u_register_file.acknowledge_q"]
reason = "request and acknowledge toggles of the register bridge, each synchronized by four flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.address_q", "u_control.u_ahb_slave.write_q", "u_control.u_ahb_slave.write_data_q",
        "u_control.u_register_file.read_data_q"]
reason = "held stable from the request toggle until the acknowledge toggle returns, and taken only when the synchronized toggle changes"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike, so only HTRANS[1] is decoded (Oaken-HA interface, AHB-Lite slave)"
