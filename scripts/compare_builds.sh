#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# compare_builds.sh : checkpoints and views of two build folders
# ----------------------------------------------------------------------------
# Usage: scripts/compare_builds.sh OLD_BUILD NEW_BUILD, such as build/shp.
# SPEF files are compared without their *DATE line, and the GDS record by
# record with scripts/gds_compare.py. The exit status is 1 when a file is
# missing or differs beyond those.
set -uo pipefail

old=$1
new=$2
here=$(cd "$(dirname "$0")" && pwd)
status=0

files=(1_synth.v 2_scan.odb 3_floorplan.odb 4_pdn.odb 5_gpl.odb 6_place.odb 6_spares.odb
       7_cts.odb 8_grt.odb 9_route.odb 10_final.odb 10_final.def 10_final.v 10_final.spef
       11_eco.odb 11_eco.def 11_eco.v 11_eco.spef 11_eco.gds scan_chains.txt
       views/shp_top.lef views/shp_top_ss.lib views/shp_top_ff.lib views/shp_top_shift_ss.lib
       views/shp_top_shift_ff.lib views/shp_top_spares.txt views/shp_top_func_ss.sdc
       views/shp_top_func_ff.sdc views/shp_top_func_1000_ss.sdc views/shp_top_func_1000_ff.sdc)

for file in "${files[@]}"; do
  if [ ! -e "$old/$file" ] || [ ! -e "$new/$file" ]; then
    printf '   %-9s  %s\n' missing "$file"
    status=1
  elif cmp -s "$old/$file" "$new/$file"; then
    printf '   %-9s  %s\n' equal "$file"
  elif [[ $file == *.spef ]]; then
    lines=$(diff <(grep -v '^\*DATE' "$old/$file") <(grep -v '^\*DATE' "$new/$file") | grep -c '^[<>]')
    printf '   %-9s  %s (%s diff lines outside *DATE)\n' differs "$file" "$lines"
    [ "$lines" -eq 0 ] || status=1
  elif [[ $file == *.gds ]]; then
    records=$(python3 "$here/gds_compare.py" "$old/$file" "$new/$file") || status=1
    printf '   %-9s  %s (%s)\n' differs "$file" "$records"
  else
    printf '   %-9s  %s\n' differs "$file"
    status=1
  fi
done
exit $status
