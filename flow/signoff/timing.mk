# Own timing checks on the final layouts, beside the sign-off command: flat timing, clock trees, Gray buses and clock-tree slew

# Final views of both levels. The kit has one set of extraction rules, so one SPEF serves every corner;
# the word CORNER in a SPEF's name stands for SS, TT or FF.
TIMING_TOP_NETLIST ?= build/ulm_top/final.v
TIMING_PORT_NETLIST ?= build/ulm_port/final.v
TIMING_TOP_SPEF ?= build/ulm_top/final_SS.spef
TIMING_PORT_SPEF ?= build/ulm_port/final.spef
TIMING_TOP_OUT ?= build/ulm_top
TIMING_PORT_OUT ?= build/ulm_port

# Constraints of each mode
TIMING_TOP_SDC_func := constraints/ulm_top_func.sdc
TIMING_TOP_SDC_shift := constraints/ulm_top_shift.sdc
TIMING_PORT_SDC_func := constraints/ulm_port_func.sdc
TIMING_PORT_SDC_shift := constraints/ulm_port_shift.sdc

# Limits of the specification, in ps
CORE_MAX_PS := 595
CORE_SKEW_PS := 100
SYMBOL_MAX_PS := 350
SYMBOL_SKEW_PS := 80
TX_FLOP_MAX_PS := 250
GRAY_MAX_DELAY_PS := 600
GRAY_MAX_SKEW_PS := 120
# Empty: only the SDC's set_max_transition -clock_path binds
CLOCK_SLEW_MAX_PS ?=

TIMING_STA := sta -no_init -no_splash -exit -threads 2
TIMING_ENV = FLOW_HOME=$(FLOW_HOME) TOP=ulm_top PARTITION=ulm_port TOP_NETLIST=$(TIMING_TOP_NETLIST) PORT_NETLIST=$(TIMING_PORT_NETLIST)

# One session: script, report, corner, mode, more environment; its log lies beside the report
define timing_session
$(5) $(TIMING_ENV) CORNER=$(3) MODE=$(4) REPORT=$(2) SDC=$(TIMING_TOP_SDC_$(4)) PORT_SDC=$(TIMING_PORT_SDC_$(4)) \
  TOP_SPEF=$(subst CORNER,$(3),$(TIMING_TOP_SPEF)) PORT_SPEF=$(subst CORNER,$(3),$(TIMING_PORT_SPEF)) \
  $(TIMING_STA) scripts/timing/$(1).tcl >$(2:.rpt=.log) 2>&1 || true;
endef
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

.PHONY: own_timing flat_timing clock_tree gray_bus clock_slew clock_table gray_table

# Each check and figure runs to its end, then fails the make if any of them failed
own_timing:
	@status=0; for check in flat_timing clock_tree gray_bus clock_slew clock_table gray_table; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Setup at SS and hold at SS and FF, in both modes, one corner a session
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
flat_timing:
	@mkdir -p $(TIMING_TOP_OUT)
	@rm -f $(TIMING_TOP_OUT)/flat_timing*
	$(foreach session,$(FLAT_SESSIONS),$(call timing_session,flat_timing,$(TIMING_TOP_OUT)/flat_timing_$(session).rpt,$(call corner_of,$(session)),$(call mode_of,$(session)),FLAT_PATHS=20))
	@scripts/timing/verdict.sh flat_timing $(TIMING_TOP_OUT)/flat_timing.txt $(foreach session,$(FLAT_SESSIONS),$(TIMING_TOP_OUT)/flat_timing_$(session).rpt)

# Insertion and skew of every clock at SS in the functional mode
CLOCK_TREE_ENV = CORE_CLOCK=core_clk SYMBOL_CLOCKS="p*_tx_symclk p*_rx_symclk0 p*_rx_symclk1" TX_PORTS="p*_rmmi_tx*" \
  CORE_MAX_PS=$(CORE_MAX_PS) CORE_SKEW_PS=$(CORE_SKEW_PS) SYMBOL_MAX_PS=$(SYMBOL_MAX_PS) SYMBOL_SKEW_PS=$(SYMBOL_SKEW_PS) \
  TX_FLOP_MAX_PS=$(TX_FLOP_MAX_PS)
clock_tree:
	@mkdir -p $(TIMING_TOP_OUT)
	@rm -f $(TIMING_TOP_OUT)/clock_tree*
	$(call timing_session,clock_tree,$(TIMING_TOP_OUT)/clock_tree_SS.rpt,SS,func,$(CLOCK_TREE_ENV))
	@scripts/timing/verdict.sh clock_tree $(TIMING_TOP_OUT)/clock_tree.txt $(TIMING_TOP_OUT)/clock_tree_SS.rpt

# Gray buses on the partition's own layout: judged at SS, figures at FF
GRAY_ENV = MAX_DELAY_PS=$(GRAY_MAX_DELAY_PS) MAX_SKEW_PS=$(GRAY_MAX_SKEW_PS)
gray_bus:
	@mkdir -p $(TIMING_PORT_OUT)
	@rm -f $(TIMING_PORT_OUT)/gray_bus*
	$(foreach corner,SS FF,$(call timing_session,gray_bus,$(TIMING_PORT_OUT)/gray_bus_$(corner).rpt,$(corner),func,$(GRAY_ENV) JUDGE=$(if $(filter SS,$(corner)),1,0)))
	@scripts/timing/verdict.sh gray_bus $(TIMING_PORT_OUT)/gray_bus.txt $(TIMING_PORT_OUT)/gray_bus_SS.rpt $(TIMING_PORT_OUT)/gray_bus_FF.rpt

# Slew at every clock-tree pin, each corner and mode
SLEW_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
clock_slew:
	@mkdir -p $(TIMING_TOP_OUT)
	@rm -f $(TIMING_TOP_OUT)/clock_slew*
	$(foreach session,$(SLEW_SESSIONS),$(call timing_session,clock_slew,$(TIMING_TOP_OUT)/clock_slew_$(session).rpt,$(call corner_of,$(session)),$(call mode_of,$(session)),CLOCK_SLEW_MAX_PS=$(CLOCK_SLEW_MAX_PS)))
	@scripts/timing/verdict.sh clock_slew $(TIMING_TOP_OUT)/clock_slew.txt $(foreach session,$(SLEW_SESSIONS),$(TIMING_TOP_OUT)/clock_slew_$(session).rpt)

# Figures of the integration notes, as reStructuredText tables. The first line of each names the
# commit, marked when files other than the figures differ from it, and the databases measured.
FIGURES := doc/figures
TIMING_TOP_ODB ?= build/ulm_top/final.odb
TIMING_PORT_ODB ?= build/ulm_port/final.odb
database_of = $(1) (sha256 $$(sha256sum <$(1) | cut -c1-12))
FIGURE_COMMIT = commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!$(FIGURES)' || echo ' with uncommitted changes')
FIGURE_LIMITS = CORE_MAX_PS=$(CORE_MAX_PS) CORE_SKEW_PS=$(CORE_SKEW_PS) SYMBOL_MAX_PS=$(SYMBOL_MAX_PS) SYMBOL_SKEW_PS=$(SYMBOL_SKEW_PS)

# Insertion and skew of every clock of each mode at SS and FF, flat, one session each
CLOCK_TABLE_SESSIONS := func_SS func_FF shift_SS shift_FF
clock_table:
	@mkdir -p $(TIMING_TOP_OUT) $(FIGURES)
	@rm -f $(TIMING_TOP_OUT)/clock_insertion*
	$(foreach session,$(CLOCK_TABLE_SESSIONS),$(call timing_session,clock_insertion,$(TIMING_TOP_OUT)/clock_insertion_$(session).rpt,$(call corner_of,$(session)),$(call mode_of,$(session))))
	@ls $(TIMING_TOP_ODB) $(TIMING_PORT_ODB) >/dev/null
	REPORTS="$(foreach session,$(CLOCK_TABLE_SESSIONS),$(call mode_of,$(session)) $(call corner_of,$(session)) $(TIMING_TOP_OUT)/clock_insertion_$(session).rpt)" \
	  RUN="$(FIGURE_COMMIT), from $(call database_of,$(TIMING_TOP_ODB)) and $(call database_of,$(TIMING_PORT_ODB)) with their final netlists and SPEF" \
	  TABLE=$(FIGURES)/clock_table.rst $(FIGURE_LIMITS) tclsh scripts/timing/clock_table.tcl

# The partition's four Gray buses at SS and FF, measured by gray_bus.tcl without a verdict
GRAY_BUSES := u_rx0_buffer.u_sync_pos u_rx1_buffer.u_sync_pos u_tx_fifo.u_sync_wr_pos u_tx_fifo.u_sync_rd_pos
gray_table:
	@mkdir -p $(TIMING_PORT_OUT) $(FIGURES)
	@rm -f $(TIMING_PORT_OUT)/gray_table*
	$(foreach corner,SS FF,$(call timing_session,gray_bus,$(TIMING_PORT_OUT)/gray_table_$(corner).rpt,$(corner),func,$(GRAY_ENV) JUDGE=0))
	@ls $(TIMING_PORT_ODB) >/dev/null
	REPORTS="$(foreach corner,SS FF,$(corner) $(TIMING_PORT_OUT)/gray_table_$(corner).rpt)" GRAY_BUSES="$(GRAY_BUSES)" \
	  RUN="$(FIGURE_COMMIT), from $(call database_of,$(TIMING_PORT_ODB)) with its final netlist and SPEF" \
	  TABLE=$(FIGURES)/gray_table.rst $(GRAY_ENV) tclsh scripts/timing/gray_table.tcl
