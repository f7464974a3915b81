# Top settings of the ECO on the routed database that the earlier stages do not read

# Shift hold on the routed wires: in build 11, 354 endpoints at FF, most of them host stream
# inputs and the held AHB-Lite fields, which take one to five buffers each
ECO_SHIFT_HOLD_BUFFER_PERCENT := 4
