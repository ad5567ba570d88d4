# deliberate test bug: the core reset bypass of the top netlist follows scan_en, not scan_mode
# Run from the project root with sh. Shift still works, so the capture part of
# the scan shift check must be the one that fails.

top_results=${PCE_TOP_RESULTS:-build/flow/pce_top/results/ihp-sg13g2/pce_top/base}
bad=${FAULT_OUT:-build/faults}/reset_bypass_on_scan_en
mkdir -p "$bad"

# Move the select of the core reset mux to scan_en in a copy of the placed top
sed '/\.A0(\\u_core_reset\.synced_rst_n )/,/;/ s/\.S(scan_mode)/.S(scan_en)/' \
    "$top_results/3_place.v" > "$bad/3_place.v"
if cmp -s "$top_results/3_place.v" "$bad/3_place.v"; then
    echo "fault: no core reset mux found to edit"
    exit 1
fi

# Run the check and look for reset pin events in capture alone
PCE_TOP_RESULTS=$bad SCAN_SHIFT_OUT=$bad/scan_shift sh scripts/scan_shift.sh
if grep -q "^scan: fail, 0 reset pin events in shift and [1-9][0-9]* in and after capture" "$bad/scan_shift/top/log"; then
    echo "fault: the scan shift check caught the reset bypass that drops out in capture"
else
    echo "fault: the scan shift check missed the reset bypass that drops out in capture"
    exit 1
fi
