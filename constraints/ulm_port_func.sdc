# ulm_port, functional mode (HS-G5), in ps and fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name tx_symclk -period 1371.7 [get_ports tx_symclk]
create_clock -name rx_symclk0 -period 1371.7 [get_ports rx_symclk0]
create_clock -name rx_symclk1 -period 1371.7 [get_ports rx_symclk1]

set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 41.2 [get_clocks {tx_symclk rx_symclk0 rx_symclk1}]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional clocks at every domain root
set_case_analysis 0 [get_ports test_mode]
# Scan flops capture through D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# RMMI receive lanes, against the PHY's clock pin
set_input_delay -clock rx_symclk0 -max 892 [get_ports {rmmi_rx0_data* rmmi_rx0_ctrl*}]
set_input_delay -clock rx_symclk0 -min 0 [get_ports {rmmi_rx0_data* rmmi_rx0_ctrl*}]
set_input_delay -clock rx_symclk1 -max 892 [get_ports {rmmi_rx1_data* rmmi_rx1_ctrl*}]
set_input_delay -clock rx_symclk1 -min 0 [get_ports {rmmi_rx1_data* rmmi_rx1_ctrl*}]

# RMMI transmit lanes, against the PHY's clock pin
set_output_delay -clock tx_symclk -max 892 [get_ports {rmmi_tx0_* rmmi_tx1_*}]
set_output_delay -clock tx_symclk -min 0 [get_ports {rmmi_tx0_* rmmi_tx1_*}]

# South strip of the top
# One buffer between each top pin and ours: BUFx6f on a symbol clock, BUFx4 on RMMI data. Its clock
# buffer is the symbol clocks' source latency. OpenSTA adds that latency to the port delays on the
# clock too (late on setup, early on hold), so the -max values count from our clock pin and take the
# clock buffer out again. The -min values stay at the specification's 0, which gives up a few ps of hold.

# Clock early, clock late, RX data late, TX data late, in ps: the kit's LVT buffers with 5% derates,
# the top's pin driver and load, our extracted pin loads and 1 to 2 plus 3 to 6 um of M5, with 2 ps
# of margin. A session of one sign-off corner takes that corner's set, one of several SS late and FF early.
set strip_delays {
  SS {14 27 39 40}
  TT {9 19 27 28}
  FF {6 15 21 21}
  SS_FF {6 27 39 40}
}
set strip_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS_FF"}]
lassign [dict get $strip_delays $strip_corner] strip_clock_early strip_clock_late strip_rx_late strip_tx_late

set_clock_latency -source -early $strip_clock_early [get_clocks {tx_symclk rx_symclk0 rx_symclk1}]
set_clock_latency -source -late $strip_clock_late [get_clocks {tx_symclk rx_symclk0 rx_symclk1}]

set_input_delay -clock rx_symclk0 -max [expr {892 + $strip_rx_late - $strip_clock_late}] [get_ports {rmmi_rx0_data* rmmi_rx0_ctrl*}]
set_input_delay -clock rx_symclk1 -max [expr {892 + $strip_rx_late - $strip_clock_late}] [get_ports {rmmi_rx1_data* rmmi_rx1_ctrl*}]
set_output_delay -clock tx_symclk -max [expr {892 + $strip_tx_late + $strip_clock_early}] [get_ports {rmmi_tx0_* rmmi_tx1_*}]

# North edge and PHY controls, against the mean core clock arrival
# We give the top 35% of the core period (311 ps) on each side of the edge, which
# leaves the crossbar's register stage a wire and a buffer to the partition pins.
set core_inputs [get_ports {core_rst_n core_tx_valid core_tx_data* core_tx_sof core_tx_eof core_rx_ready reg_valid reg_write reg_addr* reg_wdata* park_eod park_busy}]
set core_outputs [get_ports {core_tx_credit core_tx_frame_credit core_rx_valid core_rx_data* core_rx_sof core_rx_eof core_rx_error
  reg_ack reg_rdata* park_req irq phy_hibern8_req phy_gear*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 311 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 311 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan chain ends stay timed in function too, at the north-edge budget, each
# against the clock of its chain: 0 to 4 core_clk, 5 and 6 the RX lanes, 7 tx_symclk
foreach {bits clock} {{0 1 2 3 4} core_clk 5 rx_symclk0 6 rx_symclk1 7 tx_symclk} {
  set chain_ends [at_mean_arrival $clock]
  foreach bit $bits {
    set_input_delay {*}$chain_ends -max 311 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$chain_ends -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$chain_ends -max 311 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$chain_ends -min 0 [get_ports "scan_out\[$bit\]"]
  }
}

# Receive lane 0 into the core clock
# Gray write position, one bit changing per symbol clock: bound its skew, not its phase
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_symclk0] -to [get_cells u_rx0_buffer.u_sync_pos.stage*]
set_false_path -hold -from [get_clocks rx_symclk0] -to [get_cells u_rx0_buffer.u_sync_pos.stage*] ;# no hold relation between unrelated clocks
# Writer status, a level that settles before any entry is read
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_symclk0] -to [get_cells u_rx0_buffer.u_sync_active.stage*]
set_false_path -hold -from [get_clocks rx_symclk0] -to [get_cells u_rx0_buffer.u_sync_active.stage*] ;# no hold relation between unrelated clocks
# Entries are read only after the synchronized position shows them written
set_max_delay 600 -ignore_clock_latency -from [get_cells u_rx0_buffer.g_entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_rx0_buffer.g_entry*] -to [get_clocks core_clk] ;# no hold relation between unrelated clocks

# Receive lane 1 into the core clock
# Gray write position, as lane 0
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_symclk1] -to [get_cells u_rx1_buffer.u_sync_pos.stage*]
set_false_path -hold -from [get_clocks rx_symclk1] -to [get_cells u_rx1_buffer.u_sync_pos.stage*] ;# no hold relation between unrelated clocks
# Writer status, as lane 0
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_symclk1] -to [get_cells u_rx1_buffer.u_sync_active.stage*]
set_false_path -hold -from [get_clocks rx_symclk1] -to [get_cells u_rx1_buffer.u_sync_active.stage*] ;# no hold relation between unrelated clocks
# Entries, as lane 0
set_max_delay 600 -ignore_clock_latency -from [get_cells u_rx1_buffer.g_entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_rx1_buffer.g_entry*] -to [get_clocks core_clk] ;# no hold relation between unrelated clocks

# TX FIFO between the core clock and the TX symbol clock
# Gray write position into the TX clock
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_tx_fifo.u_sync_wr_pos.stage*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_tx_fifo.u_sync_wr_pos.stage*] ;# no hold relation between unrelated clocks
# Gray read position back into the core clock
set_max_delay 600 -ignore_clock_latency -from [get_clocks tx_symclk] -to [get_cells u_tx_fifo.u_sync_rd_pos.stage*]
set_false_path -hold -from [get_clocks tx_symclk] -to [get_cells u_tx_fifo.u_sync_rd_pos.stage*] ;# no hold relation between unrelated clocks
# TX side out of reset, a level
set_max_delay 600 -ignore_clock_latency -from [get_clocks tx_symclk] -to [get_cells u_tx_fifo.u_sync_active.stage*]
set_false_path -hold -from [get_clocks tx_symclk] -to [get_cells u_tx_fifo.u_sync_active.stage*] ;# no hold relation between unrelated clocks
# Quiet request from the hibernate manager into the TX clock, and its acknowledge back, levels
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_tx_fifo.u_sync_quiet.stage*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_tx_fifo.u_sync_quiet.stage*] ;# no hold relation between unrelated clocks
set_max_delay 600 -ignore_clock_latency -from [get_clocks tx_symclk] -to [get_cells u_tx_fifo.u_sync_quiet_ack.stage*]
set_false_path -hold -from [get_clocks tx_symclk] -to [get_cells u_tx_fifo.u_sync_quiet_ack.stage*] ;# no hold relation between unrelated clocks
# Entries are read only after the synchronized position shows them written
set_max_delay 600 -ignore_clock_latency -from [get_cells u_tx_fifo.g_entry*] -to [get_clocks tx_symclk]
set_false_path -hold -from [get_cells u_tx_fifo.g_entry*] -to [get_clocks tx_symclk] ;# no hold relation between unrelated clocks

# Symbol-domain resets, asserted asynchronously from core-clock registers and released through two flops
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_tx_reset.* u_rx0_reset.* u_rx1_reset.*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_tx_reset.* u_rx0_reset.* u_rx1_reset.*}] ;# asynchronous assertion

# PHY status inputs
# Hibernate acknowledge, asynchronous to every clock here, into its synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_ports phy_hibern8_ack] -to [get_cells u_hibernate.u_ack_sync.stage*]
set_false_path -hold -from [get_ports phy_hibern8_ack] -to [get_cells u_hibernate.u_ack_sync.stage*] ;# asynchronous input
# Lane up, asynchronous, into its synchronizer and each lane's reset synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_ports phy_rx_lane_up*] -to [get_cells {u_lane_up_sync.stage* u_rx0_reset.* u_rx1_reset.*}]
set_false_path -hold -from [get_ports phy_rx_lane_up*] -to [get_cells {u_lane_up_sync.stage* u_rx0_reset.* u_rx1_reset.*}] ;# asynchronous input
