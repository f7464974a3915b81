# ulm_top, functional mode (HS-G5), in ps and fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name p${port}_tx_symclk -period 1371.7 [get_ports p${port}_tx_symclk]
  create_clock -name p${port}_rx_symclk0 -period 1371.7 [get_ports p${port}_rx_symclk0]
  create_clock -name p${port}_rx_symclk1 -period 1371.7 [get_ports p${port}_rx_symclk1]
}

set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 41.2 [get_clocks {p*_tx_symclk p*_rx_symclk0 p*_rx_symclk1}]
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

# RMMI lanes of each port, against the PHY's clock pin
foreach port {0 1 2 3 4 5 6 7} {
  foreach lane {0 1} {
    set pins [get_ports "p${port}_rmmi_rx${lane}_data* p${port}_rmmi_rx${lane}_ctrl*"]
    set_input_delay -clock p${port}_rx_symclk${lane} -max 892 $pins
    set_input_delay -clock p${port}_rx_symclk${lane} -min 0 $pins
  }
  set_output_delay -clock p${port}_tx_symclk -max 892 [get_ports p${port}_rmmi_tx*]
  set_output_delay -clock p${port}_tx_symclk -min 0 [get_ports p${port}_rmmi_tx*]
}

# Host stream and PHY controls, against the mean core clock arrival
set outside [at_mean_arrival core_clk]
set host_inputs [get_ports {host_in_valid host_in_lane_valid* host_in_port* host_in_sof* host_in_eof* host_in_data* host_out_ready}]
set host_outputs [get_ports {host_in_ready host_space* host_out_valid host_out_lane_valid* host_out_port* host_out_sof* host_out_eof*
  host_out_data* host_out_error*}]
set_input_delay {*}$outside -max 400 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 400 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs
set_output_delay {*}$outside -max 311 [get_ports {p*_phy_hibern8_req p*_phy_gear* irq}]
set_output_delay {*}$outside -min 0 [get_ports {p*_phy_hibern8_req p*_phy_gear* irq}]

# AHB-Lite slave, against the mean hclk arrival
set bus [at_mean_arrival hclk]
# hresetn is released on an hclk edge, as AHB-Lite asks, and is the slave's synchronous reset
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$bus -max 2000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 2000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Register handshake between hclk and the core clock
# Request level into its synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells u_ahb_regs.u_request_sync.stage*]
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_ahb_regs.u_request_sync.stage*] ;# no hold relation between unrelated clocks
# Acknowledge level into its synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ahb_regs.u_acknowledge_sync.stage*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ahb_regs.u_acknowledge_sync.stage*] ;# no hold relation between unrelated clocks
# Held request fields, stable from before the request rises until the acknowledge
set_max_delay 600 -ignore_clock_latency -from [get_cells u_ahb_regs.held_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_ahb_regs.held_*] -to [get_clocks core_clk] ;# no hold relation between unrelated clocks
# Answer fields, stable from before the acknowledge rises until the bus has taken them
set_max_delay 600 -ignore_clock_latency -from [get_cells u_ahb_regs.answer_*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_ahb_regs.answer_*] -to [get_clocks hclk] ;# no hold relation between unrelated clocks

# Resets, asserted asynchronously and released through their synchronizers
# Core reset pin into the core clock's synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.*] ;# asynchronous assertion
# Registered bus reset into the core clock's synchronizer of the handshake's core half
set_max_delay 600 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells u_handshake_reset_sync.*]
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_handshake_reset_sync.*] ;# asynchronous assertion

# PHY status pins go straight into the partitions, which synchronize them
set_max_delay 600 -ignore_clock_latency -from [get_ports {p*_phy_hibern8_ack p*_phy_rx_lane_up*}] -to [get_pins {u_port*/phy_hibern8_ack u_port*/phy_rx_lane_up*}]
set_false_path -hold -from [get_ports {p*_phy_hibern8_ack p*_phy_rx_lane_up*}] -to [get_pins {u_port*/phy_hibern8_ack u_port*/phy_rx_lane_up*}] ;# asynchronous inputs

# Scan chain ends stay timed in function too, each against the clock of its
# chain: 8N to 8N+4 core_clk, 8N+5 to 8N+7 port N's RX lanes and TX, 64 to 70
# core_clk and 71 hclk
set chain_clocks {64 core_clk 65 core_clk 66 core_clk 67 core_clk 68 core_clk 69 core_clk 70 core_clk 71 hclk}
foreach port {0 1 2 3 4 5 6 7} {
  foreach chain {0 1 2 3 4} {
    lappend chain_clocks [expr {8 * $port + $chain}] core_clk
  }
  lappend chain_clocks [expr {8 * $port + 5}] p${port}_rx_symclk0
  lappend chain_clocks [expr {8 * $port + 6}] p${port}_rx_symclk1
  lappend chain_clocks [expr {8 * $port + 7}] p${port}_tx_symclk
}
# One arrival a clock, since each call walks every register
set chain_ends [dict create core_clk $outside hclk $bus]
foreach {bit clock} $chain_clocks {
  if {![dict exists $chain_ends $clock]} {
    dict set chain_ends $clock [at_mean_arrival $clock]
  }
}
foreach {bit clock} $chain_clocks {
  set_input_delay {*}[dict get $chain_ends $clock] -max 311 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}[dict get $chain_ends $clock] -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}[dict get $chain_ends $clock] -max 311 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}[dict get $chain_ends $clock] -min 0 [get_ports "scan_out\[$bit\]"]
}
