# deliberate test bug: the partition netlist defines another module, so u_port0 to u_port3 do not link
# Run from the project root with sh. The flat timing check must fail on it.

port_results=${PCE_PORT_RESULTS:-build/flow/pce_port/results/ihp-sg13g2/pce_port/base}
top_results=${PCE_TOP_RESULTS:-build/flow/pce_top/results/ihp-sg13g2/pce_top/base}
bad=${FAULT_OUT:-build/faults}/flat_timing_unlinked_partition
mkdir -p "$bad"

# Rename the partition module in a copy of its netlist
sed 's/^module pce_port (/module pce_port_renamed (/' "$port_results/3_place.v" > "$bad/3_place.v"
if cmp -s "$port_results/3_place.v" "$bad/3_place.v"; then
    echo "fault: no pce_port module to rename"
    exit 1
fi

# Run the check and look for the link failure
PCE_CROSS_STAGE=place PCE_LIB_DIR=build/platform/ihp-sg13g2/lib \
    PCE_TOP_NETLIST=$top_results/3_place.v PCE_PORT_NETLIST=$bad/3_place.v \
    sta -no_splash -exit scripts/flat_timing.tcl > "$bad/log" 2>&1
grep '^flat_timing: pce_top\|^FLAT TIMING' "$bad/log"
if grep -qx 'FLAT TIMING FAIL' "$bad/log" && grep -q '^flat_timing: pce_top does not link' "$bad/log"; then
    echo "fault: the flat timing check caught the unlinked partition"
else
    echo "fault: the flat timing check missed the unlinked partition"
    exit 1
fi
