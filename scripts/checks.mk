# Netlist simulations of the placed block

XCHECK_STAGE ?= 3_place
SCAN_SHIFT_STAGE ?= 3_place

.PHONY: xcheck scan-shift

# Four-state reset check of the joined netlist
xcheck:
	PCE_PORT_RESULTS=$(PCE_PORT_RESULTS) PCE_TOP_RESULTS=$(PCE_TOP_RESULTS) XCHECK_STAGE=$(XCHECK_STAGE) \
		sh scripts/xcheck.sh

# Scan shift and capture through every chain of both levels
scan-shift:
	PCE_PORT_RESULTS=$(PCE_PORT_RESULTS) PCE_TOP_RESULTS=$(PCE_TOP_RESULTS) SCAN_SHIFT_STAGE=$(SCAN_SHIFT_STAGE) \
		sh scripts/scan_shift.sh
