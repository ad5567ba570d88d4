# deliberate test bug: the clock pin of staging bank B is tied low in the partition netlist
# Run from the project root with sh. The clock tree check must fail on it.

port_results=${PCE_PORT_RESULTS:-build/flow/pce_port/results/ihp-sg13g2/pce_port/base}
top_results=${PCE_TOP_RESULTS:-build/flow/pce_top/results/ihp-sg13g2/pce_top/base}
bad=${FAULT_OUT:-build/faults}/clock_tree_macro_clock_cut
mkdir -p "$bad"

# Tie the macro clock low in a copy of the placed partition
awk '/u_staging\.u_bank_b\.u_macro / { sub(/\.A_CLK\([^)]*\)/, ".A_CLK(1'"'"'b0)") } { print }' \
    "$port_results/3_place.v" > "$bad/3_place.v"
if cmp -s "$port_results/3_place.v" "$bad/3_place.v"; then
    echo "fault: no clock pin of staging bank B to tie"
    exit 1
fi

# Run the check and look for the unclocked macro
PCE_CROSS_STAGE=place PCE_LIB_DIR=build/platform/ihp-sg13g2/lib \
    PCE_TOP_NETLIST=$top_results/3_place.v PCE_PORT_NETLIST=$bad/3_place.v \
    sta -no_splash -exit scripts/clock_tree.tcl > "$bad/log" 2>&1
grep '^clock_tree: \(fail\|.*see no clock\)\|^CLOCK TREE' "$bad/log"
if grep -qx 'CLOCK TREE FAIL' "$bad/log" && grep -q 'u_staging.u_bank_b.u_macro has no clock pin that a clock reaches' "$bad/log"; then
    echo "fault: the clock tree check caught the unclocked macro"
else
    echo "fault: the clock tree check missed the unclocked macro"
    exit 1
fi
