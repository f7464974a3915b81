# Views of the hardened partition: LEF abstract, and Liberty at each corner

PARTITION_SDC := $(shell sed -n 's/^SDC_FUNC := //p' flow/$(PARTITION)/config.mk)
PARTITION_SHIFT_SDC := $(shell sed -n 's/^SDC_SHIFT := //p' flow/$(PARTITION)/config.mk)
PARTITION_VT := $(shell sed -n 's/^SYNTH_VT := //p' flow/$(PARTITION)/config.mk)
PARTITION_MACROS := $(shell sed -n 's/^MACROS := //p' flow/$(PARTITION)/config.mk)
VIEW_CORNERS := SS TT FF

# A view from a database without a clock tree is written with ideal clocks; one from the
# routed database with propagated clocks and the parasitics extracted beside it
PARTITION_CLOCKS := $(if $(findstring 6_place,$(PARTITION_ODB)),ideal,propagated)
PARTITION_SPEF := $(if $(filter propagated,$(PARTITION_CLOCKS)),$(dir $(PARTITION_ODB))final.spef)
VIEW_SETTINGS = PARTITION=$(PARTITION) PARTITION_CLOCKS=$(PARTITION_CLOCKS) PARTITION_VT="$(PARTITION_VT)" PARTITION_MACROS="$(PARTITION_MACROS)" THREADS=$(THREADS) VIEW_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)"
export PARTITION_ODB PARTITION_VT PARTITION_MACROS PARTITION_CLOCKS PARTITION_SPEF

SHIFT_VIEW_CORNERS := SS FF

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(PARTITION)_$(corner).lib) \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEWS)/$(PARTITION)_shift_$(corner).lib)

views: $(VIEWS)/$(PARTITION).lef $(VIEW_LIBS)

$(VIEWS)/$(PARTITION).lef.key: $(PARTITION_ODB) FORCE
	@$(STAMP) $@ $< flow/views/abstract.tcl $(VIEW_SETTINGS)

$(VIEWS)/$(PARTITION).lef: $(VIEWS)/$(PARTITION).lef.key
	$(OPENROAD) -log $(VIEWS)/$(PARTITION)_abstract.log flow/views/abstract.tcl >/dev/null

# One session a corner: with several corners loaded, every view gets the slow clock-to-output.
# Arguments: view name, corner, mode, the mode's constraints.
define view
$(VIEWS)/$(1).key: $(PARTITION_ODB) $(PARTITION_SPEF) FORCE
	@$$(STAMP) $$@ $(PARTITION_ODB) $(PARTITION_SPEF) flow/views/timing.tcl $(4) $$(VIEW_SETTINGS) CORNER=$(2)

$(VIEWS)/$(1).lib: $(VIEWS)/$(1).key
	CORNER=$(2) VIEW=$(1) VIEW_MODE=$(3) VIEW_SDC=$(4) VIEW_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)" $$(OPENROAD) -log $(VIEWS)/$(1).log flow/views/timing.tcl >/dev/null
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(PARTITION)_$(corner),$(corner),func,$(PARTITION_SDC))))

# Scan shift views for the top's shift stage: in shift the partition's registers take scan_clk
# through their domains' muxes, so its chain ends are timed from the scan_clk pin
$(foreach corner,$(SHIFT_VIEW_CORNERS),$(eval $(call view,$(PARTITION)_shift_$(corner),$(corner),shift,$(PARTITION_SHIFT_SDC))))
