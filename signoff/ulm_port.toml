# Thiers-ULM port partition, ulm_port: the implementation's side
include = "signoff/ulm_port.limits.toml"
design = "designs/ulm_port.json"

[files]
synth = "build/ulm_port/1_synth.v"
odb = "build/ulm_port/final.odb"
gds = "build/ulm_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulm_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulm_port_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# North edge, 35% of the core period on each side against the mean clock arrival
[[timing.port]]
name = ["core_rst_n", "core_tx_valid", "core_tx_data*", "core_tx_sof", "core_tx_eof", "core_rx_ready",
        "reg_valid", "reg_write", "reg_addr*", "reg_wdata*", "park_eod", "park_busy"]
modes = ["func"]
input_ns = [0.0, 0.311]

[[timing.port]]
name = ["core_tx_credit", "core_tx_frame_credit", "core_rx_valid", "core_rx_data*", "core_rx_sof", "core_rx_eof",
        "core_rx_error", "reg_ack", "reg_rdata*", "park_req", "irq", "phy_hibern8_req", "phy_gear*"]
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

# Ports: drivers and loads at the top's partition pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx0_buffer.wr_gray", "u_rx1_buffer.wr_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray positions of the elastic buffers and the TX FIFO, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx0_buffer.wr_active", "u_rx1_buffer.wr_active", "u_tx_fifo.tx_active"]
reason = "writer and reader out of reset, levels"

[[crossing]]
scheme = "qualified"
from = ["u_rx0_buffer.g_entry*", "u_rx1_buffer.g_entry*", "u_tx_fifo.g_entry*"]
reason = "FIFO words, read only after the synchronized Gray position shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["phy_hibern8_ack", "phy_rx_lane_up"]
reason = "PHY status pins, asynchronous to every clock of the partition"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the symbol domains take the core reset through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test_mode the synchronized resets are held released, so shift is not cut"

[power]
mode = "func"
