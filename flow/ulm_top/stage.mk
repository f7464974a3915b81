# Stages of the top; each is redone when the content of its inputs changes

OUT := build/$(LEVEL)
THREADS := 4
RTL := $(shell jq -r '.files[]' $(DESIGN_JSON))
CONFIG := flow/$(LEVEL)/config.mk
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

OUT_DIR := $(OUT)
export FLOW_HOME LEVEL TOP OUT_DIR BLOCKS THREADS SYNTH_VT DONT_USE MACROS CORE_PERIOD_PS SDC_FUNC SDC_SHIFT
export PARTITION VIEWS PARTITION_CHANNEL CROSSBAR_BAND NORTH_BAND CORE_MARGIN MACRO_HALO MACRO_CHANNEL
export PIN_LAYER PIN_PITCH MIN_LAYER MAX_LAYER PDN_TOP FEED_PITCH PLACE_DENSITY

SETTINGS = TOP=$(TOP) SYNTH_VT="$(SYNTH_VT)" DONT_USE="$(DONT_USE)" MACROS="$(MACROS)" CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
  BLOCKS="$(BLOCKS)" THREADS=$(THREADS)
STAMP := flow/common/stamp.sh
FORCE:

include flow/views/views.mk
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

$(eval $(call stage,2_floorplan,flow/ulm_top/floorplan.tcl,$(OUT)/1_synth.v))
$(eval $(call stage,3_pdn,flow/ulm_top/pdn.tcl,$(OUT)/2_floorplan.odb))
$(eval $(call stage,4_scan,flow/common/scan.tcl,$(OUT)/3_pdn.odb))
$(eval $(call stage,5_gpl,flow/common/global_place.tcl,$(OUT)/4_scan.odb))
$(eval $(call stage,6_place,flow/ulm_top/place.tcl,$(OUT)/5_gpl.odb))

# Timing report and picture of the placed top
$(OUT)/6_report.key: $(OUT)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/ulm_top/report.tcl flow/common/load.tcl flow/ulm_top/partition.tcl $(SDC_FUNC) $(PARTITION_VIEWS) $(SETTINGS)

$(OUT)/6_report.txt: $(OUT)/6_report.key
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/6_report.log flow/ulm_top/report.tcl >/dev/null
