# Own sign-off scripts: four-state simulation, utilization and channels, SLVT share, IR-drop sum

# Delivered files of both levels
OWN_PORT_ODB ?= build/ulm_port/final.odb
OWN_TOP_ODB ?= build/ulm_top/final.odb
OWN_PORT_NETLIST ?= build/ulm_port/final.v
OWN_TOP_NETLIST ?= build/ulm_top/final.v
OWN_PORT_SYNTH ?= build/ulm_port/1_synth.v
OWN_PORT_IR ?= build/signoff/ulm_port/report.json
OWN_TOP_IR ?= build/signoff/ulm_top/report.json
# Height of the top's port strip below the partition row, as its floorplan sets it
OWN_PORT_STRIP := $(shell sed -n 's/^PORT_STRIP := //p' flow/ulm_top/config.mk)

OWN_CHECKS := fourstate utilization slvt ir_sum ir_spread

.PHONY: own_checks $(OWN_CHECKS) fourstate_netlist

# Every check runs, and the make fails if any of them failed
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own_checks: failed$$failed"; exit 1; fi

# Four-state simulation of the RTL of each level
fourstate:
	@failed=0; \
	scripts/fourstate/run.sh ulm_port rtl build/ulm_port/fourstate build/ulm_port/fourstate.txt || failed=1; \
	scripts/fourstate/run.sh ulm_top rtl build/ulm_top/fourstate build/ulm_top/fourstate.txt || failed=1; \
	exit $$failed

# The same on the netlists, with the kit's cell models
fourstate_netlist:
	@failed=0; \
	scripts/fourstate/run.sh ulm_port netlist build/ulm_port/fourstate_netlist build/ulm_port/fourstate_netlist.txt \
	  $(OWN_PORT_NETLIST) || failed=1; \
	scripts/fourstate/run.sh ulm_top netlist build/ulm_top/fourstate_netlist build/ulm_top/fourstate_netlist.txt \
	  $(OWN_PORT_NETLIST) $(OWN_TOP_NETLIST) || failed=1; \
	exit $$failed

# Partition's starting utilization, and the top's partition row and channels
utilization:
	@failed=0; \
	NETLIST=$(OWN_PORT_SYNTH) ODB=$(OWN_PORT_ODB) scripts/checks/run_tcl.sh utilization \
	  build/ulm_port/utilization.txt build/ulm_port/utilization.log scripts/checks/utilization.tcl || failed=1; \
	ODB=$(OWN_TOP_ODB) PORT_STRIP=$(OWN_PORT_STRIP) scripts/checks/run_tcl.sh channels \
	  build/ulm_top/channels.txt build/ulm_top/channels.log scripts/checks/channels.tcl || failed=1; \
	exit $$failed

# SLVT share of each level and of the flat chip
slvt:
	@failed=0; \
	TOP=ulm_port ODB=$(OWN_PORT_ODB) scripts/checks/run_tcl.sh slvt \
	  build/ulm_port/slvt.txt build/ulm_port/slvt.log scripts/checks/slvt.tcl || failed=1; \
	TOP=ulm_top ODB=$(OWN_TOP_ODB) PARTITION_ODB=$(OWN_PORT_ODB) scripts/checks/run_tcl.sh slvt \
	  build/ulm_top/slvt.txt build/ulm_top/slvt.log scripts/checks/slvt.tcl || failed=1; \
	exit $$failed

# Static IR drop of the partition and the top added per rail, from each level's sign-off report
ir_sum:
	@mkdir -p build/ulm_top; rm -f build/ulm_top/ir_sum.txt
	@scripts/checks/ir_sum.py --port-report $(OWN_PORT_IR) --top-report $(OWN_TOP_IR) \
	  --port-odb $(OWN_PORT_ODB) --top-odb $(OWN_TOP_ODB) --verdict build/ulm_top/ir_sum.txt

# Static IR drop of the top's M5 to M7 grid, each partition's current spread along its supply pins
IR_SPREAD_OUT ?= build/ulm_top/ir_spread
IR_SPREAD_SOURCES ?= signoff/ulm_top.toml
IR_SPREAD_SPEF ?= build/ulm_top/final_SS.spef
IR_SPREAD_PORT_LIB ?= build/handoff/ulm_port/ulm_port_TT.lib
IR_SPREAD_LIMIT ?= 2.0

.PHONY: ir_spread
ir_spread:
	@mkdir -p $(IR_SPREAD_OUT); rm -f $(IR_SPREAD_OUT)/grid.txt $(IR_SPREAD_OUT)/verdict.txt
	@ODB=$(OWN_TOP_ODB) SDC=constraints/ulm_top_func.sdc SPEF=$(IR_SPREAD_SPEF) SOURCES=$(IR_SPREAD_SOURCES) \
	  PARTITION=ulm_port MACROS=fakeram_256x64 PARTITION_LIB=$(IR_SPREAD_PORT_LIB) GRID=$(IR_SPREAD_OUT)/grid.txt \
	  openroad -no_init -no_splash -exit -threads 4 scripts/checks/ir_spread.tcl >$(IR_SPREAD_OUT)/grid.log 2>&1 \
	  || { echo "ir_spread: FAIL error: the grid session failed, see $(IR_SPREAD_OUT)/grid.log" | tee $(IR_SPREAD_OUT)/verdict.txt; exit 1; }
	@scripts/checks/ir_spread.py --grid $(IR_SPREAD_OUT)/grid.txt --port-report $(OWN_PORT_IR) \
	  --set-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --limit $(IR_SPREAD_LIMIT) --verdict $(IR_SPREAD_OUT)/verdict.txt
