# Matamata-PCE build

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
PYTHON ?= python3

.PHONY: all check model model-check cases bench reset-capture latency port-retry bus-errors-proof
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

# Port token retry bench, at every merge retry delay from 1 to 16 cycles
port-retry:
	sh scripts/port_retry.sh

# Reset synchronizer capture test
reset-capture:
	sh scripts/reset_capture.sh

# Error count against the registers at HEAD, proved by induction
bus-errors-proof:
	bash scripts/bus_errors_proof.sh

# Function checks of both levels
signoff-function:
	$(SIGNOFF) run signoff/pce_port.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/pce_port.function
	$(SIGNOFF) run signoff/pce_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/pce_top.function

# Constraints and taps before routing
signoff-early: ci-place-port synth-top
	$(SIGNOFF) run signoff/pce_port.toml -j $(SIGNOFF_CORES) --early $(PCE_PORT_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/pce_top.toml -j $(SIGNOFF_CORES) --early $(PCE_TOP_RESULTS)/1_synth.v

# The release: both levels to GDS, the clock ECO on them, the ECO's sign-off
# runs and the project's own checks
# Each step runs as soon as its databases are there, in a make of its own
# with its output in build/signoff/steps/STEP.log, and writes pass or fail
# to build/signoff/steps/STEP.status; the target fails at the end if any
# step failed. Run it as make -j2 signoff, so that the partition's ECO and
# checks run beside the top's flow (eight threads each).
PCE_STEPS := build/signoff/steps
PCE_RELEASE_STEPS := latency check-withdrawn check-floorplan-top check-withdrawn-final signoff-eco-port \
	signoff-eco-top xcheck scan-shift flat-timing clock-tree ir-share clock-gating
PCE_STEP_SETTINGS_xcheck = XCHECK_STAGE=6_final $(PCE_ECO_CHECKS)
PCE_STEP_SETTINGS_scan-shift = SCAN_SHIFT_STAGE=6_final $(PCE_ECO_CHECKS)
PCE_STEP_SETTINGS_flat-timing = $(PCE_ECO_CHECKS)
PCE_STEP_SETTINGS_clock-tree = $(PCE_ECO_CHECKS)
PCE_STEP_SETTINGS_ir-share = $(PCE_ECO_CHECKS)
PCE_STEP_SETTINGS_clock-gating = $(PCE_ECO_CHECKS)

$(PCE_STEPS)/%.status: pce-flow-force
	@mkdir -p $(PCE_STEPS)
	@echo "signoff: make $* $(filter %_STAGE=6_final,$(PCE_STEP_SETTINGS_$*)), log in $(PCE_STEPS)/$*.log"
	@if $(MAKE) --no-print-directory $* $(PCE_STEP_SETTINGS_$*) > $(PCE_STEPS)/$*.log 2>&1; \
	then echo pass > $@; else echo fail > $@; fi
	@tail -n 4 $(PCE_STEPS)/$*.log | sed 's/^/signoff: $*: /'
	@echo "signoff: $* `cat $@`"

# What each step waits for
$(PCE_STEPS)/check-withdrawn.status $(PCE_STEPS)/check-floorplan-top.status: $(PCE_TOP_WORK)/place.done
$(PCE_STEPS)/signoff-eco-port.status: $(PCE_ECO_PORT_DONE)
$(PCE_STEPS)/signoff-eco-top.status $(PCE_STEPS)/xcheck.status $(PCE_STEPS)/check-withdrawn-final.status \
	$(PCE_STEPS)/clock-gating.status: $(PCE_ECO_DONE)
$(PCE_STEPS)/scan-shift.status: $(PCE_ECO_DONE) $(PCE_STEPS)/xcheck.status
# The top's lvs takes the partition's own passing run as the partition's
# proof, and a sign-off run empties its folder first, so the two never run
# side by side.
$(PCE_STEPS)/signoff-eco-top.status: $(PCE_STEPS)/signoff-eco-port.status
$(PCE_STEPS)/flat-timing.status $(PCE_STEPS)/clock-tree.status $(PCE_STEPS)/ir-share.status: \
	$(PCE_STEPS)/signoff-eco-port.status $(PCE_STEPS)/signoff-eco-top.status
$(PCE_STEPS)/clock-tree.status: $(PCE_STEPS)/flat-timing.status

signoff: $(addprefix $(PCE_STEPS)/,$(addsuffix .status,$(PCE_RELEASE_STEPS)))
	@failed=""; \
	for step in $(PCE_RELEASE_STEPS); do \
		grep -qx pass $(PCE_STEPS)/$$step.status || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The CI suite
check: model-check reset-capture port-retry signoff-function ci-place-port check-floorplan-port check-withdrawn-port signoff-early \
	clock-gating-test clock-gating-synth power-units-test

# Stamp and drain latency of the partitions
latency:
	sh scripts/latency.sh
