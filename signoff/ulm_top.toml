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
lef = "build/views/ulm_port.lef"
gds = "build/ulm_port/final.gds"
lib = { slow = "build/views/ulm_port_SS.lib", typical = "build/views/ulm_port_TT.lib", fast = "build/views/ulm_port_FF.lib" }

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

# Supplies enter from the chip's M8 on every fourth M7 strap of each net (about 43 um apart), in rows 43.2 um apart
[power]
mode = "func"
# The points below are written by flow/ulm_top/pdn.tcl into build/ulm_top/power_sources.toml
sources.VDD = [["M7", 30.008, 41.850], ["M7", 30.008, 85.050], ["M7", 30.008, 128.250], ["M7", 73.016, 41.850], ["M7", 73.016, 85.050], ["M7", 73.016, 128.250], ["M7", 116.024, 41.850], ["M7", 116.024, 85.050], ["M7", 116.024, 128.250], ["M7", 159.032, 41.850], ["M7", 159.032, 85.050], ["M7", 159.032, 128.250], ["M7", 202.040, 41.850], ["M7", 202.040, 85.050], ["M7", 202.040, 128.250], ["M7", 245.048, 41.850], ["M7", 245.048, 85.050], ["M7", 245.048, 128.250], ["M7", 288.056, 41.850], ["M7", 288.056, 85.050], ["M7", 288.056, 128.250], ["M7", 331.064, 41.850], ["M7", 331.064, 85.050], ["M7", 331.064, 128.250], ["M7", 374.072, 41.850], ["M7", 374.072, 85.050], ["M7", 374.072, 128.250], ["M7", 417.080, 41.850], ["M7", 417.080, 85.050], ["M7", 417.080, 128.250], ["M7", 460.088, 41.850], ["M7", 460.088, 85.050], ["M7", 460.088, 128.250], ["M7", 503.096, 41.850], ["M7", 503.096, 85.050], ["M7", 503.096, 128.250], ["M7", 546.104, 41.850], ["M7", 546.104, 85.050], ["M7", 546.104, 128.250], ["M7", 589.112, 41.850], ["M7", 589.112, 85.050], ["M7", 589.112, 128.250], ["M7", 632.120, 41.850], ["M7", 632.120, 85.050], ["M7", 632.120, 128.250], ["M7", 675.128, 41.850], ["M7", 675.128, 85.050], ["M7", 675.128, 128.250], ["M7", 718.136, 41.850], ["M7", 718.136, 85.050], ["M7", 718.136, 128.250], ["M7", 761.144, 41.850], ["M7", 761.144, 85.050], ["M7", 761.144, 128.250], ["M7", 804.152, 41.850], ["M7", 804.152, 85.050], ["M7", 804.152, 128.250], ["M7", 847.160, 41.850], ["M7", 847.160, 85.050], ["M7", 847.160, 128.250], ["M7", 890.168, 41.850], ["M7", 890.168, 85.050], ["M7", 890.168, 128.250], ["M7", 933.176, 41.850], ["M7", 933.176, 85.050], ["M7", 933.176, 128.250], ["M7", 976.184, 41.850], ["M7", 976.184, 85.050], ["M7", 976.184, 128.250], ["M7", 1019.192, 41.850], ["M7", 1019.192, 85.050], ["M7", 1019.192, 128.250], ["M7", 1062.200, 41.850], ["M7", 1062.200, 85.050], ["M7", 1062.200, 128.250], ["M7", 1105.208, 41.850], ["M7", 1105.208, 85.050], ["M7", 1105.208, 128.250], ["M7", 1148.216, 41.850], ["M7", 1148.216, 85.050], ["M7", 1148.216, 128.250], ["M7", 1191.224, 41.850], ["M7", 1191.224, 85.050], ["M7", 1191.224, 128.250], ["M7", 1234.232, 41.850], ["M7", 1234.232, 85.050], ["M7", 1234.232, 128.250], ["M7", 1277.240, 41.850], ["M7", 1277.240, 85.050], ["M7", 1277.240, 128.250]]
sources.VSS = [["M7", 24.632, 41.850], ["M7", 24.632, 85.050], ["M7", 24.632, 128.250], ["M7", 67.640, 41.850], ["M7", 67.640, 85.050], ["M7", 67.640, 128.250], ["M7", 110.648, 41.850], ["M7", 110.648, 85.050], ["M7", 110.648, 128.250], ["M7", 153.656, 41.850], ["M7", 153.656, 85.050], ["M7", 153.656, 128.250], ["M7", 196.664, 41.850], ["M7", 196.664, 85.050], ["M7", 196.664, 128.250], ["M7", 239.672, 41.850], ["M7", 239.672, 85.050], ["M7", 239.672, 128.250], ["M7", 282.680, 41.850], ["M7", 282.680, 85.050], ["M7", 282.680, 128.250], ["M7", 325.688, 41.850], ["M7", 325.688, 85.050], ["M7", 325.688, 128.250], ["M7", 368.696, 41.850], ["M7", 368.696, 85.050], ["M7", 368.696, 128.250], ["M7", 411.704, 41.850], ["M7", 411.704, 85.050], ["M7", 411.704, 128.250], ["M7", 454.712, 41.850], ["M7", 454.712, 85.050], ["M7", 454.712, 128.250], ["M7", 497.720, 41.850], ["M7", 497.720, 85.050], ["M7", 497.720, 128.250], ["M7", 540.728, 41.850], ["M7", 540.728, 85.050], ["M7", 540.728, 128.250], ["M7", 583.736, 41.850], ["M7", 583.736, 85.050], ["M7", 583.736, 128.250], ["M7", 626.744, 41.850], ["M7", 626.744, 85.050], ["M7", 626.744, 128.250], ["M7", 669.752, 41.850], ["M7", 669.752, 85.050], ["M7", 669.752, 128.250], ["M7", 712.760, 41.850], ["M7", 712.760, 85.050], ["M7", 712.760, 128.250], ["M7", 755.768, 41.850], ["M7", 755.768, 85.050], ["M7", 755.768, 128.250], ["M7", 798.776, 41.850], ["M7", 798.776, 85.050], ["M7", 798.776, 128.250], ["M7", 841.784, 41.850], ["M7", 841.784, 85.050], ["M7", 841.784, 128.250], ["M7", 884.792, 41.850], ["M7", 884.792, 85.050], ["M7", 884.792, 128.250], ["M7", 927.800, 41.850], ["M7", 927.800, 85.050], ["M7", 927.800, 128.250], ["M7", 970.808, 41.850], ["M7", 970.808, 85.050], ["M7", 970.808, 128.250], ["M7", 1013.816, 41.850], ["M7", 1013.816, 85.050], ["M7", 1013.816, 128.250], ["M7", 1056.824, 41.850], ["M7", 1056.824, 85.050], ["M7", 1056.824, 128.250], ["M7", 1099.832, 41.850], ["M7", 1099.832, 85.050], ["M7", 1099.832, 128.250], ["M7", 1142.840, 41.850], ["M7", 1142.840, 85.050], ["M7", 1142.840, 128.250], ["M7", 1185.848, 41.850], ["M7", 1185.848, 85.050], ["M7", 1185.848, 128.250], ["M7", 1228.856, 41.850], ["M7", 1228.856, 85.050], ["M7", 1228.856, 128.250], ["M7", 1271.864, 41.850], ["M7", 1271.864, 85.050], ["M7", 1271.864, 128.250]]
