#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : refused AHB transfers, both grades and lane counts
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-${RTL:-$root/rtl}}" 2>/dev/null && pwd) || {
  echo "REFUSAL FAIL no RTL folder ${1:-${RTL:-rtl}}"
  exit 1
}
build="$root/build/refusal/sim_$(basename "$rtl")"
mkdir -p "$build"
cd "$root"

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || {
    echo "REFUSAL FAIL $tool not found"
    exit 1
  }
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# RTL files in the order of design.json, taken from the given folder
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl/|")
for source in "${sources[@]}"; do
  [ -f "$source" ] || {
    echo "REFUSAL FAIL missing $source"
    exit 1
  }
done

# One model per lane count, built one after the other on two threads
for lanes in 8 7; do
  start=$SECONDS
  rm -f "$build/obj_lanes$lanes/shp_refusal_tb"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
    --top-module shp_refusal_tb -GLANES="$lanes" \
    --Mdir "$build/obj_lanes$lanes" -o shp_refusal_tb \
    tb/fakeram_256x128.sv tests/grade/icg_model.sv "${sources[@]}" \
    tests/refusal/shp_refusal_tb.sv \
    > "$build/build_lanes$lanes.log" 2>&1 || {
    grep -E '%Error' "$build/build_lanes$lanes.log" | head -n 20
    echo "REFUSAL FAIL the simulation does not build (LANES $lanes)"
    exit 1
  }
  echo "built $build/obj_lanes$lanes ($((SECONDS - start)) s)"
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

names=(core909_lanes8 core1000_lanes8 core909_lanes7 core1000_lanes7)
lanes=(8 8 7 7)
cores=(0.909 1.0 0.909 1.0)
passed=0
failed=0

for i in "${!names[@]}"; do
  name=${names[$i]}
  log="$build/$name.log"
  start=$SECONDS
  status=0
  timeout 60 "$build/obj_lanes${lanes[$i]}/shp_refusal_tb" +core_ns="${cores[$i]}" > "$log" 2>&1 || status=$?
  grep -E '^(case [0-9].*address edge|refusal: .*checks)' "$log" | sed 's/^/  /'
  grep -m 8 'BENCH FAIL' "$log" | sed 's/^/  /'
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, $((SECONDS - start)) s), log in $log"
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "REFUSAL PASS $passed runs"
else
  echo "REFUSAL FAIL $failed of $((passed + failed)) runs"
  exit 1
fi
