#!/bin/bash
# Build the top-level testbench once and run it
#
# Usage: tb/run_bench.sh [RUN...]   (every run when none is named)

set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
all_runs=(workload overload runts filter long sof_abort errors ring_full core_reset ring_reset registers cases)
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${all_runs[@]}")
fi

# Build with the kit's SRAM and clock gate models
mkdir -p $out
echo "building the bench in $out"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique +define+FUNCTIONAL \
    -Itb --top-module pce_tb -Mdir $out/obj -o pce_tb \
    tb/pce_tb_pkg.sv tb/pce_tb.sv rtl/*.sv \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v > $out/build.log 2>&1; then
  grep -m 10 "%Error" $out/build.log
  echo "build failed, see $out/build.log"
  exit 1
fi

# Run each, as sign-off does, with the core clock period last
failed=0
total=0
printf "%-12s %-6s %8s %10s\n" run verdict seconds cycles
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s%N)
  $out/obj/pce_tb +verilator+seed+1 +test=$run +period_ns=7.5 > $log 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$((total + milliseconds))
  cycles=$(sed -n 's/^FIGURE cycles //p' $log | tail -n 1)
  verdict=$(grep -v -E '^- |^FIGURE ' $log | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-12s %-6s %8s %10s\n" $run $verdict $(printf "%d.%03d" $((milliseconds / 1000)) $((milliseconds % 1000))) "${cycles:--}"
  if [ $verdict = FAIL ]; then
    grep -m 5 "ERROR\|BENCH FAIL\|%Error" $log | sed 's/^/    /'
  fi
done
echo "total $((total / 1000)).$(printf %03d $((total % 1000))) s, $failed of ${#runs[@]} runs failed"
[ $failed -eq 0 ]
