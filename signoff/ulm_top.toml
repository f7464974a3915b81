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
# AHB-Lite releases hresetn on an hclk edge, and the slave takes it as its synchronous reset
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]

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
from = ["core_rst_n", "bus_reset_n"]
modes = ["func"]
reason = "core_rst_n is released through the core clock's synchronizer; hresetn is registered in hclk (AHB-Lite releases it on an hclk edge) and reaches the core half of the register handshake through the core clock's synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test_mode the synchronized resets are held released, so shift is not cut"

# Supplies enter from the chip's M8 rows, 43.2 um apart, on every M7 strap of each net that they cross
[power]
mode = "func"
# The points below are written by flow/ulm_top/pdn.tcl into build/ulm_top/power_sources.toml
sources.VDD = [["M7", 8.504, 6.750], ["M7", 8.504, 49.950], ["M7", 8.504, 93.150], ["M7", 8.504, 136.350], ["M7", 8.504, 179.550], ["M7", 19.256, 6.750], ["M7", 19.256, 49.950], ["M7", 19.256, 93.150], ["M7", 19.256, 136.350], ["M7", 19.256, 179.550], ["M7", 30.008, 6.750], ["M7", 30.008, 49.950], ["M7", 30.008, 93.150], ["M7", 30.008, 136.350], ["M7", 30.008, 179.550], ["M7", 40.760, 6.750], ["M7", 40.760, 49.950], ["M7", 40.760, 93.150], ["M7", 40.760, 136.350], ["M7", 40.760, 179.550], ["M7", 51.512, 6.750], ["M7", 51.512, 49.950], ["M7", 51.512, 93.150], ["M7", 51.512, 136.350], ["M7", 51.512, 179.550], ["M7", 62.264, 6.750], ["M7", 62.264, 49.950], ["M7", 62.264, 93.150], ["M7", 62.264, 136.350], ["M7", 62.264, 179.550], ["M7", 73.016, 6.750], ["M7", 73.016, 49.950], ["M7", 73.016, 93.150], ["M7", 73.016, 136.350], ["M7", 73.016, 179.550], ["M7", 83.768, 6.750], ["M7", 83.768, 49.950], ["M7", 83.768, 93.150], ["M7", 83.768, 136.350], ["M7", 83.768, 179.550], ["M7", 94.520, 6.750], ["M7", 94.520, 49.950], ["M7", 94.520, 93.150], ["M7", 94.520, 136.350], ["M7", 94.520, 179.550], ["M7", 105.272, 6.750], ["M7", 105.272, 49.950], ["M7", 105.272, 93.150], ["M7", 105.272, 136.350], ["M7", 105.272, 179.550], ["M7", 116.024, 6.750], ["M7", 116.024, 49.950], ["M7", 116.024, 93.150], ["M7", 116.024, 136.350], ["M7", 116.024, 179.550], ["M7", 126.776, 6.750], ["M7", 126.776, 49.950], ["M7", 126.776, 93.150], ["M7", 126.776, 136.350], ["M7", 126.776, 179.550], ["M7", 137.528, 6.750], ["M7", 137.528, 49.950], ["M7", 137.528, 93.150], ["M7", 137.528, 136.350], ["M7", 137.528, 179.550], ["M7", 148.280, 6.750], ["M7", 148.280, 49.950], ["M7", 148.280, 93.150], ["M7", 148.280, 136.350], ["M7", 148.280, 179.550], ["M7", 159.032, 6.750], ["M7", 159.032, 49.950], ["M7", 159.032, 93.150], ["M7", 159.032, 136.350], ["M7", 159.032, 179.550], ["M7", 169.784, 6.750], ["M7", 169.784, 49.950], ["M7", 169.784, 93.150], ["M7", 169.784, 136.350], ["M7", 169.784, 179.550], ["M7", 180.536, 6.750], ["M7", 180.536, 49.950], ["M7", 180.536, 93.150], ["M7", 180.536, 136.350], ["M7", 180.536, 179.550], ["M7", 191.288, 6.750], ["M7", 191.288, 49.950], ["M7", 191.288, 93.150], ["M7", 191.288, 136.350], ["M7", 191.288, 179.550], ["M7", 202.040, 6.750], ["M7", 202.040, 49.950], ["M7", 202.040, 93.150], ["M7", 202.040, 136.350], ["M7", 202.040, 179.550], ["M7", 212.792, 6.750], ["M7", 212.792, 49.950], ["M7", 212.792, 93.150], ["M7", 212.792, 136.350], ["M7", 212.792, 179.550], ["M7", 223.544, 6.750], ["M7", 223.544, 49.950], ["M7", 223.544, 93.150], ["M7", 223.544, 136.350], ["M7", 223.544, 179.550], ["M7", 234.296, 6.750], ["M7", 234.296, 49.950], ["M7", 234.296, 93.150], ["M7", 234.296, 136.350], ["M7", 234.296, 179.550], ["M7", 245.048, 6.750], ["M7", 245.048, 49.950], ["M7", 245.048, 93.150], ["M7", 245.048, 136.350], ["M7", 245.048, 179.550], ["M7", 255.800, 6.750], ["M7", 255.800, 49.950], ["M7", 255.800, 93.150], ["M7", 255.800, 136.350], ["M7", 255.800, 179.550], ["M7", 266.552, 6.750], ["M7", 266.552, 49.950], ["M7", 266.552, 93.150], ["M7", 266.552, 136.350], ["M7", 266.552, 179.550], ["M7", 277.304, 6.750], ["M7", 277.304, 49.950], ["M7", 277.304, 93.150], ["M7", 277.304, 136.350], ["M7", 277.304, 179.550], ["M7", 288.056, 6.750], ["M7", 288.056, 49.950], ["M7", 288.056, 93.150], ["M7", 288.056, 136.350], ["M7", 288.056, 179.550], ["M7", 298.808, 6.750], ["M7", 298.808, 49.950], ["M7", 298.808, 93.150], ["M7", 298.808, 136.350], ["M7", 298.808, 179.550], ["M7", 309.560, 6.750], ["M7", 309.560, 49.950], ["M7", 309.560, 93.150], ["M7", 309.560, 136.350], ["M7", 309.560, 179.550], ["M7", 320.312, 6.750], ["M7", 320.312, 49.950], ["M7", 320.312, 93.150], ["M7", 320.312, 136.350], ["M7", 320.312, 179.550], ["M7", 331.064, 6.750], ["M7", 331.064, 49.950], ["M7", 331.064, 93.150], ["M7", 331.064, 136.350], ["M7", 331.064, 179.550], ["M7", 341.816, 6.750], ["M7", 341.816, 49.950], ["M7", 341.816, 93.150], ["M7", 341.816, 136.350], ["M7", 341.816, 179.550], ["M7", 352.568, 6.750], ["M7", 352.568, 49.950], ["M7", 352.568, 93.150], ["M7", 352.568, 136.350], ["M7", 352.568, 179.550], ["M7", 363.320, 6.750], ["M7", 363.320, 49.950], ["M7", 363.320, 93.150], ["M7", 363.320, 136.350], ["M7", 363.320, 179.550], ["M7", 374.072, 6.750], ["M7", 374.072, 49.950], ["M7", 374.072, 93.150], ["M7", 374.072, 136.350], ["M7", 374.072, 179.550], ["M7", 384.824, 6.750], ["M7", 384.824, 49.950], ["M7", 384.824, 93.150], ["M7", 384.824, 136.350], ["M7", 384.824, 179.550], ["M7", 395.576, 6.750], ["M7", 395.576, 49.950], ["M7", 395.576, 93.150], ["M7", 395.576, 136.350], ["M7", 395.576, 179.550], ["M7", 406.328, 6.750], ["M7", 406.328, 49.950], ["M7", 406.328, 93.150], ["M7", 406.328, 136.350], ["M7", 406.328, 179.550], ["M7", 417.080, 6.750], ["M7", 417.080, 49.950], ["M7", 417.080, 93.150], ["M7", 417.080, 136.350], ["M7", 417.080, 179.550], ["M7", 427.832, 6.750], ["M7", 427.832, 49.950], ["M7", 427.832, 93.150], ["M7", 427.832, 136.350], ["M7", 427.832, 179.550], ["M7", 438.584, 6.750], ["M7", 438.584, 49.950], ["M7", 438.584, 93.150], ["M7", 438.584, 136.350], ["M7", 438.584, 179.550], ["M7", 449.336, 6.750], ["M7", 449.336, 49.950], ["M7", 449.336, 93.150], ["M7", 449.336, 136.350], ["M7", 449.336, 179.550], ["M7", 460.088, 6.750], ["M7", 460.088, 49.950], ["M7", 460.088, 93.150], ["M7", 460.088, 136.350], ["M7", 460.088, 179.550], ["M7", 470.840, 6.750], ["M7", 470.840, 49.950], ["M7", 470.840, 93.150], ["M7", 470.840, 136.350], ["M7", 470.840, 179.550], ["M7", 481.592, 6.750], ["M7", 481.592, 49.950], ["M7", 481.592, 93.150], ["M7", 481.592, 136.350], ["M7", 481.592, 179.550], ["M7", 492.344, 6.750], ["M7", 492.344, 49.950], ["M7", 492.344, 93.150], ["M7", 492.344, 136.350], ["M7", 492.344, 179.550], ["M7", 503.096, 6.750], ["M7", 503.096, 49.950], ["M7", 503.096, 93.150], ["M7", 503.096, 136.350], ["M7", 503.096, 179.550], ["M7", 513.848, 6.750], ["M7", 513.848, 49.950], ["M7", 513.848, 93.150], ["M7", 513.848, 136.350], ["M7", 513.848, 179.550], ["M7", 524.600, 6.750], ["M7", 524.600, 49.950], ["M7", 524.600, 93.150], ["M7", 524.600, 136.350], ["M7", 524.600, 179.550], ["M7", 535.352, 6.750], ["M7", 535.352, 49.950], ["M7", 535.352, 93.150], ["M7", 535.352, 136.350], ["M7", 535.352, 179.550], ["M7", 546.104, 6.750], ["M7", 546.104, 49.950], ["M7", 546.104, 93.150], ["M7", 546.104, 136.350], ["M7", 546.104, 179.550], ["M7", 556.856, 6.750], ["M7", 556.856, 49.950], ["M7", 556.856, 93.150], ["M7", 556.856, 136.350], ["M7", 556.856, 179.550], ["M7", 567.608, 6.750], ["M7", 567.608, 49.950], ["M7", 567.608, 93.150], ["M7", 567.608, 136.350], ["M7", 567.608, 179.550], ["M7", 578.360, 6.750], ["M7", 578.360, 49.950], ["M7", 578.360, 93.150], ["M7", 578.360, 136.350], ["M7", 578.360, 179.550], ["M7", 589.112, 6.750], ["M7", 589.112, 49.950], ["M7", 589.112, 93.150], ["M7", 589.112, 136.350], ["M7", 589.112, 179.550], ["M7", 599.864, 6.750], ["M7", 599.864, 49.950], ["M7", 599.864, 93.150], ["M7", 599.864, 136.350], ["M7", 599.864, 179.550], ["M7", 610.616, 6.750], ["M7", 610.616, 49.950], ["M7", 610.616, 93.150], ["M7", 610.616, 136.350], ["M7", 610.616, 179.550], ["M7", 621.368, 6.750], ["M7", 621.368, 49.950], ["M7", 621.368, 93.150], ["M7", 621.368, 136.350], ["M7", 621.368, 179.550], ["M7", 632.120, 6.750], ["M7", 632.120, 49.950], ["M7", 632.120, 93.150], ["M7", 632.120, 136.350], ["M7", 632.120, 179.550], ["M7", 642.872, 6.750], ["M7", 642.872, 49.950], ["M7", 642.872, 93.150], ["M7", 642.872, 136.350], ["M7", 642.872, 179.550], ["M7", 653.624, 6.750], ["M7", 653.624, 49.950], ["M7", 653.624, 93.150], ["M7", 653.624, 136.350], ["M7", 653.624, 179.550], ["M7", 664.376, 6.750], ["M7", 664.376, 49.950], ["M7", 664.376, 93.150], ["M7", 664.376, 136.350], ["M7", 664.376, 179.550], ["M7", 675.128, 6.750], ["M7", 675.128, 49.950], ["M7", 675.128, 93.150], ["M7", 675.128, 136.350], ["M7", 675.128, 179.550], ["M7", 685.880, 6.750], ["M7", 685.880, 49.950], ["M7", 685.880, 93.150], ["M7", 685.880, 136.350], ["M7", 685.880, 179.550], ["M7", 696.632, 6.750], ["M7", 696.632, 49.950], ["M7", 696.632, 93.150], ["M7", 696.632, 136.350], ["M7", 696.632, 179.550], ["M7", 707.384, 6.750], ["M7", 707.384, 49.950], ["M7", 707.384, 93.150], ["M7", 707.384, 136.350], ["M7", 707.384, 179.550], ["M7", 718.136, 6.750], ["M7", 718.136, 49.950], ["M7", 718.136, 93.150], ["M7", 718.136, 136.350], ["M7", 718.136, 179.550], ["M7", 728.888, 6.750], ["M7", 728.888, 49.950], ["M7", 728.888, 93.150], ["M7", 728.888, 136.350], ["M7", 728.888, 179.550], ["M7", 739.640, 6.750], ["M7", 739.640, 49.950], ["M7", 739.640, 93.150], ["M7", 739.640, 136.350], ["M7", 739.640, 179.550], ["M7", 750.392, 6.750], ["M7", 750.392, 49.950], ["M7", 750.392, 93.150], ["M7", 750.392, 136.350], ["M7", 750.392, 179.550], ["M7", 761.144, 6.750], ["M7", 761.144, 49.950], ["M7", 761.144, 93.150], ["M7", 761.144, 136.350], ["M7", 761.144, 179.550], ["M7", 771.896, 6.750], ["M7", 771.896, 49.950], ["M7", 771.896, 93.150], ["M7", 771.896, 136.350], ["M7", 771.896, 179.550], ["M7", 782.648, 6.750], ["M7", 782.648, 49.950], ["M7", 782.648, 93.150], ["M7", 782.648, 136.350], ["M7", 782.648, 179.550], ["M7", 793.400, 6.750], ["M7", 793.400, 49.950], ["M7", 793.400, 93.150], ["M7", 793.400, 136.350], ["M7", 793.400, 179.550], ["M7", 804.152, 6.750], ["M7", 804.152, 49.950], ["M7", 804.152, 93.150], ["M7", 804.152, 136.350], ["M7", 804.152, 179.550], ["M7", 814.904, 6.750], ["M7", 814.904, 49.950], ["M7", 814.904, 93.150], ["M7", 814.904, 136.350], ["M7", 814.904, 179.550], ["M7", 825.656, 6.750], ["M7", 825.656, 49.950], ["M7", 825.656, 93.150], ["M7", 825.656, 136.350], ["M7", 825.656, 179.550], ["M7", 836.408, 6.750], ["M7", 836.408, 49.950], ["M7", 836.408, 93.150], ["M7", 836.408, 136.350], ["M7", 836.408, 179.550], ["M7", 847.160, 6.750], ["M7", 847.160, 49.950], ["M7", 847.160, 93.150], ["M7", 847.160, 136.350], ["M7", 847.160, 179.550], ["M7", 857.912, 6.750], ["M7", 857.912, 49.950], ["M7", 857.912, 93.150], ["M7", 857.912, 136.350], ["M7", 857.912, 179.550], ["M7", 868.664, 6.750], ["M7", 868.664, 49.950], ["M7", 868.664, 93.150], ["M7", 868.664, 136.350], ["M7", 868.664, 179.550], ["M7", 879.416, 6.750], ["M7", 879.416, 49.950], ["M7", 879.416, 93.150], ["M7", 879.416, 136.350], ["M7", 879.416, 179.550], ["M7", 890.168, 6.750], ["M7", 890.168, 49.950], ["M7", 890.168, 93.150], ["M7", 890.168, 136.350], ["M7", 890.168, 179.550], ["M7", 900.920, 6.750], ["M7", 900.920, 49.950], ["M7", 900.920, 93.150], ["M7", 900.920, 136.350], ["M7", 900.920, 179.550], ["M7", 911.672, 6.750], ["M7", 911.672, 49.950], ["M7", 911.672, 93.150], ["M7", 911.672, 136.350], ["M7", 911.672, 179.550], ["M7", 922.424, 6.750], ["M7", 922.424, 49.950], ["M7", 922.424, 93.150], ["M7", 922.424, 136.350], ["M7", 922.424, 179.550], ["M7", 933.176, 6.750], ["M7", 933.176, 49.950], ["M7", 933.176, 93.150], ["M7", 933.176, 136.350], ["M7", 933.176, 179.550], ["M7", 943.928, 6.750], ["M7", 943.928, 49.950], ["M7", 943.928, 93.150], ["M7", 943.928, 136.350], ["M7", 943.928, 179.550], ["M7", 954.680, 6.750], ["M7", 954.680, 49.950], ["M7", 954.680, 93.150], ["M7", 954.680, 136.350], ["M7", 954.680, 179.550], ["M7", 965.432, 6.750], ["M7", 965.432, 49.950], ["M7", 965.432, 93.150], ["M7", 965.432, 136.350], ["M7", 965.432, 179.550], ["M7", 976.184, 6.750], ["M7", 976.184, 49.950], ["M7", 976.184, 93.150], ["M7", 976.184, 136.350], ["M7", 976.184, 179.550], ["M7", 986.936, 6.750], ["M7", 986.936, 49.950], ["M7", 986.936, 93.150], ["M7", 986.936, 136.350], ["M7", 986.936, 179.550], ["M7", 997.688, 6.750], ["M7", 997.688, 49.950], ["M7", 997.688, 93.150], ["M7", 997.688, 136.350], ["M7", 997.688, 179.550], ["M7", 1008.440, 6.750], ["M7", 1008.440, 49.950], ["M7", 1008.440, 93.150], ["M7", 1008.440, 136.350], ["M7", 1008.440, 179.550], ["M7", 1019.192, 6.750], ["M7", 1019.192, 49.950], ["M7", 1019.192, 93.150], ["M7", 1019.192, 136.350], ["M7", 1019.192, 179.550], ["M7", 1029.944, 6.750], ["M7", 1029.944, 49.950], ["M7", 1029.944, 93.150], ["M7", 1029.944, 136.350], ["M7", 1029.944, 179.550], ["M7", 1040.696, 6.750], ["M7", 1040.696, 49.950], ["M7", 1040.696, 93.150], ["M7", 1040.696, 136.350], ["M7", 1040.696, 179.550], ["M7", 1051.448, 6.750], ["M7", 1051.448, 49.950], ["M7", 1051.448, 93.150], ["M7", 1051.448, 136.350], ["M7", 1051.448, 179.550], ["M7", 1062.200, 6.750], ["M7", 1062.200, 49.950], ["M7", 1062.200, 93.150], ["M7", 1062.200, 136.350], ["M7", 1062.200, 179.550], ["M7", 1072.952, 6.750], ["M7", 1072.952, 49.950], ["M7", 1072.952, 93.150], ["M7", 1072.952, 136.350], ["M7", 1072.952, 179.550], ["M7", 1083.704, 6.750], ["M7", 1083.704, 49.950], ["M7", 1083.704, 93.150], ["M7", 1083.704, 136.350], ["M7", 1083.704, 179.550], ["M7", 1094.456, 6.750], ["M7", 1094.456, 49.950], ["M7", 1094.456, 93.150], ["M7", 1094.456, 136.350], ["M7", 1094.456, 179.550], ["M7", 1105.208, 6.750], ["M7", 1105.208, 49.950], ["M7", 1105.208, 93.150], ["M7", 1105.208, 136.350], ["M7", 1105.208, 179.550], ["M7", 1115.960, 6.750], ["M7", 1115.960, 49.950], ["M7", 1115.960, 93.150], ["M7", 1115.960, 136.350], ["M7", 1115.960, 179.550], ["M7", 1126.712, 6.750], ["M7", 1126.712, 49.950], ["M7", 1126.712, 93.150], ["M7", 1126.712, 136.350], ["M7", 1126.712, 179.550], ["M7", 1137.464, 6.750], ["M7", 1137.464, 49.950], ["M7", 1137.464, 93.150], ["M7", 1137.464, 136.350], ["M7", 1137.464, 179.550], ["M7", 1148.216, 6.750], ["M7", 1148.216, 49.950], ["M7", 1148.216, 93.150], ["M7", 1148.216, 136.350], ["M7", 1148.216, 179.550], ["M7", 1158.968, 6.750], ["M7", 1158.968, 49.950], ["M7", 1158.968, 93.150], ["M7", 1158.968, 136.350], ["M7", 1158.968, 179.550], ["M7", 1169.720, 6.750], ["M7", 1169.720, 49.950], ["M7", 1169.720, 93.150], ["M7", 1169.720, 136.350], ["M7", 1169.720, 179.550], ["M7", 1180.472, 6.750], ["M7", 1180.472, 49.950], ["M7", 1180.472, 93.150], ["M7", 1180.472, 136.350], ["M7", 1180.472, 179.550], ["M7", 1191.224, 6.750], ["M7", 1191.224, 49.950], ["M7", 1191.224, 93.150], ["M7", 1191.224, 136.350], ["M7", 1191.224, 179.550], ["M7", 1201.976, 6.750], ["M7", 1201.976, 49.950], ["M7", 1201.976, 93.150], ["M7", 1201.976, 136.350], ["M7", 1201.976, 179.550], ["M7", 1212.728, 6.750], ["M7", 1212.728, 49.950], ["M7", 1212.728, 93.150], ["M7", 1212.728, 136.350], ["M7", 1212.728, 179.550], ["M7", 1223.480, 6.750], ["M7", 1223.480, 49.950], ["M7", 1223.480, 93.150], ["M7", 1223.480, 136.350], ["M7", 1223.480, 179.550], ["M7", 1234.232, 6.750], ["M7", 1234.232, 49.950], ["M7", 1234.232, 93.150], ["M7", 1234.232, 136.350], ["M7", 1234.232, 179.550], ["M7", 1244.984, 6.750], ["M7", 1244.984, 49.950], ["M7", 1244.984, 93.150], ["M7", 1244.984, 136.350], ["M7", 1244.984, 179.550], ["M7", 1255.736, 6.750], ["M7", 1255.736, 49.950], ["M7", 1255.736, 93.150], ["M7", 1255.736, 136.350], ["M7", 1255.736, 179.550], ["M7", 1266.488, 6.750], ["M7", 1266.488, 49.950], ["M7", 1266.488, 93.150], ["M7", 1266.488, 136.350], ["M7", 1266.488, 179.550], ["M7", 1277.240, 6.750], ["M7", 1277.240, 49.950], ["M7", 1277.240, 93.150], ["M7", 1277.240, 136.350], ["M7", 1277.240, 179.550], ["M7", 1287.992, 6.750], ["M7", 1287.992, 49.950], ["M7", 1287.992, 93.150], ["M7", 1287.992, 136.350], ["M7", 1287.992, 179.550], ["M7", 1298.744, 6.750], ["M7", 1298.744, 49.950], ["M7", 1298.744, 93.150], ["M7", 1298.744, 136.350], ["M7", 1298.744, 179.550], ["M7", 1309.496, 6.750], ["M7", 1309.496, 49.950], ["M7", 1309.496, 93.150], ["M7", 1309.496, 136.350], ["M7", 1309.496, 179.550], ["M7", 1320.248, 6.750], ["M7", 1320.248, 49.950], ["M7", 1320.248, 93.150], ["M7", 1320.248, 136.350], ["M7", 1320.248, 179.550], ["M7", 1331.000, 6.750], ["M7", 1331.000, 49.950], ["M7", 1331.000, 93.150], ["M7", 1331.000, 136.350], ["M7", 1331.000, 179.550], ["M7", 1341.752, 6.750], ["M7", 1341.752, 49.950], ["M7", 1341.752, 93.150], ["M7", 1341.752, 136.350], ["M7", 1341.752, 179.550], ["M7", 1352.504, 6.750], ["M7", 1352.504, 49.950], ["M7", 1352.504, 93.150], ["M7", 1352.504, 136.350], ["M7", 1352.504, 179.550], ["M7", 1363.256, 6.750], ["M7", 1363.256, 49.950], ["M7", 1363.256, 93.150], ["M7", 1363.256, 136.350], ["M7", 1363.256, 179.550], ["M7", 1374.008, 6.750], ["M7", 1374.008, 49.950], ["M7", 1374.008, 93.150], ["M7", 1374.008, 136.350], ["M7", 1374.008, 179.550], ["M7", 1384.760, 6.750], ["M7", 1384.760, 49.950], ["M7", 1384.760, 93.150], ["M7", 1384.760, 136.350], ["M7", 1384.760, 179.550], ["M7", 1395.512, 6.750], ["M7", 1395.512, 49.950], ["M7", 1395.512, 93.150], ["M7", 1395.512, 136.350], ["M7", 1395.512, 179.550], ["M7", 1406.264, 6.750], ["M7", 1406.264, 49.950], ["M7", 1406.264, 93.150], ["M7", 1406.264, 136.350], ["M7", 1406.264, 179.550], ["M7", 1417.016, 6.750], ["M7", 1417.016, 49.950], ["M7", 1417.016, 93.150], ["M7", 1417.016, 136.350], ["M7", 1417.016, 179.550], ["M7", 1427.768, 6.750], ["M7", 1427.768, 49.950], ["M7", 1427.768, 93.150], ["M7", 1427.768, 136.350], ["M7", 1427.768, 179.550], ["M7", 1438.520, 6.750], ["M7", 1438.520, 49.950], ["M7", 1438.520, 93.150], ["M7", 1438.520, 136.350], ["M7", 1438.520, 179.550], ["M7", 1449.272, 6.750], ["M7", 1449.272, 49.950], ["M7", 1449.272, 93.150], ["M7", 1449.272, 136.350], ["M7", 1449.272, 179.550], ["M7", 1460.024, 6.750], ["M7", 1460.024, 49.950], ["M7", 1460.024, 93.150], ["M7", 1460.024, 136.350], ["M7", 1460.024, 179.550], ["M7", 1470.776, 6.750], ["M7", 1470.776, 49.950], ["M7", 1470.776, 93.150], ["M7", 1470.776, 136.350], ["M7", 1470.776, 179.550], ["M7", 1481.528, 6.750], ["M7", 1481.528, 49.950], ["M7", 1481.528, 93.150], ["M7", 1481.528, 136.350], ["M7", 1481.528, 179.550], ["M7", 1492.280, 6.750], ["M7", 1492.280, 49.950], ["M7", 1492.280, 93.150], ["M7", 1492.280, 136.350], ["M7", 1492.280, 179.550], ["M7", 1503.032, 6.750], ["M7", 1503.032, 49.950], ["M7", 1503.032, 93.150], ["M7", 1503.032, 136.350], ["M7", 1503.032, 179.550]]
sources.VSS = [["M7", 3.128, 6.750], ["M7", 3.128, 49.950], ["M7", 3.128, 93.150], ["M7", 3.128, 136.350], ["M7", 3.128, 179.550], ["M7", 13.880, 6.750], ["M7", 13.880, 49.950], ["M7", 13.880, 93.150], ["M7", 13.880, 136.350], ["M7", 13.880, 179.550], ["M7", 24.632, 6.750], ["M7", 24.632, 49.950], ["M7", 24.632, 93.150], ["M7", 24.632, 136.350], ["M7", 24.632, 179.550], ["M7", 35.384, 6.750], ["M7", 35.384, 49.950], ["M7", 35.384, 93.150], ["M7", 35.384, 136.350], ["M7", 35.384, 179.550], ["M7", 46.136, 6.750], ["M7", 46.136, 49.950], ["M7", 46.136, 93.150], ["M7", 46.136, 136.350], ["M7", 46.136, 179.550], ["M7", 56.888, 6.750], ["M7", 56.888, 49.950], ["M7", 56.888, 93.150], ["M7", 56.888, 136.350], ["M7", 56.888, 179.550], ["M7", 67.640, 6.750], ["M7", 67.640, 49.950], ["M7", 67.640, 93.150], ["M7", 67.640, 136.350], ["M7", 67.640, 179.550], ["M7", 78.392, 6.750], ["M7", 78.392, 49.950], ["M7", 78.392, 93.150], ["M7", 78.392, 136.350], ["M7", 78.392, 179.550], ["M7", 89.144, 6.750], ["M7", 89.144, 49.950], ["M7", 89.144, 93.150], ["M7", 89.144, 136.350], ["M7", 89.144, 179.550], ["M7", 99.896, 6.750], ["M7", 99.896, 49.950], ["M7", 99.896, 93.150], ["M7", 99.896, 136.350], ["M7", 99.896, 179.550], ["M7", 110.648, 6.750], ["M7", 110.648, 49.950], ["M7", 110.648, 93.150], ["M7", 110.648, 136.350], ["M7", 110.648, 179.550], ["M7", 121.400, 6.750], ["M7", 121.400, 49.950], ["M7", 121.400, 93.150], ["M7", 121.400, 136.350], ["M7", 121.400, 179.550], ["M7", 132.152, 6.750], ["M7", 132.152, 49.950], ["M7", 132.152, 93.150], ["M7", 132.152, 136.350], ["M7", 132.152, 179.550], ["M7", 142.904, 6.750], ["M7", 142.904, 49.950], ["M7", 142.904, 93.150], ["M7", 142.904, 136.350], ["M7", 142.904, 179.550], ["M7", 153.656, 6.750], ["M7", 153.656, 49.950], ["M7", 153.656, 93.150], ["M7", 153.656, 136.350], ["M7", 153.656, 179.550], ["M7", 164.408, 6.750], ["M7", 164.408, 49.950], ["M7", 164.408, 93.150], ["M7", 164.408, 136.350], ["M7", 164.408, 179.550], ["M7", 175.160, 6.750], ["M7", 175.160, 49.950], ["M7", 175.160, 93.150], ["M7", 175.160, 136.350], ["M7", 175.160, 179.550], ["M7", 185.912, 6.750], ["M7", 185.912, 49.950], ["M7", 185.912, 93.150], ["M7", 185.912, 136.350], ["M7", 185.912, 179.550], ["M7", 196.664, 6.750], ["M7", 196.664, 49.950], ["M7", 196.664, 93.150], ["M7", 196.664, 136.350], ["M7", 196.664, 179.550], ["M7", 207.416, 6.750], ["M7", 207.416, 49.950], ["M7", 207.416, 93.150], ["M7", 207.416, 136.350], ["M7", 207.416, 179.550], ["M7", 218.168, 6.750], ["M7", 218.168, 49.950], ["M7", 218.168, 93.150], ["M7", 218.168, 136.350], ["M7", 218.168, 179.550], ["M7", 228.920, 6.750], ["M7", 228.920, 49.950], ["M7", 228.920, 93.150], ["M7", 228.920, 136.350], ["M7", 228.920, 179.550], ["M7", 239.672, 6.750], ["M7", 239.672, 49.950], ["M7", 239.672, 93.150], ["M7", 239.672, 136.350], ["M7", 239.672, 179.550], ["M7", 250.424, 6.750], ["M7", 250.424, 49.950], ["M7", 250.424, 93.150], ["M7", 250.424, 136.350], ["M7", 250.424, 179.550], ["M7", 261.176, 6.750], ["M7", 261.176, 49.950], ["M7", 261.176, 93.150], ["M7", 261.176, 136.350], ["M7", 261.176, 179.550], ["M7", 271.928, 6.750], ["M7", 271.928, 49.950], ["M7", 271.928, 93.150], ["M7", 271.928, 136.350], ["M7", 271.928, 179.550], ["M7", 282.680, 6.750], ["M7", 282.680, 49.950], ["M7", 282.680, 93.150], ["M7", 282.680, 136.350], ["M7", 282.680, 179.550], ["M7", 293.432, 6.750], ["M7", 293.432, 49.950], ["M7", 293.432, 93.150], ["M7", 293.432, 136.350], ["M7", 293.432, 179.550], ["M7", 304.184, 6.750], ["M7", 304.184, 49.950], ["M7", 304.184, 93.150], ["M7", 304.184, 136.350], ["M7", 304.184, 179.550], ["M7", 314.936, 6.750], ["M7", 314.936, 49.950], ["M7", 314.936, 93.150], ["M7", 314.936, 136.350], ["M7", 314.936, 179.550], ["M7", 325.688, 6.750], ["M7", 325.688, 49.950], ["M7", 325.688, 93.150], ["M7", 325.688, 136.350], ["M7", 325.688, 179.550], ["M7", 336.440, 6.750], ["M7", 336.440, 49.950], ["M7", 336.440, 93.150], ["M7", 336.440, 136.350], ["M7", 336.440, 179.550], ["M7", 347.192, 6.750], ["M7", 347.192, 49.950], ["M7", 347.192, 93.150], ["M7", 347.192, 136.350], ["M7", 347.192, 179.550], ["M7", 357.944, 6.750], ["M7", 357.944, 49.950], ["M7", 357.944, 93.150], ["M7", 357.944, 136.350], ["M7", 357.944, 179.550], ["M7", 368.696, 6.750], ["M7", 368.696, 49.950], ["M7", 368.696, 93.150], ["M7", 368.696, 136.350], ["M7", 368.696, 179.550], ["M7", 379.448, 6.750], ["M7", 379.448, 49.950], ["M7", 379.448, 93.150], ["M7", 379.448, 136.350], ["M7", 379.448, 179.550], ["M7", 390.200, 6.750], ["M7", 390.200, 49.950], ["M7", 390.200, 93.150], ["M7", 390.200, 136.350], ["M7", 390.200, 179.550], ["M7", 400.952, 6.750], ["M7", 400.952, 49.950], ["M7", 400.952, 93.150], ["M7", 400.952, 136.350], ["M7", 400.952, 179.550], ["M7", 411.704, 6.750], ["M7", 411.704, 49.950], ["M7", 411.704, 93.150], ["M7", 411.704, 136.350], ["M7", 411.704, 179.550], ["M7", 422.456, 6.750], ["M7", 422.456, 49.950], ["M7", 422.456, 93.150], ["M7", 422.456, 136.350], ["M7", 422.456, 179.550], ["M7", 433.208, 6.750], ["M7", 433.208, 49.950], ["M7", 433.208, 93.150], ["M7", 433.208, 136.350], ["M7", 433.208, 179.550], ["M7", 443.960, 6.750], ["M7", 443.960, 49.950], ["M7", 443.960, 93.150], ["M7", 443.960, 136.350], ["M7", 443.960, 179.550], ["M7", 454.712, 6.750], ["M7", 454.712, 49.950], ["M7", 454.712, 93.150], ["M7", 454.712, 136.350], ["M7", 454.712, 179.550], ["M7", 465.464, 6.750], ["M7", 465.464, 49.950], ["M7", 465.464, 93.150], ["M7", 465.464, 136.350], ["M7", 465.464, 179.550], ["M7", 476.216, 6.750], ["M7", 476.216, 49.950], ["M7", 476.216, 93.150], ["M7", 476.216, 136.350], ["M7", 476.216, 179.550], ["M7", 486.968, 6.750], ["M7", 486.968, 49.950], ["M7", 486.968, 93.150], ["M7", 486.968, 136.350], ["M7", 486.968, 179.550], ["M7", 497.720, 6.750], ["M7", 497.720, 49.950], ["M7", 497.720, 93.150], ["M7", 497.720, 136.350], ["M7", 497.720, 179.550], ["M7", 508.472, 6.750], ["M7", 508.472, 49.950], ["M7", 508.472, 93.150], ["M7", 508.472, 136.350], ["M7", 508.472, 179.550], ["M7", 519.224, 6.750], ["M7", 519.224, 49.950], ["M7", 519.224, 93.150], ["M7", 519.224, 136.350], ["M7", 519.224, 179.550], ["M7", 529.976, 6.750], ["M7", 529.976, 49.950], ["M7", 529.976, 93.150], ["M7", 529.976, 136.350], ["M7", 529.976, 179.550], ["M7", 540.728, 6.750], ["M7", 540.728, 49.950], ["M7", 540.728, 93.150], ["M7", 540.728, 136.350], ["M7", 540.728, 179.550], ["M7", 551.480, 6.750], ["M7", 551.480, 49.950], ["M7", 551.480, 93.150], ["M7", 551.480, 136.350], ["M7", 551.480, 179.550], ["M7", 562.232, 6.750], ["M7", 562.232, 49.950], ["M7", 562.232, 93.150], ["M7", 562.232, 136.350], ["M7", 562.232, 179.550], ["M7", 572.984, 6.750], ["M7", 572.984, 49.950], ["M7", 572.984, 93.150], ["M7", 572.984, 136.350], ["M7", 572.984, 179.550], ["M7", 583.736, 6.750], ["M7", 583.736, 49.950], ["M7", 583.736, 93.150], ["M7", 583.736, 136.350], ["M7", 583.736, 179.550], ["M7", 594.488, 6.750], ["M7", 594.488, 49.950], ["M7", 594.488, 93.150], ["M7", 594.488, 136.350], ["M7", 594.488, 179.550], ["M7", 605.240, 6.750], ["M7", 605.240, 49.950], ["M7", 605.240, 93.150], ["M7", 605.240, 136.350], ["M7", 605.240, 179.550], ["M7", 615.992, 6.750], ["M7", 615.992, 49.950], ["M7", 615.992, 93.150], ["M7", 615.992, 136.350], ["M7", 615.992, 179.550], ["M7", 626.744, 6.750], ["M7", 626.744, 49.950], ["M7", 626.744, 93.150], ["M7", 626.744, 136.350], ["M7", 626.744, 179.550], ["M7", 637.496, 6.750], ["M7", 637.496, 49.950], ["M7", 637.496, 93.150], ["M7", 637.496, 136.350], ["M7", 637.496, 179.550], ["M7", 648.248, 6.750], ["M7", 648.248, 49.950], ["M7", 648.248, 93.150], ["M7", 648.248, 136.350], ["M7", 648.248, 179.550], ["M7", 659.000, 6.750], ["M7", 659.000, 49.950], ["M7", 659.000, 93.150], ["M7", 659.000, 136.350], ["M7", 659.000, 179.550], ["M7", 669.752, 6.750], ["M7", 669.752, 49.950], ["M7", 669.752, 93.150], ["M7", 669.752, 136.350], ["M7", 669.752, 179.550], ["M7", 680.504, 6.750], ["M7", 680.504, 49.950], ["M7", 680.504, 93.150], ["M7", 680.504, 136.350], ["M7", 680.504, 179.550], ["M7", 691.256, 6.750], ["M7", 691.256, 49.950], ["M7", 691.256, 93.150], ["M7", 691.256, 136.350], ["M7", 691.256, 179.550], ["M7", 702.008, 6.750], ["M7", 702.008, 49.950], ["M7", 702.008, 93.150], ["M7", 702.008, 136.350], ["M7", 702.008, 179.550], ["M7", 712.760, 6.750], ["M7", 712.760, 49.950], ["M7", 712.760, 93.150], ["M7", 712.760, 136.350], ["M7", 712.760, 179.550], ["M7", 723.512, 6.750], ["M7", 723.512, 49.950], ["M7", 723.512, 93.150], ["M7", 723.512, 136.350], ["M7", 723.512, 179.550], ["M7", 734.264, 6.750], ["M7", 734.264, 49.950], ["M7", 734.264, 93.150], ["M7", 734.264, 136.350], ["M7", 734.264, 179.550], ["M7", 745.016, 6.750], ["M7", 745.016, 49.950], ["M7", 745.016, 93.150], ["M7", 745.016, 136.350], ["M7", 745.016, 179.550], ["M7", 755.768, 6.750], ["M7", 755.768, 49.950], ["M7", 755.768, 93.150], ["M7", 755.768, 136.350], ["M7", 755.768, 179.550], ["M7", 766.520, 6.750], ["M7", 766.520, 49.950], ["M7", 766.520, 93.150], ["M7", 766.520, 136.350], ["M7", 766.520, 179.550], ["M7", 777.272, 6.750], ["M7", 777.272, 49.950], ["M7", 777.272, 93.150], ["M7", 777.272, 136.350], ["M7", 777.272, 179.550], ["M7", 788.024, 6.750], ["M7", 788.024, 49.950], ["M7", 788.024, 93.150], ["M7", 788.024, 136.350], ["M7", 788.024, 179.550], ["M7", 798.776, 6.750], ["M7", 798.776, 49.950], ["M7", 798.776, 93.150], ["M7", 798.776, 136.350], ["M7", 798.776, 179.550], ["M7", 809.528, 6.750], ["M7", 809.528, 49.950], ["M7", 809.528, 93.150], ["M7", 809.528, 136.350], ["M7", 809.528, 179.550], ["M7", 820.280, 6.750], ["M7", 820.280, 49.950], ["M7", 820.280, 93.150], ["M7", 820.280, 136.350], ["M7", 820.280, 179.550], ["M7", 831.032, 6.750], ["M7", 831.032, 49.950], ["M7", 831.032, 93.150], ["M7", 831.032, 136.350], ["M7", 831.032, 179.550], ["M7", 841.784, 6.750], ["M7", 841.784, 49.950], ["M7", 841.784, 93.150], ["M7", 841.784, 136.350], ["M7", 841.784, 179.550], ["M7", 852.536, 6.750], ["M7", 852.536, 49.950], ["M7", 852.536, 93.150], ["M7", 852.536, 136.350], ["M7", 852.536, 179.550], ["M7", 863.288, 6.750], ["M7", 863.288, 49.950], ["M7", 863.288, 93.150], ["M7", 863.288, 136.350], ["M7", 863.288, 179.550], ["M7", 874.040, 6.750], ["M7", 874.040, 49.950], ["M7", 874.040, 93.150], ["M7", 874.040, 136.350], ["M7", 874.040, 179.550], ["M7", 884.792, 6.750], ["M7", 884.792, 49.950], ["M7", 884.792, 93.150], ["M7", 884.792, 136.350], ["M7", 884.792, 179.550], ["M7", 895.544, 6.750], ["M7", 895.544, 49.950], ["M7", 895.544, 93.150], ["M7", 895.544, 136.350], ["M7", 895.544, 179.550], ["M7", 906.296, 6.750], ["M7", 906.296, 49.950], ["M7", 906.296, 93.150], ["M7", 906.296, 136.350], ["M7", 906.296, 179.550], ["M7", 917.048, 6.750], ["M7", 917.048, 49.950], ["M7", 917.048, 93.150], ["M7", 917.048, 136.350], ["M7", 917.048, 179.550], ["M7", 927.800, 6.750], ["M7", 927.800, 49.950], ["M7", 927.800, 93.150], ["M7", 927.800, 136.350], ["M7", 927.800, 179.550], ["M7", 938.552, 6.750], ["M7", 938.552, 49.950], ["M7", 938.552, 93.150], ["M7", 938.552, 136.350], ["M7", 938.552, 179.550], ["M7", 949.304, 6.750], ["M7", 949.304, 49.950], ["M7", 949.304, 93.150], ["M7", 949.304, 136.350], ["M7", 949.304, 179.550], ["M7", 960.056, 6.750], ["M7", 960.056, 49.950], ["M7", 960.056, 93.150], ["M7", 960.056, 136.350], ["M7", 960.056, 179.550], ["M7", 970.808, 6.750], ["M7", 970.808, 49.950], ["M7", 970.808, 93.150], ["M7", 970.808, 136.350], ["M7", 970.808, 179.550], ["M7", 981.560, 6.750], ["M7", 981.560, 49.950], ["M7", 981.560, 93.150], ["M7", 981.560, 136.350], ["M7", 981.560, 179.550], ["M7", 992.312, 6.750], ["M7", 992.312, 49.950], ["M7", 992.312, 93.150], ["M7", 992.312, 136.350], ["M7", 992.312, 179.550], ["M7", 1003.064, 6.750], ["M7", 1003.064, 49.950], ["M7", 1003.064, 93.150], ["M7", 1003.064, 136.350], ["M7", 1003.064, 179.550], ["M7", 1013.816, 6.750], ["M7", 1013.816, 49.950], ["M7", 1013.816, 93.150], ["M7", 1013.816, 136.350], ["M7", 1013.816, 179.550], ["M7", 1024.568, 6.750], ["M7", 1024.568, 49.950], ["M7", 1024.568, 93.150], ["M7", 1024.568, 136.350], ["M7", 1024.568, 179.550], ["M7", 1035.320, 6.750], ["M7", 1035.320, 49.950], ["M7", 1035.320, 93.150], ["M7", 1035.320, 136.350], ["M7", 1035.320, 179.550], ["M7", 1046.072, 6.750], ["M7", 1046.072, 49.950], ["M7", 1046.072, 93.150], ["M7", 1046.072, 136.350], ["M7", 1046.072, 179.550], ["M7", 1056.824, 6.750], ["M7", 1056.824, 49.950], ["M7", 1056.824, 93.150], ["M7", 1056.824, 136.350], ["M7", 1056.824, 179.550], ["M7", 1067.576, 6.750], ["M7", 1067.576, 49.950], ["M7", 1067.576, 93.150], ["M7", 1067.576, 136.350], ["M7", 1067.576, 179.550], ["M7", 1078.328, 6.750], ["M7", 1078.328, 49.950], ["M7", 1078.328, 93.150], ["M7", 1078.328, 136.350], ["M7", 1078.328, 179.550], ["M7", 1089.080, 6.750], ["M7", 1089.080, 49.950], ["M7", 1089.080, 93.150], ["M7", 1089.080, 136.350], ["M7", 1089.080, 179.550], ["M7", 1099.832, 6.750], ["M7", 1099.832, 49.950], ["M7", 1099.832, 93.150], ["M7", 1099.832, 136.350], ["M7", 1099.832, 179.550], ["M7", 1110.584, 6.750], ["M7", 1110.584, 49.950], ["M7", 1110.584, 93.150], ["M7", 1110.584, 136.350], ["M7", 1110.584, 179.550], ["M7", 1121.336, 6.750], ["M7", 1121.336, 49.950], ["M7", 1121.336, 93.150], ["M7", 1121.336, 136.350], ["M7", 1121.336, 179.550], ["M7", 1132.088, 6.750], ["M7", 1132.088, 49.950], ["M7", 1132.088, 93.150], ["M7", 1132.088, 136.350], ["M7", 1132.088, 179.550], ["M7", 1142.840, 6.750], ["M7", 1142.840, 49.950], ["M7", 1142.840, 93.150], ["M7", 1142.840, 136.350], ["M7", 1142.840, 179.550], ["M7", 1153.592, 6.750], ["M7", 1153.592, 49.950], ["M7", 1153.592, 93.150], ["M7", 1153.592, 136.350], ["M7", 1153.592, 179.550], ["M7", 1164.344, 6.750], ["M7", 1164.344, 49.950], ["M7", 1164.344, 93.150], ["M7", 1164.344, 136.350], ["M7", 1164.344, 179.550], ["M7", 1175.096, 6.750], ["M7", 1175.096, 49.950], ["M7", 1175.096, 93.150], ["M7", 1175.096, 136.350], ["M7", 1175.096, 179.550], ["M7", 1185.848, 6.750], ["M7", 1185.848, 49.950], ["M7", 1185.848, 93.150], ["M7", 1185.848, 136.350], ["M7", 1185.848, 179.550], ["M7", 1196.600, 6.750], ["M7", 1196.600, 49.950], ["M7", 1196.600, 93.150], ["M7", 1196.600, 136.350], ["M7", 1196.600, 179.550], ["M7", 1207.352, 6.750], ["M7", 1207.352, 49.950], ["M7", 1207.352, 93.150], ["M7", 1207.352, 136.350], ["M7", 1207.352, 179.550], ["M7", 1218.104, 6.750], ["M7", 1218.104, 49.950], ["M7", 1218.104, 93.150], ["M7", 1218.104, 136.350], ["M7", 1218.104, 179.550], ["M7", 1228.856, 6.750], ["M7", 1228.856, 49.950], ["M7", 1228.856, 93.150], ["M7", 1228.856, 136.350], ["M7", 1228.856, 179.550], ["M7", 1239.608, 6.750], ["M7", 1239.608, 49.950], ["M7", 1239.608, 93.150], ["M7", 1239.608, 136.350], ["M7", 1239.608, 179.550], ["M7", 1250.360, 6.750], ["M7", 1250.360, 49.950], ["M7", 1250.360, 93.150], ["M7", 1250.360, 136.350], ["M7", 1250.360, 179.550], ["M7", 1261.112, 6.750], ["M7", 1261.112, 49.950], ["M7", 1261.112, 93.150], ["M7", 1261.112, 136.350], ["M7", 1261.112, 179.550], ["M7", 1271.864, 6.750], ["M7", 1271.864, 49.950], ["M7", 1271.864, 93.150], ["M7", 1271.864, 136.350], ["M7", 1271.864, 179.550], ["M7", 1282.616, 6.750], ["M7", 1282.616, 49.950], ["M7", 1282.616, 93.150], ["M7", 1282.616, 136.350], ["M7", 1282.616, 179.550], ["M7", 1293.368, 6.750], ["M7", 1293.368, 49.950], ["M7", 1293.368, 93.150], ["M7", 1293.368, 136.350], ["M7", 1293.368, 179.550], ["M7", 1304.120, 6.750], ["M7", 1304.120, 49.950], ["M7", 1304.120, 93.150], ["M7", 1304.120, 136.350], ["M7", 1304.120, 179.550], ["M7", 1314.872, 6.750], ["M7", 1314.872, 49.950], ["M7", 1314.872, 93.150], ["M7", 1314.872, 136.350], ["M7", 1314.872, 179.550], ["M7", 1325.624, 6.750], ["M7", 1325.624, 49.950], ["M7", 1325.624, 93.150], ["M7", 1325.624, 136.350], ["M7", 1325.624, 179.550], ["M7", 1336.376, 6.750], ["M7", 1336.376, 49.950], ["M7", 1336.376, 93.150], ["M7", 1336.376, 136.350], ["M7", 1336.376, 179.550], ["M7", 1347.128, 6.750], ["M7", 1347.128, 49.950], ["M7", 1347.128, 93.150], ["M7", 1347.128, 136.350], ["M7", 1347.128, 179.550], ["M7", 1357.880, 6.750], ["M7", 1357.880, 49.950], ["M7", 1357.880, 93.150], ["M7", 1357.880, 136.350], ["M7", 1357.880, 179.550], ["M7", 1368.632, 6.750], ["M7", 1368.632, 49.950], ["M7", 1368.632, 93.150], ["M7", 1368.632, 136.350], ["M7", 1368.632, 179.550], ["M7", 1379.384, 6.750], ["M7", 1379.384, 49.950], ["M7", 1379.384, 93.150], ["M7", 1379.384, 136.350], ["M7", 1379.384, 179.550], ["M7", 1390.136, 6.750], ["M7", 1390.136, 49.950], ["M7", 1390.136, 93.150], ["M7", 1390.136, 136.350], ["M7", 1390.136, 179.550], ["M7", 1400.888, 6.750], ["M7", 1400.888, 49.950], ["M7", 1400.888, 93.150], ["M7", 1400.888, 136.350], ["M7", 1400.888, 179.550], ["M7", 1411.640, 6.750], ["M7", 1411.640, 49.950], ["M7", 1411.640, 93.150], ["M7", 1411.640, 136.350], ["M7", 1411.640, 179.550], ["M7", 1422.392, 6.750], ["M7", 1422.392, 49.950], ["M7", 1422.392, 93.150], ["M7", 1422.392, 136.350], ["M7", 1422.392, 179.550], ["M7", 1433.144, 6.750], ["M7", 1433.144, 49.950], ["M7", 1433.144, 93.150], ["M7", 1433.144, 136.350], ["M7", 1433.144, 179.550], ["M7", 1443.896, 6.750], ["M7", 1443.896, 49.950], ["M7", 1443.896, 93.150], ["M7", 1443.896, 136.350], ["M7", 1443.896, 179.550], ["M7", 1454.648, 6.750], ["M7", 1454.648, 49.950], ["M7", 1454.648, 93.150], ["M7", 1454.648, 136.350], ["M7", 1454.648, 179.550], ["M7", 1465.400, 6.750], ["M7", 1465.400, 49.950], ["M7", 1465.400, 93.150], ["M7", 1465.400, 136.350], ["M7", 1465.400, 179.550], ["M7", 1476.152, 6.750], ["M7", 1476.152, 49.950], ["M7", 1476.152, 93.150], ["M7", 1476.152, 136.350], ["M7", 1476.152, 179.550], ["M7", 1486.904, 6.750], ["M7", 1486.904, 49.950], ["M7", 1486.904, 93.150], ["M7", 1486.904, 136.350], ["M7", 1486.904, 179.550], ["M7", 1497.656, 6.750], ["M7", 1497.656, 49.950], ["M7", 1497.656, 93.150], ["M7", 1497.656, 136.350], ["M7", 1497.656, 179.550], ["M7", 1508.408, 6.750], ["M7", 1508.408, 49.950], ["M7", 1508.408, 93.150], ["M7", 1508.408, 136.350], ["M7", 1508.408, 179.550]]
