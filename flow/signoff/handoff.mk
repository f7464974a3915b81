# Hand-off views of both levels in build/handoff/LEVEL, each file with a content key as the stages have.
# The final files are read and never remade here, so that this target never starts a level's flow.

HANDOFF := build/handoff
# Keys, logs and the constraints that each model was written from
HANDOFF_WORK := build/handoff/work
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_SHIFT_CORNERS := SS FF

HANDOFF_PORT_VT := $(shell sed -n 's/^SYNTH_VT := //p' flow/ulm_port/config.mk)
HANDOFF_PORT_MACROS := $(shell sed -n 's/^MACROS := //p' flow/ulm_port/config.mk)
HANDOFF_PORT_SDC_func := $(shell sed -n 's/^SDC_FUNC := //p' flow/ulm_port/config.mk)
HANDOFF_PORT_SDC_shift := $(shell sed -n 's/^SDC_SHIFT := //p' flow/ulm_port/config.mk)
HANDOFF_TOP_SDC_func := $(shell sed -n 's/^SDC_FUNC := //p' flow/ulm_top/config.mk)

# The kit has one set of extraction rules: the partition's final.spef and the top's final_SS.spef
# each serve SS, TT and FF, and each level hands off that one file
HANDOFF_PORT_SPEF := build/ulm_port/final.spef
HANDOFF_TOP_SPEF := build/ulm_top/final_SS.spef

.PHONY: handoff handoff_port
handoff: $(HANDOFF)/ulm_port/contents.txt $(HANDOFF)/ulm_top/contents.txt

# The partition's views alone, which the top is built on
handoff_port: $(HANDOFF)/ulm_port/contents.txt

# Copies: level, delivered name, source
define handoff_copy
$(HANDOFF_WORK)/$(1)/$(2).key: FORCE
	@$$(STAMP) $$@ $(3)

$(HANDOFF)/$(1)/$(2): $(HANDOFF_WORK)/$(1)/$(2).key
	@mkdir -p $$(@D)
	rm -f $$@
	cp $(3) $$@.part
	mv $$@.part $$@
endef

$(foreach level,ulm_port ulm_top,$(eval $(call handoff_copy,$(level),$(level).gds,build/$(level)/final.gds)))
$(foreach level,ulm_port ulm_top,$(eval $(call handoff_copy,$(level),$(level).v,build/$(level)/final.v)))
$(foreach level,ulm_port ulm_top,$(foreach mode,func shift,$(eval $(call handoff_copy,$(level),$(level)_$(mode).sdc,build/$(level)/final_$(mode).sdc))))
$(eval $(call handoff_copy,ulm_port,ulm_port.spef,$(HANDOFF_PORT_SPEF)))
$(eval $(call handoff_copy,ulm_top,ulm_top.spef,$(HANDOFF_TOP_SPEF)))

# LEF abstracts, with the partition's recipe: every layer that a level uses is closed above it
define handoff_lef
$(HANDOFF_WORK)/$(1)/$(1).lef.key: FORCE
	@$$(STAMP) $$@ build/$(1)/final.odb flow/views/abstract.tcl

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/$(1).lef.key
	@mkdir -p $$(@D)
	rm -f $$@ $(HANDOFF_WORK)/$(1)/$(1).lef
	PARTITION=$(1) PARTITION_ODB=build/$(1)/final.odb VIEWS=$(HANDOFF_WORK)/$(1) THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)/$(1)_abstract.log flow/views/abstract.tcl >/dev/null
	mv $(HANDOFF_WORK)/$(1)/$(1).lef $$@
endef

$(foreach level,ulm_port ulm_top,$(eval $(call handoff_lef,$(level))))

# Partition models with the views' own script, one session a corner: model, corner, mode. Their
# setup and hold checks are tables over these input slews (ps), up to the 320 ps slew limit.
VIEW_INPUT_SLEWS := 0 25 50 100 200 400
HANDOFF_PORT_SETTINGS = PARTITION_VT="$(HANDOFF_PORT_VT)" PARTITION_MACROS="$(HANDOFF_PORT_MACROS)" VIEW_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)"
HANDOFF_PORT_ENV = PARTITION=ulm_port PARTITION_ODB=build/ulm_port/final.odb PARTITION_SPEF=$(HANDOFF_PORT_SPEF) \
  PARTITION_CLOCKS=propagated $(HANDOFF_PORT_SETTINGS) VIEWS=$(HANDOFF_WORK)/ulm_port THREADS=$(HANDOFF_THREADS)

define handoff_port_lib
$(HANDOFF_WORK)/ulm_port/$(1).key: FORCE
	@$$(STAMP) $$@ build/ulm_port/final.odb $(HANDOFF_PORT_SPEF) flow/views/timing.tcl $(HANDOFF_PORT_SDC_$(3)) \
	  $(HANDOFF_PORT_SETTINGS) CORNER=$(2) VIEW_MODE=$(3)

$(HANDOFF)/ulm_port/$(1).lib: $(HANDOFF_WORK)/ulm_port/$(1).key
	@mkdir -p $$(@D)
	rm -f $$@ $(HANDOFF_WORK)/ulm_port/$(1).lib
	$(HANDOFF_PORT_ENV) CORNER=$(2) VIEW=$(1) VIEW_MODE=$(3) VIEW_SDC=$(HANDOFF_PORT_SDC_$(3)) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/ulm_port/$(1).log flow/views/timing.tcl >/dev/null
	mv $(HANDOFF_WORK)/ulm_port/$(1).lib $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_port_lib,ulm_port_$(corner),$(corner),func)))
$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(eval $(call handoff_port_lib,ulm_port_shift_$(corner),$(corner),shift)))

# Top models in the functional mode, each from both levels' netlists and parasitics, flat, in an sta
# session of its own. Read from the top's database with the partitions' models as blocks, write_timing_model
# gave arcs within 17 ps of these but no clock insertion through the partitions
# (Thiers-ULM integration notes, *Hand-off views*).
HANDOFF_STA := sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_FLAT_INPUTS := build/ulm_top/final.v build/ulm_port/final.v $(HANDOFF_TOP_SPEF) $(HANDOFF_PORT_SPEF) \
  $(HANDOFF_TOP_SDC_func) $(HANDOFF_PORT_SDC_func) flow/handoff/top_timing.tcl scripts/timing/flat.tcl scripts/timing/kit.tcl

define handoff_top_lib
$(HANDOFF_WORK)/ulm_top/ulm_top_$(1).key: FORCE
	@$$(STAMP) $$@ $(HANDOFF_FLAT_INPUTS) CORNER=$(1)

$(HANDOFF)/ulm_top/ulm_top_$(1).lib: $(HANDOFF_WORK)/ulm_top/ulm_top_$(1).key
	@mkdir -p $$(@D)
	rm -f $$@ $(HANDOFF_WORK)/ulm_top/ulm_top_$(1).lib
	FLOW_HOME=$(FLOW_HOME) TOP=ulm_top PARTITION=ulm_port TOP_NETLIST=build/ulm_top/final.v PORT_NETLIST=build/ulm_port/final.v \
	  TOP_SPEF=$(HANDOFF_TOP_SPEF) PORT_SPEF=$(HANDOFF_PORT_SPEF) MODEL_SDC=$(HANDOFF_TOP_SDC_func) PORT_SDC=$(HANDOFF_PORT_SDC_func) \
	  MODEL=ulm_top_$(1) WORK=$(HANDOFF_WORK)/ulm_top CORNER=$(1) THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_STA) flow/handoff/top_timing.tcl >$(HANDOFF_WORK)/ulm_top/ulm_top_$(1).log 2>&1
	mv $(HANDOFF_WORK)/ulm_top/ulm_top_$(1).lib $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_lib,$(corner))))

# Contents of each folder, with the source database and a checksum of every file
HANDOFF_PORT_FILES := ulm_port.gds ulm_port.lef $(foreach corner,$(HANDOFF_CORNERS),ulm_port_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),ulm_port_shift_$(corner).lib) ulm_port.v ulm_port.spef ulm_port_func.sdc ulm_port_shift.sdc
HANDOFF_TOP_FILES := ulm_top.gds ulm_top.lef $(foreach corner,$(HANDOFF_CORNERS),ulm_top_$(corner).lib) \
  ulm_top.v ulm_top.spef ulm_top_func.sdc ulm_top_shift.sdc

define handoff_contents
$(HANDOFF)/$(1)/contents.txt: $(addprefix $(HANDOFF)/$(1)/,$(2))
	@{ echo "$(1) hand-off views from build/$(1)/final.odb (sha256 $$$$(sha256sum <build/$(1)/final.odb | cut -c1-16)), commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  echo "$(HANDOFF_NOTE_$(1))"; \
	  echo; \
	  cd $(HANDOFF)/$(1) && sha256sum $(2); } >$$@.part
	mv $$@.part $$@
	@cat $$@
endef

HANDOFF_NOTE_ulm_port := One SPEF serves SS, TT and FF, since the kit has one set of extraction rules. The Liberty \
  models are written without set_driving_cell; the shift ones are timed from the scan_clk pin.
HANDOFF_NOTE_ulm_top := One SPEF serves SS, TT and FF, since the kit has one set of extraction rules. The Liberty \
  models are written without set_driving_cell, in the functional mode, from both levels' netlists and SPEF, flat.

$(eval $(call handoff_contents,ulm_port,$(HANDOFF_PORT_FILES)))
$(eval $(call handoff_contents,ulm_top,$(HANDOFF_TOP_FILES)))
