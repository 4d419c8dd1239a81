STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -threads $(NUM_THREADS) -exit

# STA_STAGE=placed reads the placed databases without parasitics or a clock
# tree. It serves only until the routed databases exist.
STA_STAGE ?= routed
STA_DIR ?= $(BUILD_DIR)/sta/$(STA_STAGE)
STA_DATABASE := $(if $(filter routed,$(STA_STAGE)),final,place)
STA_NETLISTS := $(STA_DIR)/corner_turn.v $(STA_DIR)/ingress_port.v
# The kit has one set of extraction rules, so one SPEF a level serves both corners.
STA_SPEFS := $(if $(filter routed,$(STA_STAGE)), \
  $(foreach level,corner_turn ingress_port,$(BUILD_DIR)/$(level)/final.spef))

# LIMITS
# A driver without parasitics is tolerated only up to this count.
STA_UNANNOTATED_LIMIT ?= 10
CLOCK_INSERTION_LIMITS ?= clk_core 600 clk_half 710 clk_qtr 710
CLOCK_SKEW_LIMIT ?= 100

# NETLISTS
# Tap, fill and decap cells have no timing view, so they are left out.
$(STA_DIR)/%.v: $(BUILD_DIR)/%/$(STA_DATABASE).odb
	@mkdir -p $(@D)
	$(call logged,DATABASE=$< NETLIST=$@ $(ODB_TCL) <(echo 'read_db $$::env(DATABASE)'; \
	  echo 'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $$::env(NETLIST)'),$@.log)

# SESSIONS
# One session for each mode and corner. The arguments are the script, mode,
# corner, SDC files, output folder and any settings that replace the usual.
sta_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

define sta_session
rm -rf $(5); \
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_STAGE=$(STA_STAGE) FLAT_SDC="$(4)" FLAT_OUT=$(5) \
  FLAT_LIBS="$(call sta_libs,$(3))" \
  FLAT_TOP_NETLIST=$(STA_DIR)/corner_turn.v FLAT_PARTITION_NETLIST=$(STA_DIR)/ingress_port.v \
  FLAT_TOP_SPEF=$(BUILD_DIR)/corner_turn/final.spef FLAT_PARTITION_SPEF=$(BUILD_DIR)/ingress_port/final.spef \
  FLAT_UNANNOTATED_LIMIT=$(STA_UNANNOTATED_LIMIT) \
  CLOCK_INSERTION_LIMITS="$(CLOCK_INSERTION_LIMITS)" CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(6) \
  $(STA_RUN) scripts/$(1).tcl > $(5).log 2>&1
endef

# The summary of a session, or the end of its log when it stopped early.
define sta_summary
{ cat $(1)/summary.txt 2>/dev/null || { echo "FAIL no summary, end of $(1).log:"; tail -n 5 $(1).log; }; }
endef

# FLAT TIMING
flat-timing: $(STA_NETLISTS) $(STA_SPEFS) scripts/flat_timing.tcl \
    constraints/corner_turn.func.sdc constraints/corner_turn.shift.sdc
	@rm -f $(STA_DIR)/flat_timing.txt
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  echo "flat-timing: $(mode) $(corner)"; \
	  $(call sta_session,flat_timing,$(mode),$(corner),constraints/corner_turn.$(mode).sdc,$(STA_DIR)/flat_$(mode)_$(corner)) \
	    || status=1; \
	  $(call sta_summary,$(STA_DIR)/flat_$(mode)_$(corner)) >> $(STA_DIR)/flat_timing.txt;)) \
	echo "flat-timing: $$([ $$status = 0 ] && echo PASS || echo FAIL)" >> $(STA_DIR)/flat_timing.txt; \
	cat $(STA_DIR)/flat_timing.txt; \
	exit $$status

# CLOCK TREE
clock-tree: $(STA_NETLISTS) $(STA_SPEFS) scripts/flat_timing.tcl scripts/clock_tree.tcl \
    constraints/corner_turn.func.sdc
	@rm -f $(STA_DIR)/clock_tree.txt
	@status=0; \
	$(foreach corner,slow fast, \
	  echo "clock-tree: $(corner)"; \
	  $(call sta_session,clock_tree,func,$(corner),constraints/corner_turn.func.sdc,$(STA_DIR)/clock_$(corner)) \
	    || status=1; \
	  $(call sta_summary,$(STA_DIR)/clock_$(corner)) >> $(STA_DIR)/clock_tree.txt;) \
	echo "clock-tree: $$([ $$status = 0 ] && echo PASS || echo FAIL)" >> $(STA_DIR)/clock_tree.txt; \
	cat $(STA_DIR)/clock_tree.txt; \
	exit $$status

# FAILING CASES
# Each case must fail, and for the reason given. They run at the slow corner
# in func mode only.
define sta_case
@echo "sta-cases: $(1)"
@if $(call sta_session,$(2),func,slow,$(3),$(STA_DIR)/case_$(1),$(5)); then \
  echo "sta-cases: $(1) passed"; exit 1; \
fi
@grep -m 1 -E '$(4)' $(STA_DIR)/case_$(1).log \
  || { echo "sta-cases: $(1) failed for another reason:"; tail -n 20 $(STA_DIR)/case_$(1).log; exit 1; }
endef

FUNC_SDC := constraints/corner_turn.func.sdc
TIGHT_LIMITS := CLOCK_INSERTION_LIMITS="clk_core 1 clk_half 1 clk_qtr 1" CLOCK_SKEW_LIMIT=0.1

sta-cases: $(STA_NETLISTS) $(STA_SPEFS) scripts/flat_timing.tcl scripts/clock_tree.tcl $(FUNC_SDC) \
    tests/cases/flat_timing_tight_period.sdc tests/cases/clock_tree_scan_mode.sdc
	$(call sta_case,missing_netlist,flat_timing,$(FUNC_SDC),^FAIL missing input,FLAT_TOP_NETLIST=$(STA_DIR)/none.v)
	@awk '/^ *ingress_port u_port3 /{skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' \
	  $(STA_DIR)/corner_turn.v > $(STA_DIR)/corner_turn_without_port3.v
	$(call sta_case,missing_partition,flat_timing,$(FUNC_SDC),^FAIL u_port3 is missing,FLAT_TOP_NETLIST=$(STA_DIR)/corner_turn_without_port3.v)
	$(call sta_case,tight_period,flat_timing,$(FUNC_SDC) tests/cases/flat_timing_tight_period.sdc,^FAIL setup slack of clk_core is -)
	$(call sta_case,scan_mode,clock_tree,$(FUNC_SDC) tests/cases/clock_tree_scan_mode.sdc,^FAIL clk_core reaches no flop)
	$(call sta_case,tight_limits,clock_tree,$(FUNC_SDC),^FAIL insertion delay of clk_core is .* limit 1\.0 ps,$(TIGHT_LIMITS))
	$(if $(STA_SPEFS),$(call sta_case,top_spef_for_partition,flat_timing,$(FUNC_SDC),^FAIL [0-9]+ drivers lack parasitics,FLAT_PARTITION_SPEF=$(BUILD_DIR)/corner_turn/slow.spef))
	@echo "sta-cases: every case failed as expected"

.PHONY: flat-timing clock-tree sta-cases
