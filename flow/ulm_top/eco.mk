# Top settings of the ECO on the routed database that the earlier stages do not read

# Shift hold on the routed wires: in build 11, 354 endpoints at FF, most of them host stream
# inputs and the held AHB-Lite fields, which take one to five buffers each
ECO_SHIFT_HOLD_BUFFER_PERCENT := 4

# Clock slew at a register pin, at SS, above which its leaf buffer moves to its loads. Sign-off
# allows 60 ps at TT, and the far pins of build 11's worst leaf read 64.4 ps at SS for 61.3 ps
# at TT.
ECO_CLOCK_SLEW_PS := 52

# Removal margin (ps) at the reset synchronizers in shift. On build 11's routed wires the shift
# session read +7.1 ps at the core reset synchronizer at FF, where sign-off read -3.6 ps after
# the first ECO round, which left that path as it was. A delay ahead of a reset pin delays only
# the reset's assertion.
ECO_REMOVAL_MARGIN := 20
