# Core clock tree by location, read with make CORE_TREE=own
# A copy of a gate drives each group of its registers that lie together, and leaf buffers the
# free registers (sinks and half-perimeter span in um for each). Taps take up to 24 of those.
# The mux drives a root, the root one buffer for each of 16 regions, and each of those its
# region's node. SLVT throughout: the tree's 1,400 cells are 4% of the partition's cells.
export CORE_MUX_CELL := AO21x2_ASAP7_75t_SL
export CORE_GATE_CELL := ICGx5_ASAP7_75t_SL
export CORE_GATE_SINKS := 16
export CORE_LEAF_BUFFER := BUFx12f_ASAP7_75t_SL
export CORE_LEAF_SINKS := 24
export CORE_LEAF_SPAN := 60
export CORE_TREE_BUFFER := BUFx16f_ASAP7_75t_SL
export CORE_TAP_LOADS := 24
export CORE_TAP_SPAN := 40
export CORE_TREE_FANOUT := 16
export CORE_REGIONS := 16

# Balance: a delay buffer at a region's or a tap's input for each step it runs ahead
export CORE_DELAY_BUFFER := BUFx4_ASAP7_75t_SL
export CORE_DELAY_STEP_PS := 26
export CORE_BALANCE_PASSES := 3
