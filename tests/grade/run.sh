#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : reset and configuration runs at both grades' clocks
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/grade"
mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal \
  --top-module shp_grade_tb --Mdir "$build/obj" -o shp_grade_tb \
  tb/shp_ref_pkg.sv tb/shp_ahb_master.sv tb/fakeram_256x128.sv \
  tests/grade/icg_model.sv rtl/*.sv tests/grade/shp_grade_tb.sv \
  > "$build/build.log" 2>&1 || {
  grep -E '%Error' "$build/build.log" | head -n 20
  echo "GRADE FAIL the simulation does not build"
  exit 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0

run() {
  local name=$1
  shift
  local log="$build/$name.log"
  local start=$SECONDS
  local status=0
  timeout 300 "$build/obj/shp_grade_tb" "$@" > "$log" 2>&1 || status=$?
  grep -E '^(grade|config|core reset|fabric reset|both resets|coverage|checked|read port|first copies|GRADE)' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && grep -q '^GRADE PASS$' "$log" && ! grep -q 'GRADE FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, $((SECONDS - start)) s), log in $log"
  fi
}

# The 1.1 GHz grade, then the 1.0 GHz grade, each with ideal synchronizers and
# with every synchronizer one edge late. Plusargs given to this script come
# first, so they override a run's own.
run core909       "$@" +core_ns=0.909 +fab_ns=2.5 +core_reset_cycles=17 +fab_reset_cycles=4
run core909_slow  "$@" +core_ns=0.909 +fab_ns=2.5 +core_reset_cycles=17 +fab_reset_cycles=4 +slow_sync=1
run core1000      "$@" +core_ns=1.0   +fab_ns=2.5 +core_reset_cycles=16 +fab_reset_cycles=4
run core1000_slow "$@" +core_ns=1.0   +fab_ns=2.5 +core_reset_cycles=16 +fab_reset_cycles=4 +slow_sync=1

if [ "$failed" -eq 0 ]; then
  echo "GRADE PASS $passed runs"
else
  echo "GRADE FAIL $failed of $((passed + failed)) runs"
  exit 1
fi
