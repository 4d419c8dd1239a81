# Read after flow/flow.mk, which gives BUILD_DIR, the kit's libraries and the flow's rules.
SIM_DIR ?= $(BUILD_DIR)/sim
SIM_THREADS ?= 2

# LIMITS
# Starting utilization is 53% to the whole percent.
UTILIZATION_MIN ?= 52.5
UTILIZATION_MAX ?= 53.5
SLVT_MAX ?= 35
IDLE_RATIO_MAX ?= 15

# The placed levels stand in until the routed ones and their SPEF exist.
POWER_DB_ingress_port ?= $(BUILD_DIR)/ingress_port/place.odb
POWER_DB_corner_turn ?= $(BUILD_DIR)/corner_turn/place.odb
POWER_SPEF_ingress_port ?=
POWER_SPEF_corner_turn ?=
PARTITION_TYPICAL_LIB := $(BUILD_DIR)/ingress_port/views/ingress_port_typical.lib

SIM_COMMON := scripts/sim_common.py tb/fakeram_256x128.sv $(call design_files,corner_turn)

.PHONY: four-state clock-phase utilization vt-mix idle-power sim-checks sim-checks-failing

sim-checks: four-state clock-phase utilization vt-mix idle-power

# SIMULATIONS
four-state: $(SIM_COMMON) scripts/sim_four_state.py tb/sim_four_state_tb.sv
	$(PYTHON) scripts/sim_four_state.py --build $(SIM_DIR)/four_state

clock-phase: $(SIM_COMMON) scripts/sim_clock_phase.py tb/sim_clock_phase_tb.sv
	$(PYTHON) scripts/sim_clock_phase.py --build $(SIM_DIR)/clock_phase

# LAYOUT FIGURES
define layout_checks
utilization-$(1): $(BUILD_DIR)/$(1)/place.odb scripts/utilization.py
	$(ODB_PYTHON) scripts/utilization.py $$< --min $(UTILIZATION_MIN) --max $(UTILIZATION_MAX)

vt-mix-$(1): $(BUILD_DIR)/$(1)/place.odb scripts/vt_mix.py
	$(ODB_PYTHON) scripts/vt_mix.py $$< --max-slvt $(SLVT_MAX)

.PHONY: utilization-$(1) vt-mix-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call layout_checks,$(level))))

utilization: $(foreach level,$(LEVELS),utilization-$(level))
vt-mix: $(foreach level,$(LEVELS),vt-mix-$(level))

# IDLE POWER
# The top's figure is flat: its own cells and the four partitions.
POWER_INPUTS := $(SIM_COMMON) scripts/idle_power.py scripts/idle_power.tcl tb/sim_power_tb.sv \
  tb/corner_turn_tb.sv tests/cases/workload_stimulus.memh

idle-power: idle-power-ingress_port idle-power-corner_turn

idle-power-ingress_port: $(POWER_DB_ingress_port) $(POWER_SPEF_ingress_port) $(POWER_INPUTS)
	$(PYTHON) scripts/idle_power.py --level ingress_port --database $(POWER_DB_ingress_port) \
	  $(if $(POWER_SPEF_ingress_port),--spef $(POWER_SPEF_ingress_port)) --max-ratio $(IDLE_RATIO_MAX) \
	  --threads $(SIM_THREADS) --build $(SIM_DIR)/idle_power/ingress_port

idle-power-corner_turn: idle-power-ingress_port $(POWER_DB_corner_turn) $(POWER_SPEF_corner_turn) \
    $(PARTITION_TYPICAL_LIB) $(POWER_INPUTS)
	$(PYTHON) scripts/idle_power.py --level corner_turn --database $(POWER_DB_corner_turn) \
	  $(if $(POWER_SPEF_corner_turn),--spef $(POWER_SPEF_corner_turn)) --macro-lib $(PARTITION_TYPICAL_LIB) \
	  --partition-result $(SIM_DIR)/idle_power/ingress_port/result.json --max-ratio $(IDLE_RATIO_MAX) \
	  --threads $(SIM_THREADS) --build $(SIM_DIR)/idle_power/corner_turn

.PHONY: idle-power-ingress_port idle-power-corner_turn

# FAILING CASES
# Each check must end with a miss (exit 1), not pass and not break (exit 2).
define expect_miss
	@mkdir -p $(SIM_DIR)/failing
	@status=0; $(2) > $(SIM_DIR)/failing/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -n 20 $(SIM_DIR)/failing/$(1).log; echo "sim-checks: $(1) exited $$status, not 1"; exit 1; \
	fi
	@grep -q '$(3)' $(SIM_DIR)/failing/$(1).log || { echo "sim-checks: $(1) failed without '$(3)'"; exit 1; }
	@echo "sim-checks: $(1) failed as it must"
endef

sim-checks-failing: $(SIM_COMMON) scripts/sim_four_state.py tb/sim_four_state_tb.sv scripts/sim_clock_phase.py \
    tb/sim_clock_phase_tb.sv $(BUILD_DIR)/ingress_port/place.odb scripts/utilization.py scripts/vt_mix.py \
    scripts/idle_power.py scripts/idle_power.tcl $(POWER_DB_ingress_port) \
    $(SIM_DIR)/idle_power/ingress_port/workload.saif
	$(call expect_miss,four_state_axi_address_held,$(PYTHON) scripts/sim_four_state.py \
	  --build $(SIM_DIR)/failing/four_state --mutant axi_address_held,MISS axi_awready unknown)
	$(call expect_miss,four_state_skid_out_valid,$(PYTHON) scripts/sim_four_state.py \
	  --build $(SIM_DIR)/failing/four_state --mutant skid_out_valid,NOT READY 64 clk_qtr cycles after rst_n)
	$(call expect_miss,clock_phase_half_inverted,$(PYTHON) scripts/sim_clock_phase.py \
	  --build $(SIM_DIR)/failing/clock_phase --mutant half_inverted,MISS clk_half)
	$(call expect_miss,clock_phase_sync_phase,$(PYTHON) scripts/sim_clock_phase.py \
	  --build $(SIM_DIR)/failing/clock_phase --mutant sync_phase,MISS clk_qtr)
	$(call expect_miss,clock_phase_sync_stops,$(PYTHON) scripts/sim_clock_phase.py \
	  --build $(SIM_DIR)/failing/clock_phase --mutant sync_stops,MISS phase mark)
	$(call expect_miss,clock_phase_falling_edge,$(PYTHON) scripts/sim_clock_phase.py \
	  --build $(SIM_DIR)/failing/clock_phase --mutant falling_edge,rose off a clk_core rising edge)
	$(call expect_miss,utilization_low_limit,$(ODB_PYTHON) scripts/utilization.py \
	  $(BUILD_DIR)/ingress_port/place.odb --min 0 --max 50,utilization: FAIL)
	$(ODB_PYTHON) scripts/vt_mix.py $(BUILD_DIR)/ingress_port/place.odb --max-slvt $(SLVT_MAX) \
	  --swap-share 0.5 --output $(SIM_DIR)/failing/vt_mix_slvt.odb > $(SIM_DIR)/failing/vt_mix_swap.log 2>&1
	$(call expect_miss,vt_mix_swapped,$(ODB_PYTHON) scripts/vt_mix.py $(SIM_DIR)/failing/vt_mix_slvt.odb \
	  --max-slvt $(SLVT_MAX),vt-mix: FAIL)
	$(call expect_miss,idle_power_busy_idle,$(PYTHON) scripts/idle_power.py --database $(POWER_DB_ingress_port) \
	  --max-ratio $(IDLE_RATIO_MAX) --threads $(SIM_THREADS) --build $(SIM_DIR)/failing/idle_power \
	  --workload-activity $(SIM_DIR)/idle_power/ingress_port/workload.saif \
	  --idle-activity $(SIM_DIR)/idle_power/ingress_port/workload.saif,idle-power: FAIL)

$(SIM_DIR)/idle_power/ingress_port/workload.saif:
	@echo "sim-checks: $@ comes from make idle-power-ingress_port, which has not run"; exit 1
