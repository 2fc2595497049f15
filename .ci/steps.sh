#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# steps.sh : the checks that every landing runs
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# ----------------------------------------------------------------------------
# Model and unit tests
# ----------------------------------------------------------------------------
step model      python3 -m pytest -q model
step lane       bash tests/lane/run.sh
step reset_x    bash tests/reset/run.sh
step grade      bash tests/grade/run.sh
step outcomes   bash tests/outcomes/run.sh
step both_resets bash tests/both_resets/run.sh
step refusal    bash tests/refusal/run.sh

# ----------------------------------------------------------------------------
# Sign-off: lock, design, bench, coverage, mutants
# ----------------------------------------------------------------------------
step signoff_function signoff run signoff/shp_1100.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
step bench_1000 signoff run signoff/shp.toml --only lock,design,bench --out build/signoff/ci_1000 -j 8

# ----------------------------------------------------------------------------
# Flow through global placement, then its own checks
# ----------------------------------------------------------------------------
step flow_gpl   make gpl
step floorplan  make check-floorplan CHECK_ODB=build/shp/5_gpl.odb
step early      signoff run signoff/shp_1100.toml --early build/shp/5_gpl.odb --out build/signoff/early -j 8

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
