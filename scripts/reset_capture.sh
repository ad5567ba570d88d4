#!/bin/sh
# Reset synchronizer capture test
set -e
out=build/reset_capture
mkdir -p "$out"

echo "reset capture: building"
iverilog -g2012 -o "$out/sim" tb/pce_reset_capture_tb.sv rtl/pce_reset_sync.sv rtl/pce_sync.sv

echo "reset capture: running"
vvp -n "$out/sim" | tee "$out/log"
grep -q "^RESET CAPTURE PASS" "$out/log"
