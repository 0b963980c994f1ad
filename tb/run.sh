#!/usr/bin/env bash
# Builds the bench once with Verilator and runs every test; a test passes when its last line is BENCH PASS
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${VPU_TB_BUILD:-/var/cache/vpu-build/tb}
period=${PERIOD_NS:-0.889}
package=${VPU_TB_PACKAGE:-rtl/vpu_pkg.sv}
cases=${VPU_TB_CASES:-tests/cases}
# Macros for the RTL and the bench alike, e.g. VPU_TB_DEFINES="VPU_REVISION=1" for the base layout
defines=""
for define in ${VPU_TB_DEFINES:-}; do
  defines="$defines -D$define"
done
mkdir -p "$build"
cd "$root"

if [ "${SKIP_CASES:-0}" != 1 ]; then
  python3 model/selftest.py || exit 1
  python3 model/make_cases.py || exit 1
fi

files="$package $(ls rtl/*.sv | grep -v vpu_pkg.sv) tb/models/*.v tb/vpu_tb.sv"
if [ "${SKIP_BUILD:-0}" != 1 ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module vpu_tb \
    -j 4 $defines --Mdir "$build/obj" -o vpu_tb $files > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "build failed"; exit 1; }
fi

runs=(
  "+test=regs"
  "+test=ops"
  "+test=exchange"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=core_reset"
  "+test=ahb_reset"
  "+test=contention"
  "+test=workload"
  "+test=hazards"
  "+test=events"
  "+test=corners"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/vpu_tb" $run +period_ns=$period +cases="$cases" > "$build/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$build/$name.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    passed=$((passed + 1))
    printf '%-28s PASS %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.1f s\n' "$name" "$seconds"
  fi
  grep '^FIGURE' "$build/$name.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
