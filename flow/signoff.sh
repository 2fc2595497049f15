#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh : sign-off command and the project's own measurements
# ----------------------------------------------------------------------------
#
# Usage: flow/signoff.sh BUILD_DIR STAGE [SIGNOFF FLAGS]
# Runs every check of the sign-off command on BUILD_DIR/STAGE.odb and .gds at
# both speed grades, then the project's scripts on the same database and the
# check of the views in BUILD_DIR/views, which make builds from STAGE
# beforehand. Reports go to build/signoff/shp_1100, build/signoff/shp and
# build/signoff/own, and the exit status is non-zero when any of them misses.
set -uo pipefail

build_dir=$1
stage=$2
shift 2
flags=("$@")
cores=${SIGNOFF_CORES:-8}
odb=$build_dir/$stage.odb
spef=$build_dir/$stage.spef
start=$build_dir/3_floorplan.odb
own=build/signoff/own
mkdir -p "$own"

failed=0
run() {
  local name=$1
  shift
  if "$@" > "$own/$name.txt" 2>&1; then
    echo "pass  $name"
  else
    echo "FAIL  $name (build/signoff/own/$name.txt)"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
for level in shp_1100 shp; do
  signoff run signoff/$level.toml -D build="$build_dir" -D stage="$stage" --out build/signoff/$level -j "$cores" "${flags[@]}" \
    || failed=$((failed + 1))
done

# ----------------------------------------------------------------------------
# Own measurements
# ----------------------------------------------------------------------------
or="openroad -no_init -no_splash -exit"
run utilization_start env ODB="$start" $or scripts/utilization.tcl
run utilization_final env ODB="$odb" $or scripts/utilization.tcl
run slvt_share        env ODB="$odb" $or scripts/slvt_share.tcl
run fanout            env ODB="$odb" $or scripts/fanout.tcl
run clock_tree        env ODB="$odb" SPEF_SS="$spef" SPEF_FF="$spef" SPEF_TT="$spef" $or scripts/clock_tree.tcl
run stage_table       env ODB="$odb" SPEF_SS="$spef" OUT="$own/stage_table.rst" $or scripts/stage_table.tcl
run stage_table_1000  env CORE_PERIOD_PS=1000 ODB="$odb" SPEF_SS="$spef" OUT="$own/stage_table_1000.rst" $or scripts/stage_table.tcl
run spares            env ODB="$odb" $or scripts/spare_report.tcl
run east_window       env ODB="$odb" SPEF="$spef" OUT="$own/east_window.txt" COUNT=10 $or scripts/east_window.tcl
run scan_flush        scripts/scan_flush.sh "$odb" "$build_dir/scan_chains.txt"
run reset_x           bash tests/reset/run.sh
run grade             bash tests/grade/run.sh
run outcomes          bash tests/outcomes/run.sh
run refusal           bash tests/refusal/run.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
run view_check        env VIEW_DIR="$build_dir/views" ODB="$odb" SPEF="$spef" $or scripts/view_check.tcl
run lef_compare       make --no-print-directory BUILD_DIR="$build_dir" lef-compare

echo "signoff: $failed failed"
[ "$failed" -eq 0 ]
