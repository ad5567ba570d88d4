# deliberate test bug: the partition parasitics are read for an instance that the top lacks
# Run from the project root with sh. The flat timing check must fail on it.

port_results=${PCE_PORT_RESULTS:-build/flow/pce_port/results/ihp-sg13g2/pce_port/base}
top_results=${PCE_TOP_RESULTS:-build/flow/pce_top/results/ihp-sg13g2/pce_top/base}
bad=${FAULT_OUT:-build/faults}/flat_timing_missing_instance
mkdir -p "$bad"

# Name u_port4 among the partition instances, then leave u_port3 out
status=0
for instances in "u_port0 u_port1 u_port2 u_port3 u_port4" "u_port0 u_port1 u_port2"; do
    echo "fault: partition instances $instances"
    PCE_CROSS_STAGE=place PCE_LIB_DIR=build/platform/ihp-sg13g2/lib \
        PCE_TOP_NETLIST=$top_results/3_place.v PCE_PORT_NETLIST=$port_results/3_place.v \
        PCE_PORT_INSTANCES="$instances" \
        sta -no_splash -exit scripts/flat_timing.tcl > "$bad/log" 2>&1
    grep '^flat_timing: \(partition\|pce_top\)\|^FLAT TIMING' "$bad/log"
    if grep -qx 'FLAT TIMING FAIL' "$bad/log" && grep -q "u_port4 is not in pce_top\|places 4 partitions" "$bad/log"; then
        echo "fault: the flat timing check caught the wrong instance list"
    else
        echo "fault: the flat timing check missed the wrong instance list"
        status=1
    fi
done
exit $status
