# Tondern-CT: RTL, bench, flow and sign-off of ingress_port and corner_turn.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
NUM_THREADS ?= 4
export NUM_THREADS

LEVELS := ingress_port corner_turn

.PHONY: all ci bench mutants early signoff clean-signoff

all: place-ingress_port place-corner_turn

# FLOW STAGES
include flow/flow.mk

# OWN CHECKS
include scripts/sta_checks.mk
include scripts/sim_checks.mk

# FUNCTION CHECKS
bench:
	signoff run signoff/corner_turn.toml -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/corner_turn.toml -j $(NUM_THREADS) --only mutants --out build/signoff/mutants

# EARLY CONSTRAINT CHECKS
early: place-ingress_port synth-corner_turn
	signoff run signoff/ingress_port.toml --early build/ingress_port/place.odb --out build/signoff/early-ingress_port
	signoff run signoff/corner_turn.toml -D partition_views=build/ingress_port/abstract --early build/corner_turn/synth.v --out build/signoff/early-corner_turn

# FULL SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the
# own checks. It takes hours and runs outside CI.
signoff:
	bash scripts/signoff.sh

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SCAN SHIFT
# The shift simulation of each level, and of a chain broken on purpose, which
# must fail. SCAN_STAGE=final simulates the finished databases.
SCAN_STAGE ?= place

scan-shift-ingress_port: $(BUILD_DIR)/ingress_port/$(SCAN_STAGE).odb
	$(ODB_PYTHON) scripts/scan_shift.py --level ingress_port --database $(BUILD_DIR)/ingress_port/$(SCAN_STAGE).odb \
	  --chains $(BUILD_DIR)/ingress_port/scan_chains.txt --out $(BUILD_DIR)/ingress_port/scan_shift
	@if $(ODB_PYTHON) scripts/scan_shift.py --level ingress_port --database $(BUILD_DIR)/ingress_port/$(SCAN_STAGE).odb \
	    --chains $(BUILD_DIR)/ingress_port/scan_chains.txt --out $(BUILD_DIR)/ingress_port/scan_shift_broken \
	    --break-chain 5 > $(BUILD_DIR)/ingress_port/scan_shift_broken.log 2>&1; then \
	  echo "scan-shift: the broken chain passed"; exit 1; \
	fi
	@grep -q '^scan_shift: FAIL 1 chains do not shift, first \[5\]' $(BUILD_DIR)/ingress_port/scan_shift_broken.log
	@echo "scan-shift: the broken chain failed as expected"

scan-shift-corner_turn: $(BUILD_DIR)/corner_turn/$(SCAN_STAGE).odb $(BUILD_DIR)/ingress_port/$(SCAN_STAGE).odb
	$(ODB_PYTHON) scripts/scan_shift.py --level corner_turn --database $(BUILD_DIR)/corner_turn/$(SCAN_STAGE).odb \
	  --chains $(BUILD_DIR)/corner_turn/scan_chains.txt --partition-database $(BUILD_DIR)/ingress_port/$(SCAN_STAGE).odb \
	  --partition-chains $(BUILD_DIR)/ingress_port/scan_chains.txt --out $(BUILD_DIR)/corner_turn/scan_shift
.PHONY: scan-shift-ingress_port scan-shift-corner_turn
