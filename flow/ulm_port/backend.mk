# Port partition settings from the clock tree on

# Clock trees and timing repair
CLOCK_LAYERS := M4-M6
CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SETUP_MARGIN := 5
HOLD_MARGIN := 6

# Each scan link joins two neighbours that may hang on different leaves of the tree, so about
# half of the 12,000 links need a hold buffer; the resizer's default stops at 20% of the cells
HOLD_BUFFER_PCT := 50

# Routing
ROUTE_ADJUSTMENT := 0.25
FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
