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

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field of the partition lies above bit 15; the register port keeps the 32-bit width of the top's bus"

# Crossings. Synthesis names each Gray position register by the synchronizer input it drives
# (u_sync_pos.d), and merges the top bit of the TX read position with its Gray bit (rd_pos[3]).
[[crossing]]
scheme = "reset"
from = ["phy_rx_lane_up"]
to = ["u_rx0_reset.meta", "u_rx0_reset.release_n", "u_rx1_reset.meta", "u_rx1_reset.release_n"]
reason = "a lane that is down holds its symbol domain in reset, released through the domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_domain_run", "tx_domain_run"]
reason = "each symbol domain's reset, made in the core domain from core_rst_n and the soft-reset bits, released through the domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx0_buffer.u_sync_pos.d", "u_rx1_buffer.u_sync_pos.d", "u_tx_fifo.u_sync_wr_pos.d", "u_tx_fifo.rd_gray", "u_tx_fifo.rd_pos[3]"]
gated_by = ["lane_core_rst_n", "tx_domain_run"]
reason = "Gray positions of the elastic buffers and the TX FIFO, one bit changing per write or read; a symbol domain's reset also clears the core-side synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx0_buffer.u_sync_active.d", "u_rx1_buffer.u_sync_active.d", "u_tx_fifo.tx_active"]
gated_by = ["lane_core_rst_n", "tx_domain_run"]
reason = "writer and reader out of reset, levels; a symbol domain's reset also clears the core-side synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["tx_quiet_req", "u_tx_fifo.u_sync_quiet.stage[0][1]"]
gated_by = ["tx_domain_run"]
reason = "the hibernate manager's quiet request into the TX clock and its acknowledge back, levels that each side holds until the other has answered; a TX domain reset also clears the core-side synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx0_buffer.g_entry*", "u_rx1_buffer.g_entry*", "u_tx_fifo.g_entry*"]
reason = "FIFO words, read only after the synchronized Gray position shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["phy_hibern8_ack", "phy_rx_lane_up"]
reason = "PHY status pins, asynchronous to every clock of the partition"

[power]
mode = "func"
