#!/bin/bash
# Scan shift through every chain

set -euo pipefail

level=$1
out_dir=$2
shift 2
cut=0
if [ "${1:-}" = "--cut" ]; then
  cut=1
  shift
fi
netlists=("$@")

# Check the inputs
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "scan: FAIL, netlist $netlist is missing"
    exit 1
  fi
done
case $level in
  issue_partition) defines=() ;;
  angolar_isu) defines=(+define+TOP_LEVEL) ;;
  *) echo "scan: FAIL, unknown level $level"; exit 1 ;;
esac
mkdir -p "$out_dir"

# Cut one chain on request
# The thousandth scan flop gets a constant chain input, so every chain element ahead of it is lost.
if [ $cut -eq 1 ]; then
  copy=$out_dir/cut_$(basename "${netlists[0]}")
  awk '/^ SDFH/ {flop++} flop == 1000 && !done && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1;} {print}' \
    "${netlists[0]}" > "$copy"
  echo "scan: cut the chain input of the thousandth scan flop in $copy"
  netlists[0]=$copy
fi

# Count the scan flops
# A partition netlist counts once for every placement.
placements=$(cat "${netlists[@]}" | grep -cE '^ issue_partition ' || true)
flops=0
for netlist in "${netlists[@]}"; do
  count=$(grep -cE '^ (SDFH|DFFASRHQN)' "$netlist" || true)
  if [ "$level" = angolar_isu ] && grep -q '^module issue_partition ' "$netlist"; then
    count=$((count * placements))
  fi
  flops=$((flops + count))
done

# Bound the chain length
max_length=$((flops / 8 + 64))
echo "scan: $level, $flops scan flops, chains of up to $max_length flops looked for"

# Build the cell models
bash scripts/cell_models.sh "$out_dir/cells.v"

# Shift through every chain
log=$out_dir/scan_shift.log
if tools/simulate.sh scan_shift_tb "$log" "${defines[@]}" \
    tests/scan_shift_tb.sv "${netlists[@]}" "$out_dir/cells.v" \
    models/fakeram7_64x256.sv models/fakeregfile_64x64.sv \
    +max_length=$max_length +flops=$flops; then
  status=0
else
  status=1
fi
grep '^scan:' "$log" | grep -v 'cycles shifted' || true

if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$log"; then
  echo "scan: $level PASS"
else
  echo "scan: $level FAIL, see $log"
  exit 1
fi
