# Stages of one level; each is redone when the content of its inputs changes

OUT := build/$(LEVEL)
THREADS := 4
RTL := $(shell jq -r '.files[]' $(DESIGN_JSON))
CONFIG := flow/$(LEVEL)/config.mk
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

OUT_DIR := $(OUT)
export FLOW_HOME LEVEL TOP OUT_DIR BLOCKS THREADS SYNTH_VT DONT_USE MACROS CORE_PERIOD_PS SDC_FUNC SDC_SHIFT
export ASYNC_INPUTS CLOCK_PORTS CORE_UTIL ASPECT CORE_MARGIN MACRO_HALO MACRO_CHANNEL PIN_LAYER MIN_LAYER MAX_LAYER PDN_TOP PLACE_DENSITY SLVT_MAX_PCT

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
$(OUT)/floorplan_check.txt: $(OUT)/4_scan.odb $(OUT)/6_place.odb scripts/check_floorplan.tcl FORCE
	$(OPENROAD) -log $(OUT)/floorplan_check.log scripts/check_floorplan.tcl >/dev/null || { grep -h 'floorplan_check' $(OUT)/floorplan_check.log; exit 1; }
	grep -h '^floorplan_check' $(OUT)/floorplan_check.log | tee $@
