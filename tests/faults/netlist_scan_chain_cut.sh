# deliberate test bug: one scan chain of the partition netlist is cut
# Run from the project root with sh. The scan shift check must fail on it.

port_results=${PCE_PORT_RESULTS:-build/flow/pce_port/results/ihp-sg13g2/pce_port/base}
bad=${FAULT_OUT:-build/faults}/scan_chain_cut
mkdir -p "$bad"

# Tie the scan input of the 1000th scan flop low in a copy of the placed partition
awk '/^ *\.SCD\(/ && ++count == 1000 { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' \
    "$port_results/3_place.v" > "$bad/3_place.v"
if cmp -s "$port_results/3_place.v" "$bad/3_place.v"; then
    echo "fault: fewer than 1000 scan flops to cut"
    exit 1
fi

# Run the check and look for a failed chain
PCE_PORT_RESULTS=$bad SCAN_SHIFT_OUT=$bad/scan_shift sh scripts/scan_shift.sh
if grep -q "^scan: chain [0-9]*: .*fail" "$bad/scan_shift/port/log"; then
    echo "fault: the scan shift check caught the cut chain"
else
    echo "fault: the scan shift check missed the cut chain"
    exit 1
fi
