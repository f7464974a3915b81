# Thiers-ULM top, ulm_top: the implementation's side
include = "signoff/ulm_top.limits.toml"
design = "design.json"

[files]
synth = "build/ulm_top/1_synth.v"
odb = "build/ulm_top/final.odb"
gds = "build/ulm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulm_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ulm_port"
lef = "build/ulm_port/ulm_port.lef"
gds = "build/ulm_port/final.gds"
lib = { slow = "build/ulm_port/ulm_port_ss.lib", typical = "build/ulm_port/ulm_port_tt.lib", fast = "build/ulm_port/ulm_port_ff.lib" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# PHY controls and the interrupt, 35% of the core period against the mean clock arrival
[[timing.port]]
name = ["irq", "p*_phy_hibern8_req", "p*_phy_gear*"]
modes = ["func"]
output_ns = [0.0, 0.311]

# Scan chain ends
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.311]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.311]

# Scan shift: 30% of the scan period on every other pin
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Ports: drivers and loads at the chip's pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["p*_phy_hibern8_ack", "p*_phy_rx_lane_up"]
reason = "PHY status pins, asynchronous to every clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is released through the synchronizer of its clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "in test_mode the synchronized resets are held released, so shift is not cut"

# Supplies enter at bumps on the M7 straps, 100 um apart for each net and interleaved
[power]
mode = "func"
sources.VDD = [["M7", 50.0, 50.0], ["M7", 50.0, 150.0], ["M7", 50.0, 250.0], ["M7", 50.0, 350.0], ["M7", 150.0, 50.0], ["M7", 150.0, 150.0], ["M7", 150.0, 250.0], ["M7", 150.0, 350.0], ["M7", 250.0, 50.0], ["M7", 250.0, 150.0], ["M7", 250.0, 250.0], ["M7", 250.0, 350.0], ["M7", 350.0, 50.0], ["M7", 350.0, 150.0], ["M7", 350.0, 250.0], ["M7", 350.0, 350.0], ["M7", 450.0, 50.0], ["M7", 450.0, 150.0], ["M7", 450.0, 250.0], ["M7", 450.0, 350.0], ["M7", 550.0, 50.0], ["M7", 550.0, 150.0], ["M7", 550.0, 250.0], ["M7", 550.0, 350.0], ["M7", 650.0, 50.0], ["M7", 650.0, 150.0], ["M7", 650.0, 250.0], ["M7", 650.0, 350.0], ["M7", 750.0, 50.0], ["M7", 750.0, 150.0], ["M7", 750.0, 250.0], ["M7", 750.0, 350.0], ["M7", 850.0, 50.0], ["M7", 850.0, 150.0], ["M7", 850.0, 250.0], ["M7", 850.0, 350.0], ["M7", 950.0, 50.0], ["M7", 950.0, 150.0], ["M7", 950.0, 250.0], ["M7", 950.0, 350.0], ["M7", 1050.0, 50.0], ["M7", 1050.0, 150.0], ["M7", 1050.0, 250.0], ["M7", 1050.0, 350.0], ["M7", 1150.0, 50.0], ["M7", 1150.0, 150.0], ["M7", 1150.0, 250.0], ["M7", 1150.0, 350.0], ["M7", 1250.0, 50.0], ["M7", 1250.0, 150.0], ["M7", 1250.0, 250.0], ["M7", 1250.0, 350.0]]
sources.VSS = [["M7", 100.0, 50.0], ["M7", 100.0, 150.0], ["M7", 100.0, 250.0], ["M7", 100.0, 350.0], ["M7", 200.0, 50.0], ["M7", 200.0, 150.0], ["M7", 200.0, 250.0], ["M7", 200.0, 350.0], ["M7", 300.0, 50.0], ["M7", 300.0, 150.0], ["M7", 300.0, 250.0], ["M7", 300.0, 350.0], ["M7", 400.0, 50.0], ["M7", 400.0, 150.0], ["M7", 400.0, 250.0], ["M7", 400.0, 350.0], ["M7", 500.0, 50.0], ["M7", 500.0, 150.0], ["M7", 500.0, 250.0], ["M7", 500.0, 350.0], ["M7", 600.0, 50.0], ["M7", 600.0, 150.0], ["M7", 600.0, 250.0], ["M7", 600.0, 350.0], ["M7", 700.0, 50.0], ["M7", 700.0, 150.0], ["M7", 700.0, 250.0], ["M7", 700.0, 350.0], ["M7", 800.0, 50.0], ["M7", 800.0, 150.0], ["M7", 800.0, 250.0], ["M7", 800.0, 350.0], ["M7", 900.0, 50.0], ["M7", 900.0, 150.0], ["M7", 900.0, 250.0], ["M7", 900.0, 350.0], ["M7", 1000.0, 50.0], ["M7", 1000.0, 150.0], ["M7", 1000.0, 250.0], ["M7", 1000.0, 350.0], ["M7", 1100.0, 50.0], ["M7", 1100.0, 150.0], ["M7", 1100.0, 250.0], ["M7", 1100.0, 350.0], ["M7", 1200.0, 50.0], ["M7", 1200.0, 150.0], ["M7", 1200.0, 250.0], ["M7", 1200.0, 350.0]]
