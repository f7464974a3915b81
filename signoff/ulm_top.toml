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
lef = "build/handoff/ulm_port/ulm_port.lef"
gds = "build/handoff/ulm_port/ulm_port.gds"
lib = { slow = "build/handoff/ulm_port/ulm_port_SS.lib", typical = "build/handoff/ulm_port/ulm_port_TT.lib", fast = "build/handoff/ulm_port/ulm_port_FF.lib" }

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

# Supplies enter from the chip's M8 rows, 43.2 um apart, on every M7 strap of each net that they cross
[power]
mode = "func"
# The points below are written by flow/ulm_top/pdn.tcl into build/ulm_top/power_sources.toml
sources.VDD = [["M7", 8.504, 3.915], ["M7", 8.504, 47.115], ["M7", 8.504, 90.315], ["M7", 8.504, 133.515], ["M7", 8.504, 176.715], ["M7", 19.256, 3.915], ["M7", 19.256, 47.115], ["M7", 19.256, 90.315], ["M7", 19.256, 133.515], ["M7", 19.256, 176.715], ["M7", 30.008, 3.915], ["M7", 30.008, 47.115], ["M7", 30.008, 90.315], ["M7", 30.008, 133.515], ["M7", 30.008, 176.715], ["M7", 40.760, 3.915], ["M7", 40.760, 47.115], ["M7", 40.760, 90.315], ["M7", 40.760, 133.515], ["M7", 40.760, 176.715], ["M7", 51.512, 3.915], ["M7", 51.512, 47.115], ["M7", 51.512, 90.315], ["M7", 51.512, 133.515], ["M7", 51.512, 176.715], ["M7", 62.264, 3.915], ["M7", 62.264, 47.115], ["M7", 62.264, 90.315], ["M7", 62.264, 133.515], ["M7", 62.264, 176.715], ["M7", 73.016, 3.915], ["M7", 73.016, 47.115], ["M7", 73.016, 90.315], ["M7", 73.016, 133.515], ["M7", 73.016, 176.715], ["M7", 83.768, 3.915], ["M7", 83.768, 47.115], ["M7", 83.768, 90.315], ["M7", 83.768, 133.515], ["M7", 83.768, 176.715], ["M7", 94.520, 3.915], ["M7", 94.520, 47.115], ["M7", 94.520, 90.315], ["M7", 94.520, 133.515], ["M7", 94.520, 176.715], ["M7", 105.272, 3.915], ["M7", 105.272, 47.115], ["M7", 105.272, 90.315], ["M7", 105.272, 133.515], ["M7", 105.272, 176.715], ["M7", 116.024, 3.915], ["M7", 116.024, 47.115], ["M7", 116.024, 90.315], ["M7", 116.024, 133.515], ["M7", 116.024, 176.715], ["M7", 126.776, 3.915], ["M7", 126.776, 47.115], ["M7", 126.776, 90.315], ["M7", 126.776, 133.515], ["M7", 126.776, 176.715], ["M7", 137.528, 3.915], ["M7", 137.528, 47.115], ["M7", 137.528, 90.315], ["M7", 137.528, 133.515], ["M7", 137.528, 176.715], ["M7", 148.280, 3.915], ["M7", 148.280, 47.115], ["M7", 148.280, 90.315], ["M7", 148.280, 133.515], ["M7", 148.280, 176.715], ["M7", 159.032, 3.915], ["M7", 159.032, 47.115], ["M7", 159.032, 90.315], ["M7", 159.032, 133.515], ["M7", 159.032, 176.715], ["M7", 169.784, 3.915], ["M7", 169.784, 47.115], ["M7", 169.784, 90.315], ["M7", 169.784, 133.515], ["M7", 169.784, 176.715], ["M7", 180.536, 3.915], ["M7", 180.536, 47.115], ["M7", 180.536, 90.315], ["M7", 180.536, 133.515], ["M7", 180.536, 176.715], ["M7", 191.288, 3.915], ["M7", 191.288, 47.115], ["M7", 191.288, 90.315], ["M7", 191.288, 133.515], ["M7", 191.288, 176.715], ["M7", 202.040, 3.915], ["M7", 202.040, 47.115], ["M7", 202.040, 90.315], ["M7", 202.040, 133.515], ["M7", 202.040, 176.715], ["M7", 212.792, 3.915], ["M7", 212.792, 47.115], ["M7", 212.792, 90.315], ["M7", 212.792, 133.515], ["M7", 212.792, 176.715], ["M7", 223.544, 3.915], ["M7", 223.544, 47.115], ["M7", 223.544, 90.315], ["M7", 223.544, 133.515], ["M7", 223.544, 176.715], ["M7", 234.296, 3.915], ["M7", 234.296, 47.115], ["M7", 234.296, 90.315], ["M7", 234.296, 133.515], ["M7", 234.296, 176.715], ["M7", 245.048, 3.915], ["M7", 245.048, 47.115], ["M7", 245.048, 90.315], ["M7", 245.048, 133.515], ["M7", 245.048, 176.715], ["M7", 255.800, 3.915], ["M7", 255.800, 47.115], ["M7", 255.800, 90.315], ["M7", 255.800, 133.515], ["M7", 255.800, 176.715], ["M7", 266.552, 3.915], ["M7", 266.552, 47.115], ["M7", 266.552, 90.315], ["M7", 266.552, 133.515], ["M7", 266.552, 176.715], ["M7", 277.304, 3.915], ["M7", 277.304, 47.115], ["M7", 277.304, 90.315], ["M7", 277.304, 133.515], ["M7", 277.304, 176.715], ["M7", 288.056, 3.915], ["M7", 288.056, 47.115], ["M7", 288.056, 90.315], ["M7", 288.056, 133.515], ["M7", 288.056, 176.715], ["M7", 298.808, 3.915], ["M7", 298.808, 47.115], ["M7", 298.808, 90.315], ["M7", 298.808, 133.515], ["M7", 298.808, 176.715], ["M7", 309.560, 3.915], ["M7", 309.560, 47.115], ["M7", 309.560, 90.315], ["M7", 309.560, 133.515], ["M7", 309.560, 176.715], ["M7", 320.312, 3.915], ["M7", 320.312, 47.115], ["M7", 320.312, 90.315], ["M7", 320.312, 133.515], ["M7", 320.312, 176.715], ["M7", 331.064, 3.915], ["M7", 331.064, 47.115], ["M7", 331.064, 90.315], ["M7", 331.064, 133.515], ["M7", 331.064, 176.715], ["M7", 341.816, 3.915], ["M7", 341.816, 47.115], ["M7", 341.816, 90.315], ["M7", 341.816, 133.515], ["M7", 341.816, 176.715], ["M7", 352.568, 3.915], ["M7", 352.568, 47.115], ["M7", 352.568, 90.315], ["M7", 352.568, 133.515], ["M7", 352.568, 176.715], ["M7", 363.320, 3.915], ["M7", 363.320, 47.115], ["M7", 363.320, 90.315], ["M7", 363.320, 133.515], ["M7", 363.320, 176.715], ["M7", 374.072, 3.915], ["M7", 374.072, 47.115], ["M7", 374.072, 90.315], ["M7", 374.072, 133.515], ["M7", 374.072, 176.715], ["M7", 384.824, 3.915], ["M7", 384.824, 47.115], ["M7", 384.824, 90.315], ["M7", 384.824, 133.515], ["M7", 384.824, 176.715], ["M7", 395.576, 3.915], ["M7", 395.576, 47.115], ["M7", 395.576, 90.315], ["M7", 395.576, 133.515], ["M7", 395.576, 176.715], ["M7", 406.328, 3.915], ["M7", 406.328, 47.115], ["M7", 406.328, 90.315], ["M7", 406.328, 133.515], ["M7", 406.328, 176.715], ["M7", 417.080, 3.915], ["M7", 417.080, 47.115], ["M7", 417.080, 90.315], ["M7", 417.080, 133.515], ["M7", 417.080, 176.715], ["M7", 427.832, 3.915], ["M7", 427.832, 47.115], ["M7", 427.832, 90.315], ["M7", 427.832, 133.515], ["M7", 427.832, 176.715], ["M7", 438.584, 3.915], ["M7", 438.584, 47.115], ["M7", 438.584, 90.315], ["M7", 438.584, 133.515], ["M7", 438.584, 176.715], ["M7", 449.336, 3.915], ["M7", 449.336, 47.115], ["M7", 449.336, 90.315], ["M7", 449.336, 133.515], ["M7", 449.336, 176.715], ["M7", 460.088, 3.915], ["M7", 460.088, 47.115], ["M7", 460.088, 90.315], ["M7", 460.088, 133.515], ["M7", 460.088, 176.715], ["M7", 470.840, 3.915], ["M7", 470.840, 47.115], ["M7", 470.840, 90.315], ["M7", 470.840, 133.515], ["M7", 470.840, 176.715], ["M7", 481.592, 3.915], ["M7", 481.592, 47.115], ["M7", 481.592, 90.315], ["M7", 481.592, 133.515], ["M7", 481.592, 176.715], ["M7", 492.344, 3.915], ["M7", 492.344, 47.115], ["M7", 492.344, 90.315], ["M7", 492.344, 133.515], ["M7", 492.344, 176.715], ["M7", 503.096, 3.915], ["M7", 503.096, 47.115], ["M7", 503.096, 90.315], ["M7", 503.096, 133.515], ["M7", 503.096, 176.715], ["M7", 513.848, 3.915], ["M7", 513.848, 47.115], ["M7", 513.848, 90.315], ["M7", 513.848, 133.515], ["M7", 513.848, 176.715], ["M7", 524.600, 3.915], ["M7", 524.600, 47.115], ["M7", 524.600, 90.315], ["M7", 524.600, 133.515], ["M7", 524.600, 176.715], ["M7", 535.352, 3.915], ["M7", 535.352, 47.115], ["M7", 535.352, 90.315], ["M7", 535.352, 133.515], ["M7", 535.352, 176.715], ["M7", 546.104, 3.915], ["M7", 546.104, 47.115], ["M7", 546.104, 90.315], ["M7", 546.104, 133.515], ["M7", 546.104, 176.715], ["M7", 556.856, 3.915], ["M7", 556.856, 47.115], ["M7", 556.856, 90.315], ["M7", 556.856, 133.515], ["M7", 556.856, 176.715], ["M7", 567.608, 3.915], ["M7", 567.608, 47.115], ["M7", 567.608, 90.315], ["M7", 567.608, 133.515], ["M7", 567.608, 176.715], ["M7", 578.360, 3.915], ["M7", 578.360, 47.115], ["M7", 578.360, 90.315], ["M7", 578.360, 133.515], ["M7", 578.360, 176.715], ["M7", 589.112, 3.915], ["M7", 589.112, 47.115], ["M7", 589.112, 90.315], ["M7", 589.112, 133.515], ["M7", 589.112, 176.715], ["M7", 599.864, 3.915], ["M7", 599.864, 47.115], ["M7", 599.864, 90.315], ["M7", 599.864, 133.515], ["M7", 599.864, 176.715], ["M7", 610.616, 3.915], ["M7", 610.616, 47.115], ["M7", 610.616, 90.315], ["M7", 610.616, 133.515], ["M7", 610.616, 176.715], ["M7", 621.368, 3.915], ["M7", 621.368, 47.115], ["M7", 621.368, 90.315], ["M7", 621.368, 133.515], ["M7", 621.368, 176.715], ["M7", 632.120, 3.915], ["M7", 632.120, 47.115], ["M7", 632.120, 90.315], ["M7", 632.120, 133.515], ["M7", 632.120, 176.715], ["M7", 642.872, 3.915], ["M7", 642.872, 47.115], ["M7", 642.872, 90.315], ["M7", 642.872, 133.515], ["M7", 642.872, 176.715], ["M7", 653.624, 3.915], ["M7", 653.624, 47.115], ["M7", 653.624, 90.315], ["M7", 653.624, 133.515], ["M7", 653.624, 176.715], ["M7", 664.376, 3.915], ["M7", 664.376, 47.115], ["M7", 664.376, 90.315], ["M7", 664.376, 133.515], ["M7", 664.376, 176.715], ["M7", 675.128, 3.915], ["M7", 675.128, 47.115], ["M7", 675.128, 90.315], ["M7", 675.128, 133.515], ["M7", 675.128, 176.715], ["M7", 685.880, 3.915], ["M7", 685.880, 47.115], ["M7", 685.880, 90.315], ["M7", 685.880, 133.515], ["M7", 685.880, 176.715], ["M7", 696.632, 3.915], ["M7", 696.632, 47.115], ["M7", 696.632, 90.315], ["M7", 696.632, 133.515], ["M7", 696.632, 176.715], ["M7", 707.384, 3.915], ["M7", 707.384, 47.115], ["M7", 707.384, 90.315], ["M7", 707.384, 133.515], ["M7", 707.384, 176.715], ["M7", 718.136, 3.915], ["M7", 718.136, 47.115], ["M7", 718.136, 90.315], ["M7", 718.136, 133.515], ["M7", 718.136, 176.715], ["M7", 728.888, 3.915], ["M7", 728.888, 47.115], ["M7", 728.888, 90.315], ["M7", 728.888, 133.515], ["M7", 728.888, 176.715], ["M7", 739.640, 3.915], ["M7", 739.640, 47.115], ["M7", 739.640, 90.315], ["M7", 739.640, 133.515], ["M7", 739.640, 176.715], ["M7", 750.392, 3.915], ["M7", 750.392, 47.115], ["M7", 750.392, 90.315], ["M7", 750.392, 133.515], ["M7", 750.392, 176.715], ["M7", 761.144, 3.915], ["M7", 761.144, 47.115], ["M7", 761.144, 90.315], ["M7", 761.144, 133.515], ["M7", 761.144, 176.715], ["M7", 771.896, 3.915], ["M7", 771.896, 47.115], ["M7", 771.896, 90.315], ["M7", 771.896, 133.515], ["M7", 771.896, 176.715], ["M7", 782.648, 3.915], ["M7", 782.648, 47.115], ["M7", 782.648, 90.315], ["M7", 782.648, 133.515], ["M7", 782.648, 176.715], ["M7", 793.400, 3.915], ["M7", 793.400, 47.115], ["M7", 793.400, 90.315], ["M7", 793.400, 133.515], ["M7", 793.400, 176.715], ["M7", 804.152, 3.915], ["M7", 804.152, 47.115], ["M7", 804.152, 90.315], ["M7", 804.152, 133.515], ["M7", 804.152, 176.715], ["M7", 814.904, 3.915], ["M7", 814.904, 47.115], ["M7", 814.904, 90.315], ["M7", 814.904, 133.515], ["M7", 814.904, 176.715], ["M7", 825.656, 3.915], ["M7", 825.656, 47.115], ["M7", 825.656, 90.315], ["M7", 825.656, 133.515], ["M7", 825.656, 176.715], ["M7", 836.408, 3.915], ["M7", 836.408, 47.115], ["M7", 836.408, 90.315], ["M7", 836.408, 133.515], ["M7", 836.408, 176.715], ["M7", 847.160, 3.915], ["M7", 847.160, 47.115], ["M7", 847.160, 90.315], ["M7", 847.160, 133.515], ["M7", 847.160, 176.715], ["M7", 857.912, 3.915], ["M7", 857.912, 47.115], ["M7", 857.912, 90.315], ["M7", 857.912, 133.515], ["M7", 857.912, 176.715], ["M7", 868.664, 3.915], ["M7", 868.664, 47.115], ["M7", 868.664, 90.315], ["M7", 868.664, 133.515], ["M7", 868.664, 176.715], ["M7", 879.416, 3.915], ["M7", 879.416, 47.115], ["M7", 879.416, 90.315], ["M7", 879.416, 133.515], ["M7", 879.416, 176.715], ["M7", 890.168, 3.915], ["M7", 890.168, 47.115], ["M7", 890.168, 90.315], ["M7", 890.168, 133.515], ["M7", 890.168, 176.715], ["M7", 900.920, 3.915], ["M7", 900.920, 47.115], ["M7", 900.920, 90.315], ["M7", 900.920, 133.515], ["M7", 900.920, 176.715], ["M7", 911.672, 3.915], ["M7", 911.672, 47.115], ["M7", 911.672, 90.315], ["M7", 911.672, 133.515], ["M7", 911.672, 176.715], ["M7", 922.424, 3.915], ["M7", 922.424, 47.115], ["M7", 922.424, 90.315], ["M7", 922.424, 133.515], ["M7", 922.424, 176.715], ["M7", 933.176, 3.915], ["M7", 933.176, 47.115], ["M7", 933.176, 90.315], ["M7", 933.176, 133.515], ["M7", 933.176, 176.715], ["M7", 943.928, 3.915], ["M7", 943.928, 47.115], ["M7", 943.928, 90.315], ["M7", 943.928, 133.515], ["M7", 943.928, 176.715], ["M7", 954.680, 3.915], ["M7", 954.680, 47.115], ["M7", 954.680, 90.315], ["M7", 954.680, 133.515], ["M7", 954.680, 176.715], ["M7", 965.432, 3.915], ["M7", 965.432, 47.115], ["M7", 965.432, 90.315], ["M7", 965.432, 133.515], ["M7", 965.432, 176.715], ["M7", 976.184, 3.915], ["M7", 976.184, 47.115], ["M7", 976.184, 90.315], ["M7", 976.184, 133.515], ["M7", 976.184, 176.715], ["M7", 986.936, 3.915], ["M7", 986.936, 47.115], ["M7", 986.936, 90.315], ["M7", 986.936, 133.515], ["M7", 986.936, 176.715], ["M7", 997.688, 3.915], ["M7", 997.688, 47.115], ["M7", 997.688, 90.315], ["M7", 997.688, 133.515], ["M7", 997.688, 176.715], ["M7", 1008.440, 3.915], ["M7", 1008.440, 47.115], ["M7", 1008.440, 90.315], ["M7", 1008.440, 133.515], ["M7", 1008.440, 176.715], ["M7", 1019.192, 3.915], ["M7", 1019.192, 47.115], ["M7", 1019.192, 90.315], ["M7", 1019.192, 133.515], ["M7", 1019.192, 176.715], ["M7", 1029.944, 3.915], ["M7", 1029.944, 47.115], ["M7", 1029.944, 90.315], ["M7", 1029.944, 133.515], ["M7", 1029.944, 176.715], ["M7", 1040.696, 3.915], ["M7", 1040.696, 47.115], ["M7", 1040.696, 90.315], ["M7", 1040.696, 133.515], ["M7", 1040.696, 176.715], ["M7", 1051.448, 3.915], ["M7", 1051.448, 47.115], ["M7", 1051.448, 90.315], ["M7", 1051.448, 133.515], ["M7", 1051.448, 176.715], ["M7", 1062.200, 3.915], ["M7", 1062.200, 47.115], ["M7", 1062.200, 90.315], ["M7", 1062.200, 133.515], ["M7", 1062.200, 176.715], ["M7", 1072.952, 3.915], ["M7", 1072.952, 47.115], ["M7", 1072.952, 90.315], ["M7", 1072.952, 133.515], ["M7", 1072.952, 176.715], ["M7", 1083.704, 3.915], ["M7", 1083.704, 47.115], ["M7", 1083.704, 90.315], ["M7", 1083.704, 133.515], ["M7", 1083.704, 176.715], ["M7", 1094.456, 3.915], ["M7", 1094.456, 47.115], ["M7", 1094.456, 90.315], ["M7", 1094.456, 133.515], ["M7", 1094.456, 176.715], ["M7", 1105.208, 3.915], ["M7", 1105.208, 47.115], ["M7", 1105.208, 90.315], ["M7", 1105.208, 133.515], ["M7", 1105.208, 176.715], ["M7", 1115.960, 3.915], ["M7", 1115.960, 47.115], ["M7", 1115.960, 90.315], ["M7", 1115.960, 133.515], ["M7", 1115.960, 176.715], ["M7", 1126.712, 3.915], ["M7", 1126.712, 47.115], ["M7", 1126.712, 90.315], ["M7", 1126.712, 133.515], ["M7", 1126.712, 176.715], ["M7", 1137.464, 3.915], ["M7", 1137.464, 47.115], ["M7", 1137.464, 90.315], ["M7", 1137.464, 133.515], ["M7", 1137.464, 176.715], ["M7", 1148.216, 3.915], ["M7", 1148.216, 47.115], ["M7", 1148.216, 90.315], ["M7", 1148.216, 133.515], ["M7", 1148.216, 176.715], ["M7", 1158.968, 3.915], ["M7", 1158.968, 47.115], ["M7", 1158.968, 90.315], ["M7", 1158.968, 133.515], ["M7", 1158.968, 176.715], ["M7", 1169.720, 3.915], ["M7", 1169.720, 47.115], ["M7", 1169.720, 90.315], ["M7", 1169.720, 133.515], ["M7", 1169.720, 176.715], ["M7", 1180.472, 3.915], ["M7", 1180.472, 47.115], ["M7", 1180.472, 90.315], ["M7", 1180.472, 133.515], ["M7", 1180.472, 176.715], ["M7", 1191.224, 3.915], ["M7", 1191.224, 47.115], ["M7", 1191.224, 90.315], ["M7", 1191.224, 133.515], ["M7", 1191.224, 176.715], ["M7", 1201.976, 3.915], ["M7", 1201.976, 47.115], ["M7", 1201.976, 90.315], ["M7", 1201.976, 133.515], ["M7", 1201.976, 176.715], ["M7", 1212.728, 3.915], ["M7", 1212.728, 47.115], ["M7", 1212.728, 90.315], ["M7", 1212.728, 133.515], ["M7", 1212.728, 176.715], ["M7", 1223.480, 3.915], ["M7", 1223.480, 47.115], ["M7", 1223.480, 90.315], ["M7", 1223.480, 133.515], ["M7", 1223.480, 176.715], ["M7", 1234.232, 3.915], ["M7", 1234.232, 47.115], ["M7", 1234.232, 90.315], ["M7", 1234.232, 133.515], ["M7", 1234.232, 176.715], ["M7", 1244.984, 3.915], ["M7", 1244.984, 47.115], ["M7", 1244.984, 90.315], ["M7", 1244.984, 133.515], ["M7", 1244.984, 176.715], ["M7", 1255.736, 3.915], ["M7", 1255.736, 47.115], ["M7", 1255.736, 90.315], ["M7", 1255.736, 133.515], ["M7", 1255.736, 176.715], ["M7", 1266.488, 3.915], ["M7", 1266.488, 47.115], ["M7", 1266.488, 90.315], ["M7", 1266.488, 133.515], ["M7", 1266.488, 176.715], ["M7", 1277.240, 3.915], ["M7", 1277.240, 47.115], ["M7", 1277.240, 90.315], ["M7", 1277.240, 133.515], ["M7", 1277.240, 176.715], ["M7", 1287.992, 3.915], ["M7", 1287.992, 47.115], ["M7", 1287.992, 90.315], ["M7", 1287.992, 133.515], ["M7", 1287.992, 176.715], ["M7", 1298.744, 3.915], ["M7", 1298.744, 47.115], ["M7", 1298.744, 90.315], ["M7", 1298.744, 133.515], ["M7", 1298.744, 176.715], ["M7", 1309.496, 3.915], ["M7", 1309.496, 47.115], ["M7", 1309.496, 90.315], ["M7", 1309.496, 133.515], ["M7", 1309.496, 176.715], ["M7", 1320.248, 3.915], ["M7", 1320.248, 47.115], ["M7", 1320.248, 90.315], ["M7", 1320.248, 133.515], ["M7", 1320.248, 176.715], ["M7", 1331.000, 3.915], ["M7", 1331.000, 47.115], ["M7", 1331.000, 90.315], ["M7", 1331.000, 133.515], ["M7", 1331.000, 176.715], ["M7", 1341.752, 3.915], ["M7", 1341.752, 47.115], ["M7", 1341.752, 90.315], ["M7", 1341.752, 133.515], ["M7", 1341.752, 176.715], ["M7", 1352.504, 3.915], ["M7", 1352.504, 47.115], ["M7", 1352.504, 90.315], ["M7", 1352.504, 133.515], ["M7", 1352.504, 176.715], ["M7", 1363.256, 3.915], ["M7", 1363.256, 47.115], ["M7", 1363.256, 90.315], ["M7", 1363.256, 133.515], ["M7", 1363.256, 176.715], ["M7", 1374.008, 3.915], ["M7", 1374.008, 47.115], ["M7", 1374.008, 90.315], ["M7", 1374.008, 133.515], ["M7", 1374.008, 176.715], ["M7", 1384.760, 3.915], ["M7", 1384.760, 47.115], ["M7", 1384.760, 90.315], ["M7", 1384.760, 133.515], ["M7", 1384.760, 176.715], ["M7", 1395.512, 3.915], ["M7", 1395.512, 47.115], ["M7", 1395.512, 90.315], ["M7", 1395.512, 133.515], ["M7", 1395.512, 176.715], ["M7", 1406.264, 3.915], ["M7", 1406.264, 47.115], ["M7", 1406.264, 90.315], ["M7", 1406.264, 133.515], ["M7", 1406.264, 176.715], ["M7", 1417.016, 3.915], ["M7", 1417.016, 47.115], ["M7", 1417.016, 90.315], ["M7", 1417.016, 133.515], ["M7", 1417.016, 176.715], ["M7", 1427.768, 3.915], ["M7", 1427.768, 47.115], ["M7", 1427.768, 90.315], ["M7", 1427.768, 133.515], ["M7", 1427.768, 176.715], ["M7", 1438.520, 3.915], ["M7", 1438.520, 47.115], ["M7", 1438.520, 90.315], ["M7", 1438.520, 133.515], ["M7", 1438.520, 176.715], ["M7", 1449.272, 3.915], ["M7", 1449.272, 47.115], ["M7", 1449.272, 90.315], ["M7", 1449.272, 133.515], ["M7", 1449.272, 176.715], ["M7", 1460.024, 3.915], ["M7", 1460.024, 47.115], ["M7", 1460.024, 90.315], ["M7", 1460.024, 133.515], ["M7", 1460.024, 176.715], ["M7", 1470.776, 3.915], ["M7", 1470.776, 47.115], ["M7", 1470.776, 90.315], ["M7", 1470.776, 133.515], ["M7", 1470.776, 176.715], ["M7", 1481.528, 3.915], ["M7", 1481.528, 47.115], ["M7", 1481.528, 90.315], ["M7", 1481.528, 133.515], ["M7", 1481.528, 176.715], ["M7", 1492.280, 3.915], ["M7", 1492.280, 47.115], ["M7", 1492.280, 90.315], ["M7", 1492.280, 133.515], ["M7", 1492.280, 176.715], ["M7", 1503.032, 3.915], ["M7", 1503.032, 47.115], ["M7", 1503.032, 90.315], ["M7", 1503.032, 133.515], ["M7", 1503.032, 176.715]]
sources.VSS = [["M7", 3.128, 3.915], ["M7", 3.128, 47.115], ["M7", 3.128, 90.315], ["M7", 3.128, 133.515], ["M7", 3.128, 176.715], ["M7", 13.880, 3.915], ["M7", 13.880, 47.115], ["M7", 13.880, 90.315], ["M7", 13.880, 133.515], ["M7", 13.880, 176.715], ["M7", 24.632, 3.915], ["M7", 24.632, 47.115], ["M7", 24.632, 90.315], ["M7", 24.632, 133.515], ["M7", 24.632, 176.715], ["M7", 35.384, 3.915], ["M7", 35.384, 47.115], ["M7", 35.384, 90.315], ["M7", 35.384, 133.515], ["M7", 35.384, 176.715], ["M7", 46.136, 3.915], ["M7", 46.136, 47.115], ["M7", 46.136, 90.315], ["M7", 46.136, 133.515], ["M7", 46.136, 176.715], ["M7", 56.888, 3.915], ["M7", 56.888, 47.115], ["M7", 56.888, 90.315], ["M7", 56.888, 133.515], ["M7", 56.888, 176.715], ["M7", 67.640, 3.915], ["M7", 67.640, 47.115], ["M7", 67.640, 90.315], ["M7", 67.640, 133.515], ["M7", 67.640, 176.715], ["M7", 78.392, 3.915], ["M7", 78.392, 47.115], ["M7", 78.392, 90.315], ["M7", 78.392, 133.515], ["M7", 78.392, 176.715], ["M7", 89.144, 3.915], ["M7", 89.144, 47.115], ["M7", 89.144, 90.315], ["M7", 89.144, 133.515], ["M7", 89.144, 176.715], ["M7", 99.896, 3.915], ["M7", 99.896, 47.115], ["M7", 99.896, 90.315], ["M7", 99.896, 133.515], ["M7", 99.896, 176.715], ["M7", 110.648, 3.915], ["M7", 110.648, 47.115], ["M7", 110.648, 90.315], ["M7", 110.648, 133.515], ["M7", 110.648, 176.715], ["M7", 121.400, 3.915], ["M7", 121.400, 47.115], ["M7", 121.400, 90.315], ["M7", 121.400, 133.515], ["M7", 121.400, 176.715], ["M7", 132.152, 3.915], ["M7", 132.152, 47.115], ["M7", 132.152, 90.315], ["M7", 132.152, 133.515], ["M7", 132.152, 176.715], ["M7", 142.904, 3.915], ["M7", 142.904, 47.115], ["M7", 142.904, 90.315], ["M7", 142.904, 133.515], ["M7", 142.904, 176.715], ["M7", 153.656, 3.915], ["M7", 153.656, 47.115], ["M7", 153.656, 90.315], ["M7", 153.656, 133.515], ["M7", 153.656, 176.715], ["M7", 164.408, 3.915], ["M7", 164.408, 47.115], ["M7", 164.408, 90.315], ["M7", 164.408, 133.515], ["M7", 164.408, 176.715], ["M7", 175.160, 3.915], ["M7", 175.160, 47.115], ["M7", 175.160, 90.315], ["M7", 175.160, 133.515], ["M7", 175.160, 176.715], ["M7", 185.912, 3.915], ["M7", 185.912, 47.115], ["M7", 185.912, 90.315], ["M7", 185.912, 133.515], ["M7", 185.912, 176.715], ["M7", 196.664, 3.915], ["M7", 196.664, 47.115], ["M7", 196.664, 90.315], ["M7", 196.664, 133.515], ["M7", 196.664, 176.715], ["M7", 207.416, 3.915], ["M7", 207.416, 47.115], ["M7", 207.416, 90.315], ["M7", 207.416, 133.515], ["M7", 207.416, 176.715], ["M7", 218.168, 3.915], ["M7", 218.168, 47.115], ["M7", 218.168, 90.315], ["M7", 218.168, 133.515], ["M7", 218.168, 176.715], ["M7", 228.920, 3.915], ["M7", 228.920, 47.115], ["M7", 228.920, 90.315], ["M7", 228.920, 133.515], ["M7", 228.920, 176.715], ["M7", 239.672, 3.915], ["M7", 239.672, 47.115], ["M7", 239.672, 90.315], ["M7", 239.672, 133.515], ["M7", 239.672, 176.715], ["M7", 250.424, 3.915], ["M7", 250.424, 47.115], ["M7", 250.424, 90.315], ["M7", 250.424, 133.515], ["M7", 250.424, 176.715], ["M7", 261.176, 3.915], ["M7", 261.176, 47.115], ["M7", 261.176, 90.315], ["M7", 261.176, 133.515], ["M7", 261.176, 176.715], ["M7", 271.928, 3.915], ["M7", 271.928, 47.115], ["M7", 271.928, 90.315], ["M7", 271.928, 133.515], ["M7", 271.928, 176.715], ["M7", 282.680, 3.915], ["M7", 282.680, 47.115], ["M7", 282.680, 90.315], ["M7", 282.680, 133.515], ["M7", 282.680, 176.715], ["M7", 293.432, 3.915], ["M7", 293.432, 47.115], ["M7", 293.432, 90.315], ["M7", 293.432, 133.515], ["M7", 293.432, 176.715], ["M7", 304.184, 3.915], ["M7", 304.184, 47.115], ["M7", 304.184, 90.315], ["M7", 304.184, 133.515], ["M7", 304.184, 176.715], ["M7", 314.936, 3.915], ["M7", 314.936, 47.115], ["M7", 314.936, 90.315], ["M7", 314.936, 133.515], ["M7", 314.936, 176.715], ["M7", 325.688, 3.915], ["M7", 325.688, 47.115], ["M7", 325.688, 90.315], ["M7", 325.688, 133.515], ["M7", 325.688, 176.715], ["M7", 336.440, 3.915], ["M7", 336.440, 47.115], ["M7", 336.440, 90.315], ["M7", 336.440, 133.515], ["M7", 336.440, 176.715], ["M7", 347.192, 3.915], ["M7", 347.192, 47.115], ["M7", 347.192, 90.315], ["M7", 347.192, 133.515], ["M7", 347.192, 176.715], ["M7", 357.944, 3.915], ["M7", 357.944, 47.115], ["M7", 357.944, 90.315], ["M7", 357.944, 133.515], ["M7", 357.944, 176.715], ["M7", 368.696, 3.915], ["M7", 368.696, 47.115], ["M7", 368.696, 90.315], ["M7", 368.696, 133.515], ["M7", 368.696, 176.715], ["M7", 379.448, 3.915], ["M7", 379.448, 47.115], ["M7", 379.448, 90.315], ["M7", 379.448, 133.515], ["M7", 379.448, 176.715], ["M7", 390.200, 3.915], ["M7", 390.200, 47.115], ["M7", 390.200, 90.315], ["M7", 390.200, 133.515], ["M7", 390.200, 176.715], ["M7", 400.952, 3.915], ["M7", 400.952, 47.115], ["M7", 400.952, 90.315], ["M7", 400.952, 133.515], ["M7", 400.952, 176.715], ["M7", 411.704, 3.915], ["M7", 411.704, 47.115], ["M7", 411.704, 90.315], ["M7", 411.704, 133.515], ["M7", 411.704, 176.715], ["M7", 422.456, 3.915], ["M7", 422.456, 47.115], ["M7", 422.456, 90.315], ["M7", 422.456, 133.515], ["M7", 422.456, 176.715], ["M7", 433.208, 3.915], ["M7", 433.208, 47.115], ["M7", 433.208, 90.315], ["M7", 433.208, 133.515], ["M7", 433.208, 176.715], ["M7", 443.960, 3.915], ["M7", 443.960, 47.115], ["M7", 443.960, 90.315], ["M7", 443.960, 133.515], ["M7", 443.960, 176.715], ["M7", 454.712, 3.915], ["M7", 454.712, 47.115], ["M7", 454.712, 90.315], ["M7", 454.712, 133.515], ["M7", 454.712, 176.715], ["M7", 465.464, 3.915], ["M7", 465.464, 47.115], ["M7", 465.464, 90.315], ["M7", 465.464, 133.515], ["M7", 465.464, 176.715], ["M7", 476.216, 3.915], ["M7", 476.216, 47.115], ["M7", 476.216, 90.315], ["M7", 476.216, 133.515], ["M7", 476.216, 176.715], ["M7", 486.968, 3.915], ["M7", 486.968, 47.115], ["M7", 486.968, 90.315], ["M7", 486.968, 133.515], ["M7", 486.968, 176.715], ["M7", 497.720, 3.915], ["M7", 497.720, 47.115], ["M7", 497.720, 90.315], ["M7", 497.720, 133.515], ["M7", 497.720, 176.715], ["M7", 508.472, 3.915], ["M7", 508.472, 47.115], ["M7", 508.472, 90.315], ["M7", 508.472, 133.515], ["M7", 508.472, 176.715], ["M7", 519.224, 3.915], ["M7", 519.224, 47.115], ["M7", 519.224, 90.315], ["M7", 519.224, 133.515], ["M7", 519.224, 176.715], ["M7", 529.976, 3.915], ["M7", 529.976, 47.115], ["M7", 529.976, 90.315], ["M7", 529.976, 133.515], ["M7", 529.976, 176.715], ["M7", 540.728, 3.915], ["M7", 540.728, 47.115], ["M7", 540.728, 90.315], ["M7", 540.728, 133.515], ["M7", 540.728, 176.715], ["M7", 551.480, 3.915], ["M7", 551.480, 47.115], ["M7", 551.480, 90.315], ["M7", 551.480, 133.515], ["M7", 551.480, 176.715], ["M7", 562.232, 3.915], ["M7", 562.232, 47.115], ["M7", 562.232, 90.315], ["M7", 562.232, 133.515], ["M7", 562.232, 176.715], ["M7", 572.984, 3.915], ["M7", 572.984, 47.115], ["M7", 572.984, 90.315], ["M7", 572.984, 133.515], ["M7", 572.984, 176.715], ["M7", 583.736, 3.915], ["M7", 583.736, 47.115], ["M7", 583.736, 90.315], ["M7", 583.736, 133.515], ["M7", 583.736, 176.715], ["M7", 594.488, 3.915], ["M7", 594.488, 47.115], ["M7", 594.488, 90.315], ["M7", 594.488, 133.515], ["M7", 594.488, 176.715], ["M7", 605.240, 3.915], ["M7", 605.240, 47.115], ["M7", 605.240, 90.315], ["M7", 605.240, 133.515], ["M7", 605.240, 176.715], ["M7", 615.992, 3.915], ["M7", 615.992, 47.115], ["M7", 615.992, 90.315], ["M7", 615.992, 133.515], ["M7", 615.992, 176.715], ["M7", 626.744, 3.915], ["M7", 626.744, 47.115], ["M7", 626.744, 90.315], ["M7", 626.744, 133.515], ["M7", 626.744, 176.715], ["M7", 637.496, 3.915], ["M7", 637.496, 47.115], ["M7", 637.496, 90.315], ["M7", 637.496, 133.515], ["M7", 637.496, 176.715], ["M7", 648.248, 3.915], ["M7", 648.248, 47.115], ["M7", 648.248, 90.315], ["M7", 648.248, 133.515], ["M7", 648.248, 176.715], ["M7", 659.000, 3.915], ["M7", 659.000, 47.115], ["M7", 659.000, 90.315], ["M7", 659.000, 133.515], ["M7", 659.000, 176.715], ["M7", 669.752, 3.915], ["M7", 669.752, 47.115], ["M7", 669.752, 90.315], ["M7", 669.752, 133.515], ["M7", 669.752, 176.715], ["M7", 680.504, 3.915], ["M7", 680.504, 47.115], ["M7", 680.504, 90.315], ["M7", 680.504, 133.515], ["M7", 680.504, 176.715], ["M7", 691.256, 3.915], ["M7", 691.256, 47.115], ["M7", 691.256, 90.315], ["M7", 691.256, 133.515], ["M7", 691.256, 176.715], ["M7", 702.008, 3.915], ["M7", 702.008, 47.115], ["M7", 702.008, 90.315], ["M7", 702.008, 133.515], ["M7", 702.008, 176.715], ["M7", 712.760, 3.915], ["M7", 712.760, 47.115], ["M7", 712.760, 90.315], ["M7", 712.760, 133.515], ["M7", 712.760, 176.715], ["M7", 723.512, 3.915], ["M7", 723.512, 47.115], ["M7", 723.512, 90.315], ["M7", 723.512, 133.515], ["M7", 723.512, 176.715], ["M7", 734.264, 3.915], ["M7", 734.264, 47.115], ["M7", 734.264, 90.315], ["M7", 734.264, 133.515], ["M7", 734.264, 176.715], ["M7", 745.016, 3.915], ["M7", 745.016, 47.115], ["M7", 745.016, 90.315], ["M7", 745.016, 133.515], ["M7", 745.016, 176.715], ["M7", 755.768, 3.915], ["M7", 755.768, 47.115], ["M7", 755.768, 90.315], ["M7", 755.768, 133.515], ["M7", 755.768, 176.715], ["M7", 766.520, 3.915], ["M7", 766.520, 47.115], ["M7", 766.520, 90.315], ["M7", 766.520, 133.515], ["M7", 766.520, 176.715], ["M7", 777.272, 3.915], ["M7", 777.272, 47.115], ["M7", 777.272, 90.315], ["M7", 777.272, 133.515], ["M7", 777.272, 176.715], ["M7", 788.024, 3.915], ["M7", 788.024, 47.115], ["M7", 788.024, 90.315], ["M7", 788.024, 133.515], ["M7", 788.024, 176.715], ["M7", 798.776, 3.915], ["M7", 798.776, 47.115], ["M7", 798.776, 90.315], ["M7", 798.776, 133.515], ["M7", 798.776, 176.715], ["M7", 809.528, 3.915], ["M7", 809.528, 47.115], ["M7", 809.528, 90.315], ["M7", 809.528, 133.515], ["M7", 809.528, 176.715], ["M7", 820.280, 3.915], ["M7", 820.280, 47.115], ["M7", 820.280, 90.315], ["M7", 820.280, 133.515], ["M7", 820.280, 176.715], ["M7", 831.032, 3.915], ["M7", 831.032, 47.115], ["M7", 831.032, 90.315], ["M7", 831.032, 133.515], ["M7", 831.032, 176.715], ["M7", 841.784, 3.915], ["M7", 841.784, 47.115], ["M7", 841.784, 90.315], ["M7", 841.784, 133.515], ["M7", 841.784, 176.715], ["M7", 852.536, 3.915], ["M7", 852.536, 47.115], ["M7", 852.536, 90.315], ["M7", 852.536, 133.515], ["M7", 852.536, 176.715], ["M7", 863.288, 3.915], ["M7", 863.288, 47.115], ["M7", 863.288, 90.315], ["M7", 863.288, 133.515], ["M7", 863.288, 176.715], ["M7", 874.040, 3.915], ["M7", 874.040, 47.115], ["M7", 874.040, 90.315], ["M7", 874.040, 133.515], ["M7", 874.040, 176.715], ["M7", 884.792, 3.915], ["M7", 884.792, 47.115], ["M7", 884.792, 90.315], ["M7", 884.792, 133.515], ["M7", 884.792, 176.715], ["M7", 895.544, 3.915], ["M7", 895.544, 47.115], ["M7", 895.544, 90.315], ["M7", 895.544, 133.515], ["M7", 895.544, 176.715], ["M7", 906.296, 3.915], ["M7", 906.296, 47.115], ["M7", 906.296, 90.315], ["M7", 906.296, 133.515], ["M7", 906.296, 176.715], ["M7", 917.048, 3.915], ["M7", 917.048, 47.115], ["M7", 917.048, 90.315], ["M7", 917.048, 133.515], ["M7", 917.048, 176.715], ["M7", 927.800, 3.915], ["M7", 927.800, 47.115], ["M7", 927.800, 90.315], ["M7", 927.800, 133.515], ["M7", 927.800, 176.715], ["M7", 938.552, 3.915], ["M7", 938.552, 47.115], ["M7", 938.552, 90.315], ["M7", 938.552, 133.515], ["M7", 938.552, 176.715], ["M7", 949.304, 3.915], ["M7", 949.304, 47.115], ["M7", 949.304, 90.315], ["M7", 949.304, 133.515], ["M7", 949.304, 176.715], ["M7", 960.056, 3.915], ["M7", 960.056, 47.115], ["M7", 960.056, 90.315], ["M7", 960.056, 133.515], ["M7", 960.056, 176.715], ["M7", 970.808, 3.915], ["M7", 970.808, 47.115], ["M7", 970.808, 90.315], ["M7", 970.808, 133.515], ["M7", 970.808, 176.715], ["M7", 981.560, 3.915], ["M7", 981.560, 47.115], ["M7", 981.560, 90.315], ["M7", 981.560, 133.515], ["M7", 981.560, 176.715], ["M7", 992.312, 3.915], ["M7", 992.312, 47.115], ["M7", 992.312, 90.315], ["M7", 992.312, 133.515], ["M7", 992.312, 176.715], ["M7", 1003.064, 3.915], ["M7", 1003.064, 47.115], ["M7", 1003.064, 90.315], ["M7", 1003.064, 133.515], ["M7", 1003.064, 176.715], ["M7", 1013.816, 3.915], ["M7", 1013.816, 47.115], ["M7", 1013.816, 90.315], ["M7", 1013.816, 133.515], ["M7", 1013.816, 176.715], ["M7", 1024.568, 3.915], ["M7", 1024.568, 47.115], ["M7", 1024.568, 90.315], ["M7", 1024.568, 133.515], ["M7", 1024.568, 176.715], ["M7", 1035.320, 3.915], ["M7", 1035.320, 47.115], ["M7", 1035.320, 90.315], ["M7", 1035.320, 133.515], ["M7", 1035.320, 176.715], ["M7", 1046.072, 3.915], ["M7", 1046.072, 47.115], ["M7", 1046.072, 90.315], ["M7", 1046.072, 133.515], ["M7", 1046.072, 176.715], ["M7", 1056.824, 3.915], ["M7", 1056.824, 47.115], ["M7", 1056.824, 90.315], ["M7", 1056.824, 133.515], ["M7", 1056.824, 176.715], ["M7", 1067.576, 3.915], ["M7", 1067.576, 47.115], ["M7", 1067.576, 90.315], ["M7", 1067.576, 133.515], ["M7", 1067.576, 176.715], ["M7", 1078.328, 3.915], ["M7", 1078.328, 47.115], ["M7", 1078.328, 90.315], ["M7", 1078.328, 133.515], ["M7", 1078.328, 176.715], ["M7", 1089.080, 3.915], ["M7", 1089.080, 47.115], ["M7", 1089.080, 90.315], ["M7", 1089.080, 133.515], ["M7", 1089.080, 176.715], ["M7", 1099.832, 3.915], ["M7", 1099.832, 47.115], ["M7", 1099.832, 90.315], ["M7", 1099.832, 133.515], ["M7", 1099.832, 176.715], ["M7", 1110.584, 3.915], ["M7", 1110.584, 47.115], ["M7", 1110.584, 90.315], ["M7", 1110.584, 133.515], ["M7", 1110.584, 176.715], ["M7", 1121.336, 3.915], ["M7", 1121.336, 47.115], ["M7", 1121.336, 90.315], ["M7", 1121.336, 133.515], ["M7", 1121.336, 176.715], ["M7", 1132.088, 3.915], ["M7", 1132.088, 47.115], ["M7", 1132.088, 90.315], ["M7", 1132.088, 133.515], ["M7", 1132.088, 176.715], ["M7", 1142.840, 3.915], ["M7", 1142.840, 47.115], ["M7", 1142.840, 90.315], ["M7", 1142.840, 133.515], ["M7", 1142.840, 176.715], ["M7", 1153.592, 3.915], ["M7", 1153.592, 47.115], ["M7", 1153.592, 90.315], ["M7", 1153.592, 133.515], ["M7", 1153.592, 176.715], ["M7", 1164.344, 3.915], ["M7", 1164.344, 47.115], ["M7", 1164.344, 90.315], ["M7", 1164.344, 133.515], ["M7", 1164.344, 176.715], ["M7", 1175.096, 3.915], ["M7", 1175.096, 47.115], ["M7", 1175.096, 90.315], ["M7", 1175.096, 133.515], ["M7", 1175.096, 176.715], ["M7", 1185.848, 3.915], ["M7", 1185.848, 47.115], ["M7", 1185.848, 90.315], ["M7", 1185.848, 133.515], ["M7", 1185.848, 176.715], ["M7", 1196.600, 3.915], ["M7", 1196.600, 47.115], ["M7", 1196.600, 90.315], ["M7", 1196.600, 133.515], ["M7", 1196.600, 176.715], ["M7", 1207.352, 3.915], ["M7", 1207.352, 47.115], ["M7", 1207.352, 90.315], ["M7", 1207.352, 133.515], ["M7", 1207.352, 176.715], ["M7", 1218.104, 3.915], ["M7", 1218.104, 47.115], ["M7", 1218.104, 90.315], ["M7", 1218.104, 133.515], ["M7", 1218.104, 176.715], ["M7", 1228.856, 3.915], ["M7", 1228.856, 47.115], ["M7", 1228.856, 90.315], ["M7", 1228.856, 133.515], ["M7", 1228.856, 176.715], ["M7", 1239.608, 3.915], ["M7", 1239.608, 47.115], ["M7", 1239.608, 90.315], ["M7", 1239.608, 133.515], ["M7", 1239.608, 176.715], ["M7", 1250.360, 3.915], ["M7", 1250.360, 47.115], ["M7", 1250.360, 90.315], ["M7", 1250.360, 133.515], ["M7", 1250.360, 176.715], ["M7", 1261.112, 3.915], ["M7", 1261.112, 47.115], ["M7", 1261.112, 90.315], ["M7", 1261.112, 133.515], ["M7", 1261.112, 176.715], ["M7", 1271.864, 3.915], ["M7", 1271.864, 47.115], ["M7", 1271.864, 90.315], ["M7", 1271.864, 133.515], ["M7", 1271.864, 176.715], ["M7", 1282.616, 3.915], ["M7", 1282.616, 47.115], ["M7", 1282.616, 90.315], ["M7", 1282.616, 133.515], ["M7", 1282.616, 176.715], ["M7", 1293.368, 3.915], ["M7", 1293.368, 47.115], ["M7", 1293.368, 90.315], ["M7", 1293.368, 133.515], ["M7", 1293.368, 176.715], ["M7", 1304.120, 3.915], ["M7", 1304.120, 47.115], ["M7", 1304.120, 90.315], ["M7", 1304.120, 133.515], ["M7", 1304.120, 176.715], ["M7", 1314.872, 3.915], ["M7", 1314.872, 47.115], ["M7", 1314.872, 90.315], ["M7", 1314.872, 133.515], ["M7", 1314.872, 176.715], ["M7", 1325.624, 3.915], ["M7", 1325.624, 47.115], ["M7", 1325.624, 90.315], ["M7", 1325.624, 133.515], ["M7", 1325.624, 176.715], ["M7", 1336.376, 3.915], ["M7", 1336.376, 47.115], ["M7", 1336.376, 90.315], ["M7", 1336.376, 133.515], ["M7", 1336.376, 176.715], ["M7", 1347.128, 3.915], ["M7", 1347.128, 47.115], ["M7", 1347.128, 90.315], ["M7", 1347.128, 133.515], ["M7", 1347.128, 176.715], ["M7", 1357.880, 3.915], ["M7", 1357.880, 47.115], ["M7", 1357.880, 90.315], ["M7", 1357.880, 133.515], ["M7", 1357.880, 176.715], ["M7", 1368.632, 3.915], ["M7", 1368.632, 47.115], ["M7", 1368.632, 90.315], ["M7", 1368.632, 133.515], ["M7", 1368.632, 176.715], ["M7", 1379.384, 3.915], ["M7", 1379.384, 47.115], ["M7", 1379.384, 90.315], ["M7", 1379.384, 133.515], ["M7", 1379.384, 176.715], ["M7", 1390.136, 3.915], ["M7", 1390.136, 47.115], ["M7", 1390.136, 90.315], ["M7", 1390.136, 133.515], ["M7", 1390.136, 176.715], ["M7", 1400.888, 3.915], ["M7", 1400.888, 47.115], ["M7", 1400.888, 90.315], ["M7", 1400.888, 133.515], ["M7", 1400.888, 176.715], ["M7", 1411.640, 3.915], ["M7", 1411.640, 47.115], ["M7", 1411.640, 90.315], ["M7", 1411.640, 133.515], ["M7", 1411.640, 176.715], ["M7", 1422.392, 3.915], ["M7", 1422.392, 47.115], ["M7", 1422.392, 90.315], ["M7", 1422.392, 133.515], ["M7", 1422.392, 176.715], ["M7", 1433.144, 3.915], ["M7", 1433.144, 47.115], ["M7", 1433.144, 90.315], ["M7", 1433.144, 133.515], ["M7", 1433.144, 176.715], ["M7", 1443.896, 3.915], ["M7", 1443.896, 47.115], ["M7", 1443.896, 90.315], ["M7", 1443.896, 133.515], ["M7", 1443.896, 176.715], ["M7", 1454.648, 3.915], ["M7", 1454.648, 47.115], ["M7", 1454.648, 90.315], ["M7", 1454.648, 133.515], ["M7", 1454.648, 176.715], ["M7", 1465.400, 3.915], ["M7", 1465.400, 47.115], ["M7", 1465.400, 90.315], ["M7", 1465.400, 133.515], ["M7", 1465.400, 176.715], ["M7", 1476.152, 3.915], ["M7", 1476.152, 47.115], ["M7", 1476.152, 90.315], ["M7", 1476.152, 133.515], ["M7", 1476.152, 176.715], ["M7", 1486.904, 3.915], ["M7", 1486.904, 47.115], ["M7", 1486.904, 90.315], ["M7", 1486.904, 133.515], ["M7", 1486.904, 176.715], ["M7", 1497.656, 3.915], ["M7", 1497.656, 47.115], ["M7", 1497.656, 90.315], ["M7", 1497.656, 133.515], ["M7", 1497.656, 176.715], ["M7", 1508.408, 3.915], ["M7", 1508.408, 47.115], ["M7", 1508.408, 90.315], ["M7", 1508.408, 133.515], ["M7", 1508.408, 176.715]]
