# Port partition settings from the clock tree on

# Clock trees and timing repair
CLOCK_LAYERS := M4-M6
CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SETUP_MARGIN := 5
HOLD_MARGIN := 6

# Chains are re-ordered by clock leaf after the tree, so the largest hold repair is about
# 1,600 buffers (5% of the cells) and the resizer's default cap of 20% serves
HOLD_BUFFER_PCT := 20

# Routing
ROUTE_ADJUSTMENT := 0.25
FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
