# Port partition settings of the ECO on the routed database

# Margins over sign-off's slack, which the placement estimates of the changed nets may miss
# by a few ps once they are routed
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 6

# Functional hold with 6 ps more, since flat timing at the top reads hold inside the
# partition 4 to 6 ps worse than the partition alone
ECO_FUNC_HOLD_MARGIN := 12

# Output ports in scan shift: routing the new port buffers took 7.6 ps off their hold
ECO_PORT_HOLD_MARGIN := 12

# Slew limit of the repairs, 2% under the library's 320 ps
ECO_MAX_SLEW_PS := 313.6

# Buffer at each port whose net meets logic
ECO_PORT_BUFFER := BUFx4_ASAP7_75t_L

# Buffer for the far loads of a routed net over the slew limit
ECO_FAR_BUFFER := BUFx4_ASAP7_75t_L

# Registers behind the RX queue's ready input, met with the SDC's 26.7 ps of setup uncertainty
# and 40 ps more: resizing a driver of their high-fanout nets turns the nets' routed parasitics
# into placement estimates, which read about 35 ps fast
ECO_TIGHT_REGISTERS := u_dl_rx.u_queue.head_select* core_rx_data*
ECO_TIGHT_UNCERTAINTY := 66.7
