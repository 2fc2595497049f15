#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : reset outcome runs at both grades and lane counts
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || {
  echo "OUTCOMES FAIL no RTL folder ${1:-rtl}"
  exit 1
}
[ $# -gt 0 ] && shift
build="$root/build/outcomes/sim_$(basename "$rtl")"
mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# One model per lane count, two at a time with two threads each
build_model() {
  local lanes=$1
  verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal \
    --top-module shp_outcomes_tb -GLANES="$lanes" \
    --Mdir "$build/obj_lanes$lanes" -o shp_outcomes_tb \
    tb/shp_ahb_master.sv tb/fakeram_256x128.sv tests/grade/icg_model.sv \
    "$rtl"/*.sv tests/outcomes/shp_outcomes_tb.sv \
    > "$build/build_lanes$lanes.log" 2>&1
}

build_model 8 &
build8=$!
build_model 7 &
build7=$!
status8=0
status7=0
wait "$build8" || status8=$?
wait "$build7" || status7=$?
if [ "$status8" -ne 0 ] || [ "$status7" -ne 0 ]; then
  grep -h -E '%Error' "$build"/build_lanes*.log | head -n 20
  echo "OUTCOMES FAIL the simulation does not build"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

names=(core909_lanes8 core1000_lanes8 core909_lanes7 core1000_lanes7)
lanes=(8 8 7 7)
cores=(0.909 1.0 0.909 1.0)

# Plusargs given to this script come first, so they override a run's own
for i in "${!names[@]}"; do
  (
    start=$SECONDS
    status=0
    timeout 300 "$build/obj_lanes${lanes[$i]}/shp_outcomes_tb" "$@" \
      +core_ns="${cores[$i]}" +fab_ns=2.5 \
      > "$build/${names[$i]}.log" 2>&1 || status=$?
    echo "$status $((SECONDS - start))" > "$build/${names[$i]}.status"
  ) &
done
wait

passed=0
failed=0
for name in "${names[@]}"; do
  log="$build/$name.log"
  read -r status seconds < "$build/$name.status"
  grep -E '^(outcomes|case 1|case 2a|case 2b|start):' "$log" | grep -v -E '^case 2a: reset|: FAIL ' | sed 's/^/  /'
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, $seconds s), log in $log"
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "OUTCOMES PASS $passed runs"
else
  echo "OUTCOMES FAIL $failed of $((passed + failed)) runs"
  exit 1
fi
