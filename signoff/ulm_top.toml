# Thiers-ULM top, ulm_top: the implementation's side
include = "signoff/ulm_top.limits.toml"
design = "design.json"

# Eight partitions flat in DRC, LVS and extraction: every tool gets three times its time
patience = 3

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

# Unread inputs
[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "haddr[7]", "htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]"]
reason = "the register block decodes a 4 KB window that hsel selects, 32 words in each 256-byte block, and answers every access alike whatever its burst, protection or sequential flag"

# Crossings
[[crossing]]
scheme = "other"
from = ["p*_phy_hibern8_ack", "p*_phy_rx_lane_up"]
reason = "PHY status pins, asynchronous to every clock, wired straight to the partition's pins; their synchronizers are inside the partition and pass its own crossings check"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request", "u_ahb_regs.acknowledge"]
reason = "four-phase handshake between hclk and core_clk, each signal through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_write", "u_ahb_regs.held_wdata", "u_ahb_regs.held_block", "u_ahb_regs.held_index"]
reason = "AHB-Lite request fields, held while the request is up; core_clk reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.answer_rdata"]
reason = "read data, held until the request falls; hclk copies it into hrdata only when the synchronized acknowledge is high"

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
sources.VDD = [["M7", 30.008, 3.915], ["M7", 30.008, 47.115], ["M7", 30.008, 90.315], ["M7", 30.008, 133.515], ["M7", 30.008, 176.715], ["M7", 73.016, 3.915], ["M7", 73.016, 47.115], ["M7", 73.016, 90.315], ["M7", 73.016, 133.515], ["M7", 73.016, 176.715], ["M7", 116.024, 3.915], ["M7", 116.024, 47.115], ["M7", 116.024, 90.315], ["M7", 116.024, 133.515], ["M7", 116.024, 176.715], ["M7", 159.032, 3.915], ["M7", 159.032, 47.115], ["M7", 159.032, 90.315], ["M7", 159.032, 133.515], ["M7", 159.032, 176.715], ["M7", 202.040, 3.915], ["M7", 202.040, 47.115], ["M7", 202.040, 90.315], ["M7", 202.040, 133.515], ["M7", 202.040, 176.715], ["M7", 245.048, 3.915], ["M7", 245.048, 47.115], ["M7", 245.048, 90.315], ["M7", 245.048, 133.515], ["M7", 245.048, 176.715], ["M7", 288.056, 3.915], ["M7", 288.056, 47.115], ["M7", 288.056, 90.315], ["M7", 288.056, 133.515], ["M7", 288.056, 176.715], ["M7", 331.064, 3.915], ["M7", 331.064, 47.115], ["M7", 331.064, 90.315], ["M7", 331.064, 133.515], ["M7", 331.064, 176.715], ["M7", 374.072, 3.915], ["M7", 374.072, 47.115], ["M7", 374.072, 90.315], ["M7", 374.072, 133.515], ["M7", 374.072, 176.715], ["M7", 417.080, 3.915], ["M7", 417.080, 47.115], ["M7", 417.080, 90.315], ["M7", 417.080, 133.515], ["M7", 417.080, 176.715], ["M7", 460.088, 3.915], ["M7", 460.088, 47.115], ["M7", 460.088, 90.315], ["M7", 460.088, 133.515], ["M7", 460.088, 176.715], ["M7", 503.096, 3.915], ["M7", 503.096, 47.115], ["M7", 503.096, 90.315], ["M7", 503.096, 133.515], ["M7", 503.096, 176.715], ["M7", 546.104, 3.915], ["M7", 546.104, 47.115], ["M7", 546.104, 90.315], ["M7", 546.104, 133.515], ["M7", 546.104, 176.715], ["M7", 589.112, 3.915], ["M7", 589.112, 47.115], ["M7", 589.112, 90.315], ["M7", 589.112, 133.515], ["M7", 589.112, 176.715], ["M7", 632.120, 3.915], ["M7", 632.120, 47.115], ["M7", 632.120, 90.315], ["M7", 632.120, 133.515], ["M7", 632.120, 176.715], ["M7", 675.128, 3.915], ["M7", 675.128, 47.115], ["M7", 675.128, 90.315], ["M7", 675.128, 133.515], ["M7", 675.128, 176.715], ["M7", 718.136, 3.915], ["M7", 718.136, 47.115], ["M7", 718.136, 90.315], ["M7", 718.136, 133.515], ["M7", 718.136, 176.715], ["M7", 761.144, 3.915], ["M7", 761.144, 47.115], ["M7", 761.144, 90.315], ["M7", 761.144, 133.515], ["M7", 761.144, 176.715], ["M7", 804.152, 3.915], ["M7", 804.152, 47.115], ["M7", 804.152, 90.315], ["M7", 804.152, 133.515], ["M7", 804.152, 176.715], ["M7", 847.160, 3.915], ["M7", 847.160, 47.115], ["M7", 847.160, 90.315], ["M7", 847.160, 133.515], ["M7", 847.160, 176.715], ["M7", 890.168, 3.915], ["M7", 890.168, 47.115], ["M7", 890.168, 90.315], ["M7", 890.168, 133.515], ["M7", 890.168, 176.715], ["M7", 933.176, 3.915], ["M7", 933.176, 47.115], ["M7", 933.176, 90.315], ["M7", 933.176, 133.515], ["M7", 933.176, 176.715], ["M7", 976.184, 3.915], ["M7", 976.184, 47.115], ["M7", 976.184, 90.315], ["M7", 976.184, 133.515], ["M7", 976.184, 176.715], ["M7", 1019.192, 3.915], ["M7", 1019.192, 47.115], ["M7", 1019.192, 90.315], ["M7", 1019.192, 133.515], ["M7", 1019.192, 176.715], ["M7", 1062.200, 3.915], ["M7", 1062.200, 47.115], ["M7", 1062.200, 90.315], ["M7", 1062.200, 133.515], ["M7", 1062.200, 176.715], ["M7", 1105.208, 3.915], ["M7", 1105.208, 47.115], ["M7", 1105.208, 90.315], ["M7", 1105.208, 133.515], ["M7", 1105.208, 176.715], ["M7", 1148.216, 3.915], ["M7", 1148.216, 47.115], ["M7", 1148.216, 90.315], ["M7", 1148.216, 133.515], ["M7", 1148.216, 176.715], ["M7", 1191.224, 3.915], ["M7", 1191.224, 47.115], ["M7", 1191.224, 90.315], ["M7", 1191.224, 133.515], ["M7", 1191.224, 176.715], ["M7", 1234.232, 3.915], ["M7", 1234.232, 47.115], ["M7", 1234.232, 90.315], ["M7", 1234.232, 133.515], ["M7", 1234.232, 176.715], ["M7", 1277.240, 3.915], ["M7", 1277.240, 47.115], ["M7", 1277.240, 90.315], ["M7", 1277.240, 133.515], ["M7", 1277.240, 176.715], ["M7", 1320.248, 3.915], ["M7", 1320.248, 47.115], ["M7", 1320.248, 90.315], ["M7", 1320.248, 133.515], ["M7", 1320.248, 176.715], ["M7", 1363.256, 3.915], ["M7", 1363.256, 47.115], ["M7", 1363.256, 90.315], ["M7", 1363.256, 133.515], ["M7", 1363.256, 176.715], ["M7", 1406.264, 3.915], ["M7", 1406.264, 47.115], ["M7", 1406.264, 90.315], ["M7", 1406.264, 133.515], ["M7", 1406.264, 176.715], ["M7", 1449.272, 3.915], ["M7", 1449.272, 47.115], ["M7", 1449.272, 90.315], ["M7", 1449.272, 133.515], ["M7", 1449.272, 176.715], ["M7", 1492.280, 3.915], ["M7", 1492.280, 47.115], ["M7", 1492.280, 90.315], ["M7", 1492.280, 133.515], ["M7", 1492.280, 176.715]]
sources.VSS = [["M7", 24.632, 3.915], ["M7", 24.632, 47.115], ["M7", 24.632, 90.315], ["M7", 24.632, 133.515], ["M7", 24.632, 176.715], ["M7", 67.640, 3.915], ["M7", 67.640, 47.115], ["M7", 67.640, 90.315], ["M7", 67.640, 133.515], ["M7", 67.640, 176.715], ["M7", 110.648, 3.915], ["M7", 110.648, 47.115], ["M7", 110.648, 90.315], ["M7", 110.648, 133.515], ["M7", 110.648, 176.715], ["M7", 153.656, 3.915], ["M7", 153.656, 47.115], ["M7", 153.656, 90.315], ["M7", 153.656, 133.515], ["M7", 153.656, 176.715], ["M7", 196.664, 3.915], ["M7", 196.664, 47.115], ["M7", 196.664, 90.315], ["M7", 196.664, 133.515], ["M7", 196.664, 176.715], ["M7", 239.672, 3.915], ["M7", 239.672, 47.115], ["M7", 239.672, 90.315], ["M7", 239.672, 133.515], ["M7", 239.672, 176.715], ["M7", 282.680, 3.915], ["M7", 282.680, 47.115], ["M7", 282.680, 90.315], ["M7", 282.680, 133.515], ["M7", 282.680, 176.715], ["M7", 325.688, 3.915], ["M7", 325.688, 47.115], ["M7", 325.688, 90.315], ["M7", 325.688, 133.515], ["M7", 325.688, 176.715], ["M7", 368.696, 3.915], ["M7", 368.696, 47.115], ["M7", 368.696, 90.315], ["M7", 368.696, 133.515], ["M7", 368.696, 176.715], ["M7", 411.704, 3.915], ["M7", 411.704, 47.115], ["M7", 411.704, 90.315], ["M7", 411.704, 133.515], ["M7", 411.704, 176.715], ["M7", 454.712, 3.915], ["M7", 454.712, 47.115], ["M7", 454.712, 90.315], ["M7", 454.712, 133.515], ["M7", 454.712, 176.715], ["M7", 497.720, 3.915], ["M7", 497.720, 47.115], ["M7", 497.720, 90.315], ["M7", 497.720, 133.515], ["M7", 497.720, 176.715], ["M7", 540.728, 3.915], ["M7", 540.728, 47.115], ["M7", 540.728, 90.315], ["M7", 540.728, 133.515], ["M7", 540.728, 176.715], ["M7", 583.736, 3.915], ["M7", 583.736, 47.115], ["M7", 583.736, 90.315], ["M7", 583.736, 133.515], ["M7", 583.736, 176.715], ["M7", 626.744, 3.915], ["M7", 626.744, 47.115], ["M7", 626.744, 90.315], ["M7", 626.744, 133.515], ["M7", 626.744, 176.715], ["M7", 669.752, 3.915], ["M7", 669.752, 47.115], ["M7", 669.752, 90.315], ["M7", 669.752, 133.515], ["M7", 669.752, 176.715], ["M7", 712.760, 3.915], ["M7", 712.760, 47.115], ["M7", 712.760, 90.315], ["M7", 712.760, 133.515], ["M7", 712.760, 176.715], ["M7", 755.768, 3.915], ["M7", 755.768, 47.115], ["M7", 755.768, 90.315], ["M7", 755.768, 133.515], ["M7", 755.768, 176.715], ["M7", 798.776, 3.915], ["M7", 798.776, 47.115], ["M7", 798.776, 90.315], ["M7", 798.776, 133.515], ["M7", 798.776, 176.715], ["M7", 841.784, 3.915], ["M7", 841.784, 47.115], ["M7", 841.784, 90.315], ["M7", 841.784, 133.515], ["M7", 841.784, 176.715], ["M7", 884.792, 3.915], ["M7", 884.792, 47.115], ["M7", 884.792, 90.315], ["M7", 884.792, 133.515], ["M7", 884.792, 176.715], ["M7", 927.800, 3.915], ["M7", 927.800, 47.115], ["M7", 927.800, 90.315], ["M7", 927.800, 133.515], ["M7", 927.800, 176.715], ["M7", 970.808, 3.915], ["M7", 970.808, 47.115], ["M7", 970.808, 90.315], ["M7", 970.808, 133.515], ["M7", 970.808, 176.715], ["M7", 1013.816, 3.915], ["M7", 1013.816, 47.115], ["M7", 1013.816, 90.315], ["M7", 1013.816, 133.515], ["M7", 1013.816, 176.715], ["M7", 1056.824, 3.915], ["M7", 1056.824, 47.115], ["M7", 1056.824, 90.315], ["M7", 1056.824, 133.515], ["M7", 1056.824, 176.715], ["M7", 1099.832, 3.915], ["M7", 1099.832, 47.115], ["M7", 1099.832, 90.315], ["M7", 1099.832, 133.515], ["M7", 1099.832, 176.715], ["M7", 1142.840, 3.915], ["M7", 1142.840, 47.115], ["M7", 1142.840, 90.315], ["M7", 1142.840, 133.515], ["M7", 1142.840, 176.715], ["M7", 1185.848, 3.915], ["M7", 1185.848, 47.115], ["M7", 1185.848, 90.315], ["M7", 1185.848, 133.515], ["M7", 1185.848, 176.715], ["M7", 1228.856, 3.915], ["M7", 1228.856, 47.115], ["M7", 1228.856, 90.315], ["M7", 1228.856, 133.515], ["M7", 1228.856, 176.715], ["M7", 1271.864, 3.915], ["M7", 1271.864, 47.115], ["M7", 1271.864, 90.315], ["M7", 1271.864, 133.515], ["M7", 1271.864, 176.715], ["M7", 1314.872, 3.915], ["M7", 1314.872, 47.115], ["M7", 1314.872, 90.315], ["M7", 1314.872, 133.515], ["M7", 1314.872, 176.715], ["M7", 1357.880, 3.915], ["M7", 1357.880, 47.115], ["M7", 1357.880, 90.315], ["M7", 1357.880, 133.515], ["M7", 1357.880, 176.715], ["M7", 1400.888, 3.915], ["M7", 1400.888, 47.115], ["M7", 1400.888, 90.315], ["M7", 1400.888, 133.515], ["M7", 1400.888, 176.715], ["M7", 1443.896, 3.915], ["M7", 1443.896, 47.115], ["M7", 1443.896, 90.315], ["M7", 1443.896, 133.515], ["M7", 1443.896, 176.715], ["M7", 1486.904, 3.915], ["M7", 1486.904, 47.115], ["M7", 1486.904, 90.315], ["M7", 1486.904, 133.515], ["M7", 1486.904, 176.715]]
