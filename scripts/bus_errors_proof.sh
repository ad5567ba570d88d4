#!/bin/bash
# Error count equivalence proof
set -eu
here=tests/bus_errors_proof
revised=${BUS_ERRORS_RTL:-rtl/pce_core_registers.sv}
out=${BUS_ERRORS_OUT:-build/bus_errors_proof}
rm -rf "$out"
mkdir -p "$out"

# Take the registers as at the reference under another module name
reference=${BUS_ERRORS_REFERENCE:-111b531}
echo "bus errors proof: reference from $reference, revised from $revised"
git show "$reference:rtl/pce_core_registers.sv" |
    sed 's/^module pce_core_registers\b/module pce_core_registers_head/' > "$out/pce_core_registers_head.sv"
grep -q "^module pce_core_registers_head " "$out/pce_core_registers_head.sv"

# Stop on a reference that already has the full flag
# Such a reference compares the revised count with itself and proves nothing.
if grep -q "bus_errors_full" "$out/pce_core_registers_head.sv"; then
    echo "BUS ERRORS PROOF FAIL, the reference $reference already has the full flag"
    exit 1
fi
cp "$revised" "$out/pce_core_registers.sv"
cp "$here/bus_errors_equiv.sv" "$here/bus_errors_proof.sby" "$out/"

# Prove by induction
echo "bus errors proof: running sby"
start=$(date +%s)
status=0
(cd "$out" && sby -f bus_errors_proof.sby) > "$out/sby.log" 2>&1 || status=$?
echo "bus errors proof: sby finished in $(( $(date +%s) - start )) s with exit code $status"
grep -E "summary|Assert failed|DONE" "$out/sby.log" || true

if [ "$status" -eq 0 ] && grep -q "^PASS" "$out/bus_errors_proof/status"; then
    echo "BUS ERRORS PROOF PASS"
else
    echo "BUS ERRORS PROOF FAIL, see $out/sby.log"
    exit 1
fi
