# ulm_port, scan shift, in ps and fF
source /opt/signoff/sdc.tcl

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Every domain root selects the scan clock
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift through SI and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains and every other pin, against the mean scan clock arrival
set data_inputs [get_ports {scan_in* rmmi_rx* phy_hibern8_ack phy_rx_lane_up* core_rst_n core_tx_valid core_tx_data* core_tx_sof core_tx_eof core_rx_ready
  reg_valid reg_write reg_addr* reg_wdata* park_eod park_busy}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RMMI pins
# In shift the RX and TX port flops load their scan input, so the RMMI pins carry no shift path.
# The RX inputs reach only the RX port flops' D pins, which the scan mux leaves unused, and the TX
# outputs carry the port flops' chain bits out through the top's strip, where no register on the
# chip captures them. We cut their paths in shift alone, setup as well as hold, because a port that
# is timed for setup must keep its hold check. The scan shift simulation drives every RMMI input
# with new random values on each shift cycle and checks that every chain still shifts exactly.
set_false_path -from [get_ports {rmmi_rx0_data* rmmi_rx0_ctrl* rmmi_rx1_data* rmmi_rx1_ctrl*}]
set_false_path -to [get_ports {rmmi_tx0_data* rmmi_tx0_ctrl* rmmi_tx1_data* rmmi_tx1_ctrl*}]
