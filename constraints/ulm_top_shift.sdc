# ulm_top, scan shift, in ps and fF
source /opt/signoff/sdc.tcl

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Every domain root selects the scan clock
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift through SI and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# Functional clocks are idle in shift. The partitions' timing views still show
# their functional clock pins, which the test mux inside each partition leaves
# unused, so the clock ports that feed them are held low
set_case_analysis 0 [get_ports {core_clk p*_tx_symclk p*_rx_symclk*}]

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

# RMMI pins
# In shift the partitions' RX and TX port flops load their scan input, so the RMMI pins carry no
# shift path: the partition's shift constraints cut them at its pins, and its shift views carry no
# arc there. The top's own cuts on these ports matched no path on those views (sign-off's exceptions
# check, release run), so they are left to the partition; flat timing takes the partition's cuts
# through each instance's pins. The scan shift simulation of the top drives every RMMI input with
# new random values on each shift cycle and checks that every chain still shifts exactly.

# Host stream and AHB-Lite inputs
# In shift every flop that these inputs reach loads its scan input, and the two clock gates whose
# enables host_out_ready reaches are held open by scan_en, so they carry no shift path either.
# Timed, their hold checks against the scan clock tree drew shift hold buffers onto the host
# ingress, each a buffer delay of functional setup against the host's 400 ps budget, and the
# release run's sign-off failed shift hold at host_in_sof[1] (runs/ulm_top_host_cut.rst).
# The scan shift simulation drives them, like the RMMI inputs, with new random values on each
# shift cycle.
set_false_path -from [get_ports {host_in_valid host_in_lane_valid* host_in_port* host_in_sof* host_in_eof* host_in_data* host_out_ready
  hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]

# Scan chains and every other pin, against the mean scan clock arrival
set data_inputs [get_ports {scan_in* p*_rmmi_rx* p*_phy_hibern8_ack p*_phy_rx_lane_up* core_rst_n hresetn host_in_valid host_in_lane_valid* host_in_port* host_in_sof* host_in_eof* host_in_data* host_out_ready
  hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
