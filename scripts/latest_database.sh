#!/bin/bash
# Latest layout of a level

set -euo pipefail

level=$1
first_stage=$2
build=${BUILD:-build}
stages=(1_synth 2_floorplan 3_pdn 4_scan_swap 5_global_place 6_detail_place 7_cts 8_global_route 9_detail_route final/final)

# Walk the stages in order
# A stage counts only if its stamp holds the content of the stage before it, so that a database
# left from an earlier run, or one older than its stamp while its stage runs, stops the walk, while
# an unchanged rerun of an earlier stage does not.
declare -A stamp_of=([2_floorplan]=floorplan [3_pdn]=pdn [4_scan_swap]=scan_swap [5_global_place]=global_place
  [6_detail_place]=detail_place [7_cts]=cts [8_global_route]=global_route [9_detail_route]=detail_route)
made_from() {
  local stamp=$1 input=$2
  [ -f "$stamp" ] && [ ! "$file" -ot "$stamp" ] && grep -q "^$(sha256sum "$input" | cut -d' ' -f1)  $input\$" "$stamp"
}
latest=""
previous=""
counting=0
for stage in "${stages[@]}"; do
  if [ "$stage" = "$first_stage" ]; then
    counting=1
  fi
  file=$build/$level/$stage.odb
  if [ "$stage" = 1_synth ]; then
    file=$build/$level/1_synth.v
  fi
  if [ ! -f "$file" ]; then
    break
  fi
  if [ -n "$previous" ]; then
    if [ "$stage" = final/final ]; then
      eco=$build/$level/10_eco.odb
      made_from "$build/$level/stamps/eco" "$previous" && made_from "$build/$level/stamps/final" "$eco" || break
    else
      made_from "$build/$level/stamps/${stamp_of[$stage]}" "$previous" || break
    fi
  fi
  previous=$file
  if [ $counting -eq 1 ]; then
    latest=$file
  fi
done
if [ -z "$latest" ]; then
  echo "layout: FAIL, $level has no layout from $first_stage on in $build/$level" >&2
  exit 1
fi

# Insist on the final layout when asked
if [ "${FINAL:-0}" = 1 ] && [ "$latest" != "$build/$level/final/final.odb" ]; then
  echo "layout: FAIL, the final layout of $level is asked for, and the latest in $build/$level is $latest" >&2
  exit 1
fi
echo "$latest"
