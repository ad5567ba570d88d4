#!/bin/sh
# Port token retry bench
set -e
out=build/port_retry
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

echo "port_retry: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module pce_port_retry_tb -Mdir "$out/obj" -o sim \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $(python3 -c "import json; print(' '.join(json.load(open('designs/pce_port.json'))['files']))") \
    tb/pce_port_retry_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

echo "port_retry: running"
"$out/obj/sim" | tee "$out/log"
grep -q "^RETRY PASS" "$out/log"
