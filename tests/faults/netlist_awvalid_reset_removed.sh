# deliberate test bug: the axi_awvalid flop of the top netlist loses its reset
# Run from the project root with sh. The four-state check must fail on it.

top_results=${PCE_TOP_RESULTS:-build/flow/pce_top/results/ihp-sg13g2/pce_top/base}
bad=${FAULT_OUT:-build/faults}/awvalid_reset_removed
mkdir -p "$bad"

# Tie the flop's reset pin high in a copy of the placed top
sed '/axi_awvalid\$_DFF[A-Z0-9_]* /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' \
    "$top_results/3_place.v" > "$bad/3_place.v"
if cmp -s "$top_results/3_place.v" "$bad/3_place.v"; then
    echo "fault: no axi_awvalid flop found to edit"
    exit 1
fi

# Run the check and look for the flop's failure
PCE_TOP_RESULTS=$bad XCHECK_OUT=$bad/xcheck sh scripts/xcheck.sh
if grep -q "^xcheck: axi_awvalid low in core reset: [0-9]* of" "$bad/xcheck/log"; then
    echo "fault: the four-state check caught the flop without reset"
else
    echo "fault: the four-state check missed the flop without reset"
    exit 1
fi
