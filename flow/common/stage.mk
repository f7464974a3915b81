# Stages of one level; each is redone when the content of its inputs changes

OUT := build/$(LEVEL)
THREADS := 8
RTL := $(shell jq -r '.files[]' $(DESIGN_JSON))
CONFIG := flow/$(LEVEL)/config.mk
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

OUT_DIR := $(OUT)
export FLOW_HOME LEVEL TOP OUT_DIR BLOCKS THREADS SYNTH_VT DONT_USE MACROS CORE_PERIOD_PS SDC_FUNC SDC_SHIFT
export ASYNC_INPUTS CLOCK_PORTS CORE_UTIL ASPECT CORE_MARGIN MACRO_HALO MACRO_CHANNEL PIN_LAYER MIN_LAYER MAX_LAYER PDN_TOP PLACE_DENSITY SLVT_MAX_PCT
export CORE_SIZE CLOCK_LAYERS CLOCK_ROOT_BUFFER CLOCK_BUFFERS SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PCT ROUTE_ADJUSTMENT FILL_CELLS

SETTINGS = TOP=$(TOP) SYNTH_VT="$(SYNTH_VT)" DONT_USE="$(DONT_USE)" MACROS="$(MACROS)" BLOCKS="$(BLOCKS)" CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
  THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON)
STAMP = flow/common/stamp.sh
FORCE:

# A stage that fails leaves no output behind
.DELETE_ON_ERROR:

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

# Synthesis
$(OUT)/1_synth.key: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL) flow/synth/synth.tcl $(CONFIG) $(SETTINGS)

$(OUT)/1_synth.v: $(OUT)/1_synth.key
	jq -r '.files[]' $(DESIGN_JSON) >$(OUT)/files.txt
	FILE_LIST=$(OUT)/files.txt yosys -q -l $(OUT)/1_synth.log -c flow/synth/synth.tcl >/dev/null

# OpenROAD stages: name, script, previous stage's output
define stage
$(OUT)/$(1).key: $(3) FORCE
	@$(STAMP) $$@ $(3) $(2) flow/common/load.tcl $(CONFIG) $(SDC_FUNC) $(4) $(SETTINGS)

$(OUT)/$(1).odb: $(OUT)/$(1).key
	$(OPENROAD) -log $(OUT)/$(1).log $(2) >/dev/null
endef

$(eval $(call stage,2_floorplan,flow/common/floorplan.tcl,$(OUT)/1_synth.v,flow/$(LEVEL)/floorplan.tcl))
$(eval $(call stage,3_pdn,flow/common/pdn.tcl,$(OUT)/2_floorplan.odb))
$(eval $(call stage,4_scan,flow/common/scan.tcl,$(OUT)/3_pdn.odb))
$(eval $(call stage,5_gpl,flow/common/global_place.tcl,$(OUT)/4_scan.odb))
$(eval $(call stage,6_place,flow/common/place.tcl,$(OUT)/5_gpl.odb))
$(eval $(call stage,6_stitch,flow/common/stitch.tcl,$(OUT)/6_place.odb,scripts/scan/domains.tcl))

# From the clock tree on, every stage times SS and FF and writes a report and a picture. Its
# settings stand in a file of their own, so that a change there leaves placement as it is.
BACK_END_CONFIG := flow/$(LEVEL)/backend.mk
include $(BACK_END_CONFIG)
BACK_END := flow/common/corners.tcl flow/common/tree_report.tcl $(BACK_END_CONFIG)
# The core clock tree is the flow's own tree by location (runs/ulm_port_clock.rst), or with
# CORE_TREE=builder the tree builder's. Routed, the own tree reaches its latest register in 250 ps
# at SS, about 140 ps sooner than the tree builder's, though still over the partition's 205 ps.
CORE_TREE ?= own
CTS_SCRIPT := $(if $(filter own,$(CORE_TREE)),flow/common/cts_core_tree.tcl,flow/common/cts.tcl)
CTS_CONFIG := $(if $(filter own,$(CORE_TREE)),flow/$(LEVEL)/core_tree.mk)
ifneq ($(CTS_CONFIG),)
include $(CTS_CONFIG)
endif
$(eval $(call stage,7_cts,$(CTS_SCRIPT),$(OUT)/6_stitch.odb,$(BACK_END) $(CTS_CONFIG) flow/common/restitch.tcl scripts/scan/domains.tcl))
$(eval $(call stage,7_shift,flow/common/shift_hold.tcl,$(OUT)/7_cts.odb,$(BACK_END) $(SDC_SHIFT) scripts/scan/domains.tcl))
$(eval $(call stage,8_grt,flow/common/grt.tcl,$(OUT)/7_shift.odb,$(BACK_END)))
$(eval $(call stage,9_route,flow/common/route.tcl,$(OUT)/8_grt.odb,$(BACK_END)))

# Timing report and picture of the placed design
$(OUT)/6_report.key: $(OUT)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/common/report.tcl flow/common/load.tcl $(SDC_FUNC) $(SETTINGS)

$(OUT)/6_report.txt: $(OUT)/6_report.key
	$(OPENROAD) -log $(OUT)/6_report.log flow/common/report.tcl >/dev/null

# Checks through placement: constraints in each mode, macros, supplies, legality
define check
$(OUT)/check_$(1).key: $(OUT)/6_place.odb FORCE
	@$(STAMP) $$@ $$< flow/common/check.tcl flow/common/load.tcl $(2) scripts/check_log.sh $(SETTINGS)

$(OUT)/check_$(1).txt: $(OUT)/check_$(1).key
	SDC=$(2) $(OPENROAD) -log $(OUT)/check_$(1).log flow/common/check.tcl >/dev/null || { grep -h -A20 '^check: FAIL' $(OUT)/check_$(1).log; grep -h 'Error' $(OUT)/check_$(1).log; exit 1; }
	scripts/check_log.sh $(OUT)/check_$(1).log
	grep -h '^check:' $(OUT)/check_$(1).log | tee $$@
endef

$(eval $(call check,func,$(SDC_FUNC)))
$(eval $(call check,shift,$(SDC_SHIFT)))

# Floorplan and scan targets
$(OUT)/floorplan_check.txt: $(OUT)/4_scan.odb $(OUT)/6_place.odb $(OUT)/6_stitch.odb scripts/check_floorplan.tcl scripts/scan/domains.tcl FORCE
	$(OPENROAD) -log $(OUT)/floorplan_check.log scripts/check_floorplan.tcl >/dev/null || { grep -h -A20 'floorplan_check' $(OUT)/floorplan_check.log; exit 1; }
	grep -h '^floorplan_check' $(OUT)/floorplan_check.log | tee $@

# The same targets with the chains as re-ordered after the clock tree, on the final database
$(OUT)/chain_check.txt: $(OUT)/4_scan.odb $(OUT)/6_place.odb $(OUT)/final.odb scripts/check_floorplan.tcl scripts/scan/domains.tcl FORCE
	STITCHED_DB=$(OUT)/final.odb $(OPENROAD) -log $(OUT)/chain_check.log scripts/check_floorplan.tcl >/dev/null || { grep -h -A20 'floorplan_check' $(OUT)/chain_check.log; exit 1; }
	grep -h '^floorplan_check' $(OUT)/chain_check.log | tee $@

# Timing and electrical ECO on the routed database: extraction, shift-mode hold, the functional
# repairs, and the detailed route of the changed nets, which is tried again when the router
# stops at a pin without access point (DRT-1231). Its settings stand
# in a file of their own, which the earlier stages do not read.
ECO_CONFIG := flow/$(LEVEL)/eco.mk
include $(ECO_CONFIG)
export ECO_MAX_SLEW_PS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_FUNC_HOLD_MARGIN ECO_PORT_HOLD_MARGIN ECO_PORT_BUFFER ECO_FAR_BUFFER ECO_TIGHT_REGISTERS ECO_TIGHT_UNCERTAINTY
ECO_SCRIPTS := flow/common/eco_extract.tcl flow/common/eco_shift.tcl flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_neighbours.tcl

# Rounds: name, database before the round, registers that this round alone adds to
# ECO_TIGHT_REGISTERS, and this round's ECO_TIGHT_UNCERTAINTY if it differs. The second starts
# from the first's routed wires, since routing the first round's cells moved slew and hold by a
# few ps at some pins.
define eco_round
$(OUT)/$(1).key: $(OUT)/$(2).odb FORCE
	@$$(STAMP) $$@ $(OUT)/$(2).odb $(ECO_SCRIPTS) $(ECO_CONFIG) flow/common/load.tcl $(BACK_END) $(CONFIG) $(SDC_FUNC) $(SDC_SHIFT) $$(SETTINGS) $(if $(3),"ECO_ROUND_TIGHT=$(3)") $(if $(4),"ECO_ROUND_UNCERTAINTY=$(4)")

$(OUT)/$(1).odb: $(OUT)/$(1).key
	ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1)_extract.log flow/common/eco_extract.tcl >/dev/null
	ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1)_shift.log flow/common/eco_shift.tcl >/dev/null
	$(if $(3),ECO_TIGHT_REGISTERS="$(ECO_TIGHT_REGISTERS) $(3)") $(if $(4),ECO_TIGHT_UNCERTAINTY=$(4)) ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1).log flow/common/eco.tcl >/dev/null
	rm -f $(OUT)/$(1)_route_*.log
	for attempt in 1 2 3 4 5; do \
	  ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(OPENROAD) -log $(OUT)/$(1)_route_$$$$attempt.log flow/common/eco_route.tcl >/dev/null && exit 0; \
	done; exit 1
endef

$(eval $(call eco_round,9_eco,9_route))
$(eval $(call eco_round,9_eco2,9_eco))

# Later rounds repair what the routing of the round before did. A net routed again can come
# back longer: in a rerun of build B, net3928 (a BUFx5 with 20 loads) went from 40.5 to 46.4 fF
# of wire and 7.1 to 9.2 kOhm, and its far pins from within the limit to 0.44 ns of slew. In
# build 4 the third round's routing left net4389 (a BUFx5 with 18 loads) at 375 ps.
$(eval $(call eco_round,9_eco3,9_eco2))

# A fourth round repairs what the third round's routing left. In partition build 11 the third
# round's router stopped twice at a pin without access point, and the nets routed again around
# those pins took the RX queue's ready net (BUFx5, 33 loads) from 34.7 to 43.2 fF of wire: the
# round's report read +12.9 ps of setup, its extracted final stage -56.7 ps from core_rx_ready.
# A fourth round with the usual margins read +12.8 ps and then -12.0 ps extracted, at
# core_rx_sof: the RX port's other registers lie behind the same ready nets as the tight ones,
# so this round meets them with the same margin. It read +12.4 ps with the tight uncertainty
# and then -8.1 ps extracted at u_dl_rx.u_queue.head[1] and -0.4 ps at core_rx_data[41]: its
# 17 resized drivers on the ready nets (BUFx6f with 52 loads and 79 fF) read up to 50 ps fast
# as placement estimates. A fifth round meets every register behind core_rx_ready with 60 ps
# over the SDC's uncertainty.
$(eval $(call eco_round,9_eco4,9_eco3,core_rx_sof* core_rx_eof* core_rx_error* core_rx_valid*))
$(eval $(call eco_round,9_eco5,9_eco4,core_rx_sof* core_rx_eof* core_rx_error* core_rx_valid* u_dl_rx.u_queue.head* u_dl_rx.u_queue.last_eof* u_dl_rx.delivered*,86.7))

# The fifth round read -6.4 ps extracted, from core_rst_n into head_select, after +12.8 ps in
# its own report. The last ECO therefore swaps threshold only, which leaves every wire as
# routed, and times with the extracted parasitics of the routed database (flow/common/eco_vt.tcl).
ECO_VT_SETTINGS := ECO_VT_SETUP_MARGIN=8 ECO_VT_HOLD_FLOOR=14
$(OUT)/9_vt.key: $(OUT)/9_eco5.odb FORCE
	@$(STAMP) $@ $< flow/common/eco_extract.tcl flow/common/eco_vt.tcl $(BACK_END) $(CONFIG) $(SDC_FUNC) $(SETTINGS) $(ECO_VT_SETTINGS)

$(OUT)/9_vt.odb: $(OUT)/9_vt.key
	ECO_SOURCE=9_eco5 ECO_STAGE=9_vt $(OPENROAD) -log $(OUT)/9_vt_extract.log flow/common/eco_extract.tcl >/dev/null
	$(ECO_VT_SETTINGS) ECO_SOURCE=9_eco5 ECO_STAGE=9_vt $(OPENROAD) -log $(OUT)/9_vt.log flow/common/eco_vt.tcl >/dev/null
ECO_LAST := 9_vt

# Hand-off database, DEF, netlist and extracted parasitics
$(OUT)/final.key: $(OUT)/$(ECO_LAST).odb FORCE
	@$(STAMP) $@ $< flow/common/final.tcl $(BACK_END) $(CONFIG) $(SDC_FUNC) $(SETTINGS) ECO_LAST=$(ECO_LAST)

$(OUT)/final.odb: $(OUT)/final.key
	ECO_LAST=$(ECO_LAST) $(OPENROAD) -log $(OUT)/final.log flow/common/final.tcl >/dev/null

$(OUT)/final.def $(OUT)/final.v $(OUT)/final.spef: $(OUT)/final.odb

# Constraints of each mode as timed on the final layout, port budgets resolved to their reference registers
define final_sdc
$(OUT)/final_$(1).sdc: $(OUT)/final.odb $(2) flow/common/final_sdc.tcl
	MODE_SDC=$(2) SDC_OUT=$$@ $(OPENROAD) -log $(OUT)/final_$(1)_sdc.log flow/common/final_sdc.tcl >/dev/null
endef

$(eval $(call final_sdc,func,$(SDC_FUNC)))
$(eval $(call final_sdc,shift,$(SDC_SHIFT)))

# Stream: the kit's cell layouts merged into the routed DEF. The technology file names its LEFs
# relative to the DEF's folder, so it is written beside the DEF; from elsewhere the vias are lost.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(OUT)/klayout.lyt: $(CONFIG) $(BACK_END_CONFIG)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(OUT)

# The kit ships no layout of fakeram_256x64, so its cell stays empty in the stream
$(OUT)/final.gds: $(OUT)/final.def $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='$(subst $(eval) ,|,$(MACROS))' klayout -zz -rd design_name=$(TOP) -rd in_def=$(OUT)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >$(OUT)/final_gds.log 2>&1 || { grep -h ERROR $(OUT)/final_gds.log; exit 1; }
	grep -h 'WARNING\|ERROR' $(OUT)/final_gds.log || true

# Hand-off views of the partition from its routed database
# PARTITION is exported to the view sessions alone: the stage scripts read it as the sign of a top
PARTITION := $(TOP)
PARTITION_ODB := $(OUT)/final.odb
VIEWS := $(if $(filter build/$(LEVEL),$(OUT)),build/views,$(OUT)/views)
include flow/views/views.mk
$(VIEWS)/$(PARTITION).lef $(VIEW_LIBS): export PARTITION := $(PARTITION)
$(VIEWS)/$(PARTITION).lef $(VIEW_LIBS): export VIEWS := $(VIEWS)
