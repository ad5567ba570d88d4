# Matamata-PCE build

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
PYTHON ?= python3

.PHONY: all check model model-check cases bench reset-capture latency
.PHONY: signoff-function signoff-early signoff

all: check

include flow/flow.mk
include scripts/cross_level.mk
include scripts/checks.mk

# Reference model, its unit tests and its cases
model-check:
	$(PYTHON) -m unittest discover -s tests/model
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -x __pycache__ -x "*.v" tests/cases build/cases
	$(PYTHON) model/pce_model.py --check tests/cases/*.frames

# Protocol models, outside CI
model:
	bash model/run_models.sh

# Sign-off bench on the RTL, for quick work
bench:
	bash tb/run_bench.sh

# Reset synchronizer capture test
reset-capture:
	sh scripts/reset_capture.sh

# Function checks of both levels
signoff-function:
	$(SIGNOFF) run signoff/pce_port.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/pce_port.function
	$(SIGNOFF) run signoff/pce_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/pce_top.function

# Constraints and taps before routing
signoff-early: ci-place-port synth-top
	$(SIGNOFF) run signoff/pce_port.toml -j $(SIGNOFF_CORES) --early $(PCE_PORT_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/pce_top.toml -j $(SIGNOFF_CORES) --early $(PCE_TOP_RESULTS)/1_synth.v

# Both levels to GDS, their sign-off runs and the project's own checks
# Every step runs, and the target fails at the end if any of them failed.
signoff: $(PCE_PORT_WORK)/views.done $(PCE_TOP_WORK)/eco.done
	@failed=""; \
	for step in signoff-port signoff-top check-withdrawn check-floorplan-top latency \
			"xcheck XCHECK_STAGE=6_final" "scan-shift SCAN_SHIFT_STAGE=6_final" \
			flat-timing clock-tree ir-share; do \
		echo "signoff: make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The CI suite
check: model-check reset-capture signoff-function ci-place-port check-floorplan-port check-withdrawn-port signoff-early

# Stamp and drain latency of the partitions
latency:
	sh scripts/latency.sh
