# settings that both the release layout and its ECO follow

# bump grid on the M9 straps
# Each rail has a bump every 43.2 um east to west and every 45 um south to north, staggered against the
# other rail's. A bump's 16 um pad covers three M9 straps of its net, 7.2 um apart, and it is fed at
# four points 4 um apart along each of them.
[power]
sources.VDD = [
    ["M9", 28.68, 12.1], ["M9", 35.88, 12.1], ["M9", 43.08, 12.1], ["M9", 28.68, 16.1],
    ["M9", 35.88, 16.1], ["M9", 43.08, 16.1], ["M9", 28.68, 20.1], ["M9", 35.88, 20.1],
    ["M9", 43.08, 20.1], ["M9", 28.68, 24.1], ["M9", 35.88, 24.1], ["M9", 43.08, 24.1],
    ["M9", 71.88, 12.1], ["M9", 79.08, 12.1], ["M9", 86.28, 12.1], ["M9", 71.88, 16.1],
    ["M9", 79.08, 16.1], ["M9", 86.28, 16.1], ["M9", 71.88, 20.1], ["M9", 79.08, 20.1],
    ["M9", 86.28, 20.1], ["M9", 71.88, 24.1], ["M9", 79.08, 24.1], ["M9", 86.28, 24.1],
    ["M9", 115.08, 12.1], ["M9", 122.28, 12.1], ["M9", 129.48, 12.1], ["M9", 115.08, 16.1],
    ["M9", 122.28, 16.1], ["M9", 129.48, 16.1], ["M9", 115.08, 20.1], ["M9", 122.28, 20.1],
    ["M9", 129.48, 20.1], ["M9", 115.08, 24.1], ["M9", 122.28, 24.1], ["M9", 129.48, 24.1],
    ["M9", 158.28, 12.1], ["M9", 165.48, 12.1], ["M9", 172.68, 12.1], ["M9", 158.28, 16.1],
    ["M9", 165.48, 16.1], ["M9", 172.68, 16.1], ["M9", 158.28, 20.1], ["M9", 165.48, 20.1],
    ["M9", 172.68, 20.1], ["M9", 158.28, 24.1], ["M9", 165.48, 24.1], ["M9", 172.68, 24.1],
    ["M9", 28.68, 57.1], ["M9", 35.88, 57.1], ["M9", 43.08, 57.1], ["M9", 28.68, 61.1],
    ["M9", 35.88, 61.1], ["M9", 43.08, 61.1], ["M9", 28.68, 65.1], ["M9", 35.88, 65.1],
    ["M9", 43.08, 65.1], ["M9", 28.68, 69.1], ["M9", 35.88, 69.1], ["M9", 43.08, 69.1],
    ["M9", 71.88, 57.1], ["M9", 79.08, 57.1], ["M9", 86.28, 57.1], ["M9", 71.88, 61.1],
    ["M9", 79.08, 61.1], ["M9", 86.28, 61.1], ["M9", 71.88, 65.1], ["M9", 79.08, 65.1],
    ["M9", 86.28, 65.1], ["M9", 71.88, 69.1], ["M9", 79.08, 69.1], ["M9", 86.28, 69.1],
    ["M9", 115.08, 57.1], ["M9", 122.28, 57.1], ["M9", 129.48, 57.1], ["M9", 115.08, 61.1],
    ["M9", 122.28, 61.1], ["M9", 129.48, 61.1], ["M9", 115.08, 65.1], ["M9", 122.28, 65.1],
    ["M9", 129.48, 65.1], ["M9", 115.08, 69.1], ["M9", 122.28, 69.1], ["M9", 129.48, 69.1],
    ["M9", 158.28, 57.1], ["M9", 165.48, 57.1], ["M9", 172.68, 57.1], ["M9", 158.28, 61.1],
    ["M9", 165.48, 61.1], ["M9", 172.68, 61.1], ["M9", 158.28, 65.1], ["M9", 165.48, 65.1],
    ["M9", 172.68, 65.1], ["M9", 158.28, 69.1], ["M9", 165.48, 69.1], ["M9", 172.68, 69.1],
    ["M9", 28.68, 102.1], ["M9", 35.88, 102.1], ["M9", 43.08, 102.1], ["M9", 28.68, 106.1],
    ["M9", 35.88, 106.1], ["M9", 43.08, 106.1], ["M9", 28.68, 110.1], ["M9", 35.88, 110.1],
    ["M9", 43.08, 110.1], ["M9", 28.68, 114.1], ["M9", 35.88, 114.1], ["M9", 43.08, 114.1],
    ["M9", 71.88, 102.1], ["M9", 79.08, 102.1], ["M9", 86.28, 102.1], ["M9", 71.88, 106.1],
    ["M9", 79.08, 106.1], ["M9", 86.28, 106.1], ["M9", 71.88, 110.1], ["M9", 79.08, 110.1],
    ["M9", 86.28, 110.1], ["M9", 71.88, 114.1], ["M9", 79.08, 114.1], ["M9", 86.28, 114.1],
    ["M9", 115.08, 102.1], ["M9", 122.28, 102.1], ["M9", 129.48, 102.1], ["M9", 115.08, 106.1],
    ["M9", 122.28, 106.1], ["M9", 129.48, 106.1], ["M9", 115.08, 110.1], ["M9", 122.28, 110.1],
    ["M9", 129.48, 110.1], ["M9", 115.08, 114.1], ["M9", 122.28, 114.1], ["M9", 129.48, 114.1],
    ["M9", 158.28, 102.1], ["M9", 165.48, 102.1], ["M9", 172.68, 102.1], ["M9", 158.28, 106.1],
    ["M9", 165.48, 106.1], ["M9", 172.68, 106.1], ["M9", 158.28, 110.1], ["M9", 165.48, 110.1],
    ["M9", 172.68, 110.1], ["M9", 158.28, 114.1], ["M9", 165.48, 114.1], ["M9", 172.68, 114.1],
]
sources.VSS = [
    ["M9", 18.48, 34.6], ["M9", 25.68, 34.6], ["M9", 32.88, 34.6], ["M9", 18.48, 38.6],
    ["M9", 25.68, 38.6], ["M9", 32.88, 38.6], ["M9", 18.48, 42.6], ["M9", 25.68, 42.6],
    ["M9", 32.88, 42.6], ["M9", 18.48, 46.6], ["M9", 25.68, 46.6], ["M9", 32.88, 46.6],
    ["M9", 61.68, 34.6], ["M9", 68.88, 34.6], ["M9", 76.08, 34.6], ["M9", 61.68, 38.6],
    ["M9", 68.88, 38.6], ["M9", 76.08, 38.6], ["M9", 61.68, 42.6], ["M9", 68.88, 42.6],
    ["M9", 76.08, 42.6], ["M9", 61.68, 46.6], ["M9", 68.88, 46.6], ["M9", 76.08, 46.6],
    ["M9", 104.88, 34.6], ["M9", 112.08, 34.6], ["M9", 119.28, 34.6], ["M9", 104.88, 38.6],
    ["M9", 112.08, 38.6], ["M9", 119.28, 38.6], ["M9", 104.88, 42.6], ["M9", 112.08, 42.6],
    ["M9", 119.28, 42.6], ["M9", 104.88, 46.6], ["M9", 112.08, 46.6], ["M9", 119.28, 46.6],
    ["M9", 148.08, 34.6], ["M9", 155.28, 34.6], ["M9", 162.48, 34.6], ["M9", 148.08, 38.6],
    ["M9", 155.28, 38.6], ["M9", 162.48, 38.6], ["M9", 148.08, 42.6], ["M9", 155.28, 42.6],
    ["M9", 162.48, 42.6], ["M9", 148.08, 46.6], ["M9", 155.28, 46.6], ["M9", 162.48, 46.6],
    ["M9", 18.48, 79.6], ["M9", 25.68, 79.6], ["M9", 32.88, 79.6], ["M9", 18.48, 83.6],
    ["M9", 25.68, 83.6], ["M9", 32.88, 83.6], ["M9", 18.48, 87.6], ["M9", 25.68, 87.6],
    ["M9", 32.88, 87.6], ["M9", 18.48, 91.6], ["M9", 25.68, 91.6], ["M9", 32.88, 91.6],
    ["M9", 61.68, 79.6], ["M9", 68.88, 79.6], ["M9", 76.08, 79.6], ["M9", 61.68, 83.6],
    ["M9", 68.88, 83.6], ["M9", 76.08, 83.6], ["M9", 61.68, 87.6], ["M9", 68.88, 87.6],
    ["M9", 76.08, 87.6], ["M9", 61.68, 91.6], ["M9", 68.88, 91.6], ["M9", 76.08, 91.6],
    ["M9", 104.88, 79.6], ["M9", 112.08, 79.6], ["M9", 119.28, 79.6], ["M9", 104.88, 83.6],
    ["M9", 112.08, 83.6], ["M9", 119.28, 83.6], ["M9", 104.88, 87.6], ["M9", 112.08, 87.6],
    ["M9", 119.28, 87.6], ["M9", 104.88, 91.6], ["M9", 112.08, 91.6], ["M9", 119.28, 91.6],
    ["M9", 148.08, 79.6], ["M9", 155.28, 79.6], ["M9", 162.48, 79.6], ["M9", 148.08, 83.6],
    ["M9", 155.28, 83.6], ["M9", 162.48, 83.6], ["M9", 148.08, 87.6], ["M9", 155.28, 87.6],
    ["M9", 162.48, 87.6], ["M9", 148.08, 91.6], ["M9", 155.28, 91.6], ["M9", 162.48, 91.6],
    ["M9", 18.48, 124.6], ["M9", 25.68, 124.6], ["M9", 32.88, 124.6], ["M9", 18.48, 128.6],
    ["M9", 25.68, 128.6], ["M9", 32.88, 128.6], ["M9", 18.48, 132.6], ["M9", 25.68, 132.6],
    ["M9", 32.88, 132.6], ["M9", 18.48, 136.6], ["M9", 25.68, 136.6], ["M9", 32.88, 136.6],
    ["M9", 61.68, 124.6], ["M9", 68.88, 124.6], ["M9", 76.08, 124.6], ["M9", 61.68, 128.6],
    ["M9", 68.88, 128.6], ["M9", 76.08, 128.6], ["M9", 61.68, 132.6], ["M9", 68.88, 132.6],
    ["M9", 76.08, 132.6], ["M9", 61.68, 136.6], ["M9", 68.88, 136.6], ["M9", 76.08, 136.6],
    ["M9", 104.88, 124.6], ["M9", 112.08, 124.6], ["M9", 119.28, 124.6], ["M9", 104.88, 128.6],
    ["M9", 112.08, 128.6], ["M9", 119.28, 128.6], ["M9", 104.88, 132.6], ["M9", 112.08, 132.6],
    ["M9", 119.28, 132.6], ["M9", 104.88, 136.6], ["M9", 112.08, 136.6], ["M9", 119.28, 136.6],
    ["M9", 148.08, 124.6], ["M9", 155.28, 124.6], ["M9", 162.48, 124.6], ["M9", 148.08, 128.6],
    ["M9", 155.28, 128.6], ["M9", 162.48, 128.6], ["M9", 148.08, 132.6], ["M9", 155.28, 132.6],
    ["M9", 162.48, 132.6], ["M9", 148.08, 136.6], ["M9", 155.28, 136.6], ["M9", 162.48, 136.6],
]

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

# fabric reset into the core half of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_control.fab_reset_q"]
reason = "the clk_fab register of HRESETn crosses into clk_core through a two-flop synchronizer"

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
