#!/bin/bash
# Control outputs after reset from an unknown state

set -euo pipefail

level=$1
out_dir=$2
shift 2
drop_file=""
drop_text=""
if [ "${1:-}" = "--drop" ]; then
  drop_file=$2
  drop_text=$3
  shift 3
fi
netlists=("$@")

case $level in
  issue_partition) defines=() ;;
  angolar_isu) defines=(+define+TOP_LEVEL) ;;
  *) echo "reset: FAIL, unknown level $level"; exit 1 ;;
esac
mkdir -p "$out_dir"

# Collect the sources
if [ ${#netlists[@]} -gt 0 ]; then
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "reset: FAIL, netlist $netlist is missing"
      exit 1
    fi
  done
  bash scripts/cell_models.sh "$out_dir/cells.v"
  sources=("${netlists[@]}" "$out_dir/cells.v")
  echo "reset: $level netlist ${netlists[*]}"
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  sources+=(-v "$cells")
  echo "reset: $level RTL"
fi

# Drop one source line
if [ -n "$drop_file" ]; then
  copy=$out_dir/$(basename "$drop_file")
  awk -v text="$drop_text" '!done && index($0, text) {done = 1; next} {print}' "$drop_file" > "$copy"
  if cmp -s "$drop_file" "$copy"; then
    echo "reset: FAIL, '$drop_text' is not in $drop_file"
    exit 1
  fi
  echo "reset: dropped '$drop_text' from a copy of $drop_file"
  for i in "${!sources[@]}"; do
    if [ "${sources[$i]}" = "$drop_file" ]; then
      sources[$i]=$copy
    fi
  done
fi

# Simulate the reset
log=$out_dir/reset_x.log
if tools/simulate.sh reset_x_tb "$log" "${defines[@]}" tests/reset_x_tb.sv "${sources[@]}" \
    models/fakeram7_64x256.sv models/fakeregfile_64x64.sv; then
  status=0
else
  status=1
fi
grep '^reset:' "$log" || true

if [ $status -eq 0 ] && grep -q '^RESET PASS' "$log"; then
  echo "reset: $level PASS"
else
  echo "reset: $level FAIL, see $log"
  exit 1
fi
