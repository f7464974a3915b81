# Stages of the top; each is redone when the content of its inputs changes

OUT := build/$(LEVEL)
THREADS := 8
RTL := $(shell jq -r '.files[]' $(DESIGN_JSON))
CONFIG := flow/$(LEVEL)/config.mk
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

OUT_DIR := $(OUT)
export FLOW_HOME LEVEL TOP OUT_DIR BLOCKS THREADS SYNTH_VT DONT_USE MACROS CORE_PERIOD_PS SDC_FUNC SDC_SHIFT
export PORT_STRIP PORT_STRIP_ROWS PORT_NORTH_ROWS PARTITION_SOUTH_HALO PORT_BUFFER PORT_CLOCK_BUFFER
export PARTITION VIEWS PARTITION_CHANNEL CROSSBAR_BAND NORTH_BAND CORE_MARGIN MACRO_HALO MACRO_CHANNEL
export PIN_LAYER PIN_PITCH MIN_LAYER MAX_LAYER PDN_TOP FEED_PITCH PLACE_DENSITY
export CLOCK_LAYERS CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_DELAY_BUFFER TRUNK_BUFFER TRUNK_SPAN TRUNK_Y TRUNK_LEVEL_ROWS TOP_TRUNK_Y TAP_AREA PARTITION_CLOCK_LATENCY GATE_TAP_SINKS CLOCK_DELAY_STEP_PS CLOCK_TRIM_BUFFER CLOCK_TRIM_PASSES TAP_SINKS
export SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT FILL_CELLS

SETTINGS = TOP=$(TOP) SYNTH_VT="$(SYNTH_VT)" DONT_USE="$(DONT_USE)" MACROS="$(MACROS)" CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
  BLOCKS="$(BLOCKS)" THREADS=$(THREADS)
STAMP := flow/common/stamp.sh
FORCE:

PARTITION_VIEWS := $(VIEWS)/$(PARTITION).lef $(VIEWS)/$(PARTITION)_SS.lib

# Synthesis, the partition as a black box
$(OUT)/1_synth.key: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL) flow/ulm_top/synth.tcl $(CONFIG) $(SETTINGS)

$(OUT)/1_synth.v: $(OUT)/1_synth.key
	jq -r '.files[]' $(DESIGN_JSON) >$(OUT)/files.txt
	FILE_LIST=$(OUT)/files.txt yosys -q -l $(OUT)/1_synth.log -c flow/ulm_top/synth.tcl >/dev/null

# OpenROAD stages: name, script, previous stage's output, other inputs
define stage
$(OUT)/$(1).key: $(3) FORCE
	@$(STAMP) $$@ $(3) $(2) flow/common/load.tcl flow/ulm_top/partition.tcl $(CONFIG) $(SDC_FUNC) $(PARTITION_VIEWS) $(4) $(SETTINGS)

$(OUT)/$(1).odb: $(OUT)/$(1).key
	$(OPENROAD) -log $(OUT)/$(1).log $(2) >/dev/null
endef

$(eval $(call stage,2_floorplan,flow/ulm_top/floorplan.tcl,$(OUT)/1_synth.v,flow/ulm_top/pass_through.tcl))
$(eval $(call stage,3_pdn,flow/ulm_top/pdn.tcl,$(OUT)/2_floorplan.odb))
$(eval $(call stage,4_scan,flow/common/scan.tcl,$(OUT)/3_pdn.odb))
$(eval $(call stage,5_gpl,flow/common/global_place.tcl,$(OUT)/4_scan.odb))
$(eval $(call stage,6_place,flow/ulm_top/place.tcl,$(OUT)/5_gpl.odb,flow/ulm_top/pair_stages.tcl))

# Timing report and picture of the placed top
$(OUT)/6_report.key: $(OUT)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/ulm_top/report.tcl flow/common/load.tcl flow/ulm_top/partition.tcl $(SDC_FUNC) $(PARTITION_VIEWS) $(SETTINGS)

$(OUT)/6_report.txt: $(OUT)/6_report.key
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/6_report.log flow/ulm_top/report.tcl >/dev/null

# Scan chains, clock trees and routing, with the partition's views at SS and FF. The
# settings of these stages stand in a file of their own, so a change there leaves placement as it is.
BACK_END_CONFIG := flow/$(LEVEL)/backend.mk
include $(BACK_END_CONFIG)
export SETUP_REPAIR_TNS HOLD_BUFFER_PERCENT SHIFT_HOLD_BUFFER_PERCENT ROUTE_ITERATIONS REPAIR_SLEW_MARGIN PIN_REPAIR_REACH
export ECO_FAR_BUFFER ECO_HOLD_MARGIN ECO_HOLD_BUFFER_PERCENT
CORNER_VIEWS := flow/ulm_top/corners.tcl $(VIEWS)/$(PARTITION)_FF.lib $(BACK_END_CONFIG)
$(eval $(call stage,6_stitch,flow/common/stitch.tcl,$(OUT)/6_place.odb,scripts/scan/domains.tcl))
$(eval $(call stage,7_cts,flow/ulm_top/cts.tcl,$(OUT)/6_stitch.odb,$(CORNER_VIEWS) flow/ulm_top/clock.tcl flow/ulm_top/pass_through.tcl flow/common/restitch.tcl scripts/scan/domains.tcl))
$(eval $(call stage,7_shift,flow/ulm_top/shift_hold.tcl,$(OUT)/7_cts.odb,$(CORNER_VIEWS) $(VIEWS)/$(PARTITION)_shift_SS.lib $(VIEWS)/$(PARTITION)_shift_FF.lib $(SDC_SHIFT) flow/ulm_top/clock.tcl flow/ulm_top/pass_through.tcl flow/ulm_top/reset_delay.tcl))
$(eval $(call stage,8_grt,flow/ulm_top/global_route.tcl,$(OUT)/7_shift.odb,$(CORNER_VIEWS) flow/ulm_top/clock.tcl flow/ulm_top/pass_through.tcl))
$(eval $(call stage,9_route,flow/ulm_top/route.tcl,$(OUT)/8_grt.odb,$(CORNER_VIEWS) flow/ulm_top/pin_repair.tcl))

# ECO on the routed database: the wires extracted in a session of their own, hold in scan shift
# on them, then slew, setup and hold in the functional mode, then the detailed route of the
# changed nets, tried again when the router stops at a pin without access point (DRT-1231)
ECO_CONFIG := flow/$(LEVEL)/eco.mk
include $(ECO_CONFIG)
export ECO_SHIFT_HOLD_BUFFER_PERCENT ECO_CLOCK_SLEW_PS ECO_REMOVAL_MARGIN
ECO_SCRIPTS := flow/ulm_top/eco_extract.tcl flow/ulm_top/net_names.tcl flow/ulm_top/eco_shift.tcl flow/ulm_top/reset_delay.tcl flow/ulm_top/eco.tcl flow/ulm_top/eco_route.tcl flow/common/eco_neighbours.tcl flow/ulm_top/pin_repair.tcl $(ECO_CONFIG)
# Rounds: name, database before the round. A second round starts from the first's routed wires:
# in build 11 the first round left setup at -15.7 ps and hold at FF at -10.2 ps once its changed
# nets were routed (its own figures on their estimates: -17.4 and +6.0 ps). A second round run
# on that database in a debug folder ended at -5.3 ps and -2.6 ps on the final stage's timing.
# A third argument lists sessions run between the shift and functional ones, with the settings in
# the fourth.
define top_eco_round
$(OUT)/$(1).key: $(OUT)/$(2).odb FORCE
	@$$(STAMP) $$@ $(OUT)/$(2).odb $(ECO_SCRIPTS) $(3) flow/common/load.tcl flow/ulm_top/partition.tcl $(CONFIG) $(SDC_FUNC) $(SDC_SHIFT) $(PARTITION_VIEWS) $(CORNER_VIEWS) $(VIEWS)/$(PARTITION)_shift_SS.lib $(VIEWS)/$(PARTITION)_shift_FF.lib flow/ulm_top/clock.tcl flow/ulm_top/pass_through.tcl $$(SETTINGS) ECO_SOURCE=$(2) $(4)

$(OUT)/$(1).odb: $(OUT)/$(1).key
	ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1)_extract.log flow/ulm_top/eco_extract.tcl >/dev/null
	ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1)_shift.log flow/ulm_top/eco_shift.tcl >/dev/null
	$(foreach script,$(3),$(4) ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1)_$(subst eco_,,$(basename $(notdir $(script)))).log $(script) >/dev/null &&) true
	ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1).log flow/ulm_top/eco.tcl >/dev/null
	rm -f $(OUT)/$(1)_route_*.log
	for attempt in 1 2 3; do \
	  ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1)_route_$$$$attempt.log flow/ulm_top/eco_route.tcl >/dev/null && exit 0; \
	done; exit 1
endef
$(eval $(call top_eco_round,9_eco,9_route))
$(eval $(call top_eco_round,9_eco2,9_eco))

# Third round: the hclk registers' scan clock from a core clock leaf (eco_scan_tap.tcl), then
# registers late at D and early at QN moved to the middle of their input's buffer chain and setup
# repaired with a margin (eco_pull.tcl). Build 18's second round left the held AHB-Lite fields
# missing hold in shift at FF and the 600 ps bound at SS, and port 7's egress word register at
# -13.5 ps, 450 um from its partition pin.
ECO_PULL_SETTINGS := ECO_PULL_SLACK_PS=15 ECO_PULL_OUTPUT_SLACK_PS=300 ECO_PULL_SETUP_MARGIN_PS=10
$(eval $(call top_eco_round,9_eco3,9_eco2,flow/ulm_top/eco_scan_tap.tcl flow/ulm_top/eco_pull.tcl,$(ECO_PULL_SETTINGS)))
ECO_LAST := 9_eco3

# Hand-off database, DEF, netlist and extracted parasitics
$(OUT)/final.key: $(OUT)/$(ECO_LAST).odb FORCE
	@$(STAMP) $@ $< flow/ulm_top/final.tcl flow/ulm_top/clock.tcl $(CORNER_VIEWS) $(PARTITION_VIEWS) $(CONFIG) $(SDC_FUNC) $(SETTINGS) ECO_LAST=$(ECO_LAST)

$(OUT)/final.odb: $(OUT)/final.key
	ECO_LAST=$(ECO_LAST) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/final.log flow/ulm_top/final.tcl >/dev/null

$(OUT)/final.def $(OUT)/final.v $(OUT)/final_SS.spef $(OUT)/final_FF.spef: $(OUT)/final.odb

# Constraints of each mode as timed on the final layout
define final_sdc
$(OUT)/final_$(1).sdc: $(OUT)/final.odb $(2) flow/ulm_top/final_sdc.tcl
	MODE_SDC=$(2) SDC_OUT=$$@ $(OPENROAD) -log $(OUT)/final_$(1)_sdc.log flow/ulm_top/final_sdc.tcl >/dev/null
endef

$(eval $(call final_sdc,func,$(SDC_FUNC)))
$(eval $(call final_sdc,shift,$(SDC_SHIFT)))

# Stream: the kit's cells and the partition's own stream merged into the routed DEF. The
# technology file names its LEFs relative to the DEF's folder, so it is written beside it.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PARTITION_GDS := $(VIEWS)/$(PARTITION).gds
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(VIEWS)/$(PARTITION).lef
STREAM_GDS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) \
  $(wildcard $(PARTITION_GDS))

$(OUT)/klayout.lyt: $(CONFIG) $(BACK_END_CONFIG)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(OUT)

# The kit ships no layout of fakeram_256x64, so its cells stay empty; so do the partitions'
# until the partition has its own stream, and the log then says so
STREAM_EMPTY := $(MACROS) $(if $(wildcard $(PARTITION_GDS)),,$(PARTITION))
$(OUT)/final.gds: $(OUT)/final.def $(OUT)/klayout.lyt $(wildcard $(PARTITION_GDS))
	GDS_ALLOW_EMPTY='$(subst $(eval) ,|,$(strip $(STREAM_EMPTY)))' klayout -zz -rd design_name=$(TOP) -rd in_def=$(OUT)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >$(OUT)/final_gds.log 2>&1 || { grep -h ERROR $(OUT)/final_gds.log; exit 1; }
	grep -h 'WARNING\|ERROR' $(OUT)/final_gds.log || true

# The sign-off configuration must carry the feed points that the grid stage wrote
.PHONY: power_sources
power_sources: $(OUT)/3_pdn.odb
	grep -h '^sources\.' $(OUT)/power_sources.toml >$(OUT)/power_sources.expected
	grep -h '^sources\.' signoff/ulm_top.toml | diff -q - $(OUT)/power_sources.expected >/dev/null || \
	  { echo "power_sources: signoff/ulm_top.toml differs from $(OUT)/power_sources.toml"; exit 1; }
	@echo "power_sources: signoff/ulm_top.toml matches the grid's feed points"
