# Top settings; the partition is a hardened block and a black box to synthesis

DESIGN_JSON := design.json
TOP := ulm_top
SDC_FUNC := constraints/ulm_top_func.sdc
SDC_SHIFT := constraints/ulm_top_shift.sdc
MACROS := fakeram_256x64

# Hardened partition and its views
PARTITION := ulm_port
BLOCKS := $(PARTITION)
# The partition's hand-off views (make handoff_port)
VIEWS := build/handoff/$(PARTITION)

# Synthesis
CORE_PERIOD_PS := 888.8
SYNTH_VT := RVT LVT SLVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* SDF* ICG* DHL* DLL*

# Floorplan: the die follows from the partition row
# The partitions stand on a strip of port buffers; 4.32 um keeps their origins on the rows and
# on the M4 tracks, and leaves the die within its area goal once the bank row is on the tracks
PORT_STRIP := 4.32
PORT_STRIP_ROWS := 4
PORT_NORTH_ROWS := 3
PARTITION_SOUTH_HALO := 0.54
# The partition's budgets at its RMMI and symbol clock pins are derived for these two cells
PORT_BUFFER := BUFx4_ASAP7_75t_L
PORT_CLOCK_BUFFER := BUFx6f_ASAP7_75t_L
PARTITION_CHANNEL := 4.32
CROSSBAR_BAND := 20.0
NORTH_BAND := 40.5
CORE_MARGIN := 1.08
MACRO_HALO := 2.0
# Across a 10 um channel between a bank's two SRAMs, the router left 415 shorts and spacing
# violations at the SRAMs' pin edges after six passes
MACRO_CHANNEL := 16.0
# Clock taps of each slice on the top's trunk, in a free area above the partition's core_clk pin (um)
TOP_TRUNK_Y := 96.32
TAP_AREA := 30.0 6.0
PIN_LAYER := M5
PIN_PITCH := 0.192

# Routing and grid
MIN_LAYER := M2
MAX_LAYER := M7
PDN_TOP := M7
FEED_PITCH := 43.2

# Placement
PLACE_DENSITY := 0.45
