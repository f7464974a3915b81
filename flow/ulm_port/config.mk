# Port partition settings

DESIGN_JSON := designs/ulm_port.json
TOP := ulm_port
SDC_FUNC := constraints/ulm_port_func.sdc
SDC_SHIFT := constraints/ulm_port_shift.sdc
MACROS := fakeram_256x64

# Synthesis
CORE_PERIOD_PS := 888.8
SYNTH_VT := RVT LVT SLVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* SDF* ICG* DHL* DLL*

# Floorplan
CORE_UTIL := 0.54
ASPECT := 2.4
# Core of the outline frozen with the RTL (die 183.924 x 77.760 um). The reset gates that
# synthesis now puts at each reset flop's D added 1% of cell area, which would have grown the
# outline past its goal; at this core the starting utilization is 54.4%.
CORE_SIZE := 181.764 75.600
CORE_MARGIN := 1.08
MACRO_HALO := 2.0
MACRO_CHANNEL := 10.0
PIN_LAYER := M5

# Routing and grid
MIN_LAYER := M2
MAX_LAYER := M6
PDN_TOP := M6

# Placement
PLACE_DENSITY := 0.62
SLVT_MAX_PCT := 35
ASYNC_INPUTS := phy_hibern8_ack phy_rx_lane_up*
CLOCK_PORTS := core_clk tx_symclk rx_symclk0 rx_symclk1 scan_clk
