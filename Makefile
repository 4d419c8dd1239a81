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
	signoff run signoff/corner_turn.toml --early build/corner_turn/synth.v --out build/signoff/early-corner_turn

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
