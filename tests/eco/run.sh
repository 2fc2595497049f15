#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : directed test of the ECO change with Verilator
# ----------------------------------------------------------------------------
# Usage: tests/eco/run.sh [--unpatched] [build folder], from the repository
# root. ECO_BUILD also sets the build folder.
set -eu

patched=1
if [ "${1:-}" = "--unpatched" ]; then
  patched=0
  shift
fi
if [ "$patched" = 1 ]; then
  build=${1:-${ECO_BUILD:-build/eco/rtl_patched}}
else
  build=${1:-${ECO_BUILD:-build/eco/rtl_unpatched}}
fi
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# Fresh copy of the RTL, patched unless asked otherwise
mkdir -p "$build"
rm -rf "$build/rtl"
cp -r rtl "$build/rtl"
if [ "$patched" = 1 ]; then
  patch -p1 --forward --quiet -d "$build" < tests/eco/rtl.patch || {
    echo "ECO FAIL tests/eco/rtl.patch does not apply to rtl/"
    exit 1
  }
fi

# Kit cells used by the RTL, renamed to the LVT flavour, with the primitives
cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_L\b' "$build"/rtl/*.sv | sort -u || true)
kit=$flow_home/platforms/asap7/verilog/stdcell
: > "$build/cells.v"
for cell in $cells; do
  source_cell=$(echo "$cell" | sed 's/_L$/_R/')
  file=$(grep -l "^module $source_cell\b" "$kit"/*.v | head -n 1 || true)
  if [ -z "$file" ]; then
    echo "ECO FAIL no kit model for $cell"
    exit 1
  fi
  awk -v name="$source_cell" '
    $0 ~ "^module " name "[ (]" { keep = 1 }
    keep                        { print }
    /^endmodule/                { keep = 0 }
  ' "$file" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' >> "$build/cells.v"
done
awk '/^`ifdef _udp_def_/ { keep = 1 } keep { print } /^`endif/ { keep = 0 }' "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v >> "$build/cells.v"

# Build and run. The AHB master of the bench needs Verilator, because Icarus
# has no queues of structures.
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-SPECIFYIGN \
  --top-module tb_eco --Mdir "$build/obj" -o tb_eco \
  tests/eco/tb_eco.sv "$build"/rtl/*.sv tb/shp_ahb_master.sv tb/fakeram_256x128.sv \
  "$build/cells.v" > "$build/build.log" 2>&1 || {
  grep '^%' "$build/build.log" | head -n 20
  echo "ECO FAIL the simulation does not build"
  exit 1
}
status=0
"$build/obj/tb_eco" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" != 0 ]; then
  echo "ECO FAIL the simulation exited with status $status"
  exit 1
fi
grep -q '^ECO PASS' "$build/run.log"
