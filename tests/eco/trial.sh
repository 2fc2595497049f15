#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# trial.sh : trial metal-only ECO on the released layout
# ----------------------------------------------------------------------------
# Usage: tests/eco/trial.sh, from the repository root. ECO_START names the
# released routed database without its suffix (default build/shp/11_eco).
set -euo pipefail

eco=build/eco
start=${ECO_START:-build/shp/11_eco}
checks=design,frozen,equiv,rtl,size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

for suffix in odb spef; do
  [ -f "$start.$suffix" ] || { echo "no released database $start.$suffix"; exit 1; }
done

# Patched RTL and its directed test
bash tests/eco/run.sh "$eco/rtl_patched"

python3 - "$eco" <<'PY'
import json, sys
eco = sys.argv[1]
design = json.load(open("design_1100.json"))
design["files"] = [name.replace("rtl/", f"{eco}/rtl_patched/rtl/", 1) for name in design["files"]]
json.dump(design, open(f"{eco}/design.json", "w"), indent=2)
PY

# Netlist of the patched RTL
make --no-print-directory synth BUILD_DIR="$eco/synth" RTL_DIR="$eco/rtl_patched/rtl"

# Change on the spares of the released layout, GDS and views
make --no-print-directory meco BUILD_DIR="$eco/layout" ECO_START="$start" ECO_CHANGE=tests/eco/change.tcl

# Sign-off of the changed layout against the patched RTL
signoff run tests/eco/shp_eco.toml --only "$checks" --out build/signoff/eco -j "${SIGNOFF_CORES:-8}"
