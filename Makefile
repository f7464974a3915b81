# Thiers-ULM build: partition flow, sign-off runs and CI

LEVEL ?= ulm_port
include flow/$(LEVEL)/config.mk
include $(firstword $(wildcard flow/$(LEVEL)/stage.mk) flow/common/stage.mk)

SIGNOFF := signoff run

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
scan: $(OUT)/4_scan.odb
global_place: $(OUT)/5_gpl.odb
place: $(OUT)/6_place.odb
stitch: $(OUT)/6_stitch.odb
report: $(OUT)/6_report.txt
cts: $(OUT)/7_cts.odb
grt: $(OUT)/8_grt.odb
route: $(OUT)/9_route.odb
eco: $(OUT)/$(ECO_LAST).odb
final: $(OUT)/final.odb $(OUT)/final_func.sdc $(OUT)/final_shift.sdc
gds: $(OUT)/final.gds
checks: $(OUT)/check_func.txt $(OUT)/check_shift.txt $(OUT)/floorplan_check.txt macro_grid
chain_check: $(OUT)/chain_check.txt

# Macro pins on the routing grid, on a level's floorplan unless MACRO_GRID_DB names another database
MACRO_GRID_DB ?= $(OUT)/2_floorplan.odb
MACRO_GRID_OUT ?= $(OUT)/macro_grid.txt
macro_grid:
	MACRO_GRID_DB=$(MACRO_GRID_DB) openroad -no_init -no_splash -exit -threads 1 scripts/check_macro_grid.tcl >$(MACRO_GRID_OUT).log 2>&1; \
	  status=$$?; grep -h '^macro_grid' $(MACRO_GRID_OUT).log | tee $(MACRO_GRID_OUT); \
	  [ $$status -eq 0 ] && grep -q '^macro_grid: PASS$$' $(MACRO_GRID_OUT)

model:
	$(MAKE) -C model

bench:
	$(SIGNOFF) signoff/ulm_port.toml --only design,bench --out build/flow/so_port_bench
	$(SIGNOFF) signoff/ulm_top.toml --only design,bench --out build/flow/so_top_bench

ci:
	scripts/ci.sh

# Sign-off: every level to GDS, the sign-off command on each, then the own scripts
include $(wildcard flow/signoff/*.mk)
