#!/bin/sh
set -e

build=${BENCH_BUILD:-build/bench}
period=${PERIOD_NS:-8.928}
cases=${*:-"workload reset_por reset_mac reset_pcie reset_mgmt backpressure misaligned placement errors translation frames corners
  bind_wait late_block short_extended drop_order reset_read"}

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module zcp_tb \
  -f tb/files.f -Mdir "$build" >"$build.log" 2>&1 || { tail -30 "$build.log"; exit 1; }

status=0
for name in $cases; do
  start=$(date +%s.%N)
  "$build/Vzcp_tb" +test="$name" +period_ns="$period" >"$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  # Verilator prints its own report after $finish.
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$build/$name.log" | tail -1)
  case "$verdict" in
    "BENCH PASS") ;;
    *) verdict="BENCH FAIL"; status=1 ;;
  esac
  printf '%-14s %-10s %6.2f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -h '^FIGURE' "$build/$name.log" | tr '\n' ' ')"
done
exit $status
