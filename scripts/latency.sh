#!/bin/sh
# Stamp and drain latency bench
set -e
out=build/latency
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

echo "latency: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module pce_port_latency_tb -Mdir "$out/obj" -o sim \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $(python3 -c "import json; print(' '.join(json.load(open('designs/pce_top.json'))['files']))") \
    tb/pce_port_latency_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

echo "latency: running"
"$out/obj/sim" | tee "$out/log"
grep -q "^LATENCY PASS" "$out/log"
