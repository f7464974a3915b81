# Scan shift simulation of the stitched chains; SCAN_DB may name the final database instead

SCAN_DB ?= $(OUT)/6_stitch.odb
SCAN_SIM := scripts/scan/scan_sim.sh scripts/scan/bench.py scripts/scan/cells.v scripts/scan/netlist.tcl

# The top runs each hardened block on the block's own stitched netlist
ifneq ($(BLOCKS),)
SCAN_PARTITION_DB ?= build/$(BLOCKS)/6_stitch.odb
endif

# The verdict stays in scan_sim.txt when the simulation fails, so the target is phony
.PHONY: scan_sim
scan_sim: $(SCAN_DB) $(SCAN_PARTITION_DB) $(SCAN_SIM)
	scripts/scan/scan_sim.sh $(TOP) $(SCAN_DB) $(OUT)/scan_sim.txt $(SCAN_PARTITION_DB)
