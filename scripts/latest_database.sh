#!/bin/bash
# Latest layout of a level

set -euo pipefail

level=$1
first_stage=$2
build=${BUILD:-build}
stages=(1_synth 2_floorplan 3_pdn 4_scan_swap 5_global_place 6_detail_place 7_cts 8_global_route 9_detail_route final/final)

# Walk the stages in order
# A stage older than the one before it is left from an earlier run, so the walk stops there.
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
  if [ ! -f "$file" ] || { [ -n "$previous" ] && [ "$file" -ot "$previous" ]; }; then
    break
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
