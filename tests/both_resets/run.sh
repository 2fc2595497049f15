#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : AHB transfers under one and both resets, both grades
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || {
  echo "BOTH RESETS FAIL no RTL folder ${1:-rtl}"
  exit 1
}
build="$root/build/both_resets/sim_$(basename "$rtl")"
mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# RTL files in the order of design.json, taken from the given folder
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl/|")

start=$SECONDS
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
  --top-module shp_both_resets_tb --Mdir "$build/obj" -o shp_both_resets_tb \
  tb/fakeram_256x128.sv tests/grade/icg_model.sv "${sources[@]}" \
  tests/both_resets/shp_both_resets_tb.sv \
  > "$build/build.log" 2>&1 || {
  grep -E '%Error' "$build/build.log" | head -n 20
  echo "BOTH RESETS FAIL the simulation does not build"
  exit 1
}
echo "built $build/obj ($((SECONDS - start)) s)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0

for period in 1.0 0.909; do
  name="core$period"
  log="$build/$name.log"
  start=$SECONDS
  status=0
  timeout 60 "$build/obj/shp_both_resets_tb" +period_ns="$period" > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, $((SECONDS - start)) s), log in $log"
    grep -m 1 'BENCH FAIL' "$log" | sed 's/^/  /'
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "BOTH RESETS PASS $passed runs"
else
  echo "BOTH RESETS FAIL $failed of $((passed + failed)) runs"
  exit 1
fi
