# Checks across the partition and the top

PYTHON ?= python3
CROSS_STA ?= sta
CROSS_OUT ?= build/cross_level
PCE_PORT_SIGNOFF ?= build/signoff/pce_port
PCE_TOP_SIGNOFF ?= build/signoff/pce_top

# Sources of the flat session
# CROSS_STAGE=place times the placed netlists with no parasitics, for work
# before the sign-off runs have left their layouts.
CROSS_STAGE ?= final
CROSS_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
CROSS_MODES ?= func shift
CROSS_TREE_CORNER ?= slow_1p08V_125C
ifeq ($(CROSS_STAGE),place)
CROSS_TOP_NETLIST ?= $(PCE_TOP_RESULTS)/3_place.v
CROSS_PORT_NETLIST ?= $(PCE_PORT_RESULTS)/3_place.v
CROSS_TOP_PARASITICS ?=
CROSS_PORT_PARASITICS ?=
else
CROSS_TOP_NETLIST ?= $(PCE_TOP_SIGNOFF)/layout/final.v
CROSS_PORT_NETLIST ?= $(PCE_PORT_SIGNOFF)/layout/final.v
CROSS_TOP_PARASITICS ?= $(PCE_TOP_SIGNOFF)/parasitics
CROSS_PORT_PARASITICS ?= $(PCE_PORT_SIGNOFF)/parasitics
endif

CROSS_SESSION = PCE_CROSS_STAGE=$(CROSS_STAGE) PCE_LIB_DIR=$(PCE_PLATFORM)/lib \
	PCE_TOP_NETLIST=$(CROSS_TOP_NETLIST) PCE_PORT_NETLIST=$(CROSS_PORT_NETLIST) \
	PCE_TOP_SDC=flow/constraints/pce_top.sdc

.PHONY: flat-timing clock-tree ir-share cross-level

cross-level: flat-timing clock-tree ir-share

# Flat timing, one session for each corner and mode
flat-timing:
	@mkdir -p $(CROSS_OUT)
	@failed=0; sessions=0; \
	for corner in $(CROSS_CORNERS); do \
		for mode in $(CROSS_MODES); do \
			log=$(CROSS_OUT)/flat_timing_$${mode}_$$corner.log; \
			echo "flat-timing: mode $$mode at $$corner, log in $$log"; \
			$(CROSS_SESSION) PCE_MODE=$$mode PCE_CORNER=$$corner \
				PCE_TOP_SPEF=$(if $(CROSS_TOP_PARASITICS),$(CROSS_TOP_PARASITICS)/$$corner.spef) \
				PCE_PORT_SPEF=$(if $(CROSS_PORT_PARASITICS),$(CROSS_PORT_PARASITICS)/$$corner.spef) \
				$(CROSS_STA) -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $$log | \
				grep --line-buffered -E '^(flat_timing|FLAT TIMING)'; \
			sessions=$$((sessions + 1)); \
			grep -qx 'FLAT TIMING PASS' $$log || failed=$$((failed + 1)); \
		done; \
	done; \
	echo "flat-timing: $$failed of $$sessions sessions failed"; \
	[ $$failed -eq 0 ]

# Clock insertion, skew and macro clock advance over the flattened block
CROSS_TREE_LOG = $(CROSS_OUT)/clock_tree.log

clock-tree:
	@mkdir -p $(CROSS_OUT)
	@echo "clock-tree: mode func at $(CROSS_TREE_CORNER), log in $(CROSS_TREE_LOG)"
	@$(CROSS_SESSION) PCE_MODE=func PCE_CORNER=$(CROSS_TREE_CORNER) \
		PCE_TOP_SPEF=$(if $(CROSS_TOP_PARASITICS),$(CROSS_TOP_PARASITICS)/$(CROSS_TREE_CORNER).spef) \
		PCE_PORT_SPEF=$(if $(CROSS_PORT_PARASITICS),$(CROSS_PORT_PARASITICS)/$(CROSS_TREE_CORNER).spef) \
		$(CROSS_STA) -no_splash -exit scripts/clock_tree.tcl 2>&1 | tee $(CROSS_TREE_LOG) | \
		grep --line-buffered -E '^(clock_tree|CLOCK TREE)'; \
	grep -qx 'CLOCK TREE PASS' $(CROSS_TREE_LOG)

# Static IR drop of both levels against the block limit
ir-share:
	$(PYTHON) scripts/ir_share.py $(PCE_PORT_SIGNOFF)/report.json $(PCE_TOP_SIGNOFF)/report.json
