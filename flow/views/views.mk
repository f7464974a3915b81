# Views of the hardened partition: LEF abstract, and Liberty at each corner

PARTITION_SDC := $(shell sed -n 's/^SDC_FUNC := //p' flow/$(PARTITION)/config.mk)
PARTITION_VT := $(shell sed -n 's/^SYNTH_VT := //p' flow/$(PARTITION)/config.mk)
PARTITION_MACROS := $(shell sed -n 's/^MACROS := //p' flow/$(PARTITION)/config.mk)
VIEW_CORNERS := SS TT FF

# A view from a database without a clock tree is written with ideal clocks; one from the
# routed database with propagated clocks and the parasitics extracted beside it
PARTITION_CLOCKS := $(if $(findstring 6_place,$(PARTITION_ODB)),ideal,propagated)
PARTITION_SPEF := $(if $(filter propagated,$(PARTITION_CLOCKS)),$(dir $(PARTITION_ODB))final.spef)
VIEW_SETTINGS = PARTITION=$(PARTITION) PARTITION_CLOCKS=$(PARTITION_CLOCKS) PARTITION_VT="$(PARTITION_VT)" PARTITION_MACROS="$(PARTITION_MACROS)" THREADS=$(THREADS)
export PARTITION_ODB PARTITION_SDC PARTITION_VT PARTITION_MACROS PARTITION_CLOCKS PARTITION_SPEF

views: $(VIEWS)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(PARTITION)_$(corner).lib)

$(VIEWS)/$(PARTITION).lef.key: $(PARTITION_ODB) FORCE
	@$(STAMP) $@ $< flow/views/abstract.tcl $(VIEW_SETTINGS)

$(VIEWS)/$(PARTITION).lef: $(VIEWS)/$(PARTITION).lef.key
	$(OPENROAD) -log $(VIEWS)/$(PARTITION)_abstract.log flow/views/abstract.tcl >/dev/null

# One session a corner: with several corners loaded, every view gets the slow clock-to-output
define view
$(VIEWS)/$(PARTITION)_$(1).key: $(PARTITION_ODB) $(PARTITION_SPEF) FORCE
	@$$(STAMP) $$@ $(PARTITION_ODB) $(PARTITION_SPEF) flow/views/timing.tcl $(PARTITION_SDC) $$(VIEW_SETTINGS) CORNER=$(1)

$(VIEWS)/$(PARTITION)_$(1).lib: $(VIEWS)/$(PARTITION)_$(1).key
	CORNER=$(1) $$(OPENROAD) -log $(VIEWS)/$(PARTITION)_$(1).log flow/views/timing.tcl >/dev/null
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(corner))))
