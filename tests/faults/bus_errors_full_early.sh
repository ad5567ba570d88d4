# deliberate test bug: the full flag of the error count is set one count early, at 32'hFFFF_FFFD
# Run from the project root with sh. The error count proof must fail on it.

bad=${FAULT_OUT:-build/faults}/bus_errors_full_early
mkdir -p "$bad"

# Move the flag's compare down by one in a copy of the registers
sed "s/bus_errors_full <= bus_errors == 32'hFFFF_FFFE;/bus_errors_full <= bus_errors == 32'hFFFF_FFFD;/" \
    rtl/pce_core_registers.sv > "$bad/pce_core_registers.sv"
if cmp -s rtl/pce_core_registers.sv "$bad/pce_core_registers.sv"; then
    echo "fault: no full flag compare found to edit"
    exit 1
fi

# Run the proof and expect it to fail
if BUS_ERRORS_RTL=$bad/pce_core_registers.sv BUS_ERRORS_OUT=$bad/proof bash scripts/bus_errors_proof.sh; then
    echo "fault: the error count proof missed the early flag"
    exit 1
else
    echo "fault: the error count proof caught the early flag"
fi
