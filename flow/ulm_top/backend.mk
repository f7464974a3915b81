# Top settings from the clock tree on

# Clock trees: two trunks along the crossbar band, the tree builder below the top's taps
# At SS a BUFx16f in SLVT drives a 190 um span in 61 ps against 69 ps in LVT; a BUFx24 is
# slower on these loads, since its input stage is no larger and its own delay is longer
CLOCK_LAYERS := M6-M7
TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
TRUNK_SPAN := 190
TRUNK_Y := 88.32
# Rows between the levels of the partition trunk: its pair, half and row nodes stand one, two
# and three such steps above the band of its ends
TRUNK_LEVEL_ROWS := 4
TAP_SINKS := 240
GATE_TAP_SINKS := 64
CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_L
CLOCK_DELAY_STEP_PS := 20
CLOCK_TRIM_BUFFER := BUFx12f_ASAP7_75t_L
CLOCK_TRIM_PASSES := 6
PARTITION_CLOCK_LATENCY := 205

# Timing repair from the tree on
# Slew margin (%) of repair_design on placement estimates: the first global route of the present
# floorplan read up to 415.7 ps against the 320 ps limit on 142 pins that placement had met
REPAIR_SLEW_MARGIN := 20
SETUP_MARGIN := 5
HOLD_MARGIN := 6
SETUP_REPAIR_TNS := 5
HOLD_BUFFER_PERCENT := 5
# Scan shift holds the host and AHB-Lite inputs against the mean scan clock arrival, and at
# 5% the repair stopped at its cap (3,237 buffers) 9 ps short
SHIFT_HOLD_BUFFER_PERCENT := 10

# Routing and fill
ROUTING_ADJUSTMENT := 0.3
# With the SRAM pins on track the violations fall to a handful by the fifth pass (13,622,
# 1,468, 745, 14, 2, 2), and the later passes each take a minute or less; six passes left
# two, so the route may now take twelve
ROUTE_ITERATIONS := 12
# Longest wire (um) that carries a routed net on along its track onto a macro pin that the
# route passed by (3.9 um at bank 3). Longer ones, up to the channel between a bank's SRAMs,
# need a free track (11.35 um at bank 3 in builds 13 and 15).
PIN_REPAIR_REACH := 5
FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# ECO on the routed database
ECO_FAR_BUFFER := BUFx4_ASAP7_75t_L
ECO_HOLD_MARGIN := 6
ECO_HOLD_BUFFER_PERCENT := 2
