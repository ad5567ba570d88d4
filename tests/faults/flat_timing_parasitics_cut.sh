# deliberate test bug: every other net of the partition parasitics is deleted
# Run from the project root with sh. The flat timing check must fail on it.

port_results=${PCE_PORT_RESULTS:-build/flow/pce_port/results/ihp-sg13g2/pce_port/base}
top_results=${PCE_TOP_RESULTS:-build/flow/pce_top/results/ihp-sg13g2/pce_top/base}
platform=build/platform/ihp-sg13g2
bad=${FAULT_OUT:-build/faults}/flat_timing_parasitics_cut
mkdir -p "$bad"

# Estimate the parasitics of both placed levels
for level in port top; do
    eval results=\$${level}_results
    echo "fault: estimating the parasitics of the placed pce_$level"
    cat > "$bad/estimate.tcl" <<TCL
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
if {[file exists $port_results/pce_port_slow.lib]} { read_liberty $port_results/pce_port_slow.lib }
read_db $results/3_place.odb
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $bad/pce_$level.spef
TCL
    openroad -no_init -threads 4 -exit "$bad/estimate.tcl" > "$bad/estimate_$level.log" 2>&1
    if [ ! -s "$bad/pce_$level.spef" ]; then
        echo "fault: no parasitics for pce_$level, see $bad/estimate_$level.log"
        exit 1
    fi
done

# Delete every other net of the partition file
awk '/^\*D_NET/ { net++; skip = net % 2 } !skip { print } skip && /^\*END/ { skip = 0 }' \
    "$bad/pce_port.spef" > "$bad/pce_port_cut.spef"

# Run the check with the whole and with the cut partition file
status=0
for file in pce_port pce_port_cut; do
    PCE_CROSS_STAGE=place PCE_LIB_DIR=$platform/lib \
        PCE_TOP_NETLIST=$top_results/3_place.v PCE_PORT_NETLIST=$port_results/3_place.v \
        PCE_TOP_SPEF=$bad/pce_top.spef PCE_PORT_SPEF=$bad/$file.spef \
        sta -no_splash -exit scripts/flat_timing.tcl > "$bad/$file.log" 2>&1
    echo "fault: partition parasitics $file.spef"
    grep '^flat_timing: \(parasitics\|unannotated\)' "$bad/$file.log"
done
if grep -q 'have no or partial parasitics' "$bad/pce_port.log"; then
    echo "fault: the whole parasitics already fail, so the cut proves nothing"
    status=1
fi
if grep -qx 'FLAT TIMING FAIL' "$bad/pce_port_cut.log" && grep -q 'have no or partial parasitics' "$bad/pce_port_cut.log"; then
    echo "fault: the flat timing check caught the cut parasitics"
else
    echo "fault: the flat timing check missed the cut parasitics"
    status=1
fi
exit $status
