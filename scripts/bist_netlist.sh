#!/bin/bash
# Memory BIST and TAP on the cluster netlist

set -euo pipefail

out_dir=$1
shift
stuck=()
sram_model=models/fakeram7_64x256.sv
# Pick the faulty SRAM model
if [ "${1:-}" = "--stuck" ] || [ "${1:-}" = "--stuck-unexpected" ]; then
  stuck=(+stuck_partition=$2)
  if [ "$1" = "--stuck" ]; then
    stuck+=(+expected_stuck_partition=$2)
  fi
  sram_model=tests/cases/fakeram7_64x256_stuck.sv
  echo "bist: read bit 0 stuck in every 64x256 SRAM of partition $2"
  shift 2
fi
netlists=("$@")
mkdir -p "$out_dir"

# Collect the sources
if [ ${#netlists[@]} -gt 0 ]; then
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "bist: FAIL, netlist $netlist is missing"
      exit 1
    fi
  done
  bash scripts/cell_models.sh "$out_dir/cells.v"
  sources=("${netlists[@]}" "$out_dir/cells.v")
  echo "bist: netlists ${netlists[*]}"
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  sources+=(-v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
  echo "bist: RTL"
fi
echo "bist: SRAM model $sram_model"

# Run BIST through AXI and TAP
log=$out_dir/bist_netlist.log
start=$(date +%s)
if tools/simulate.sh bist_netlist_tb "$log" tests/bist_netlist_tb.sv "${sources[@]}" \
    "$sram_model" models/fakeregfile_64x64.sv "${stuck[@]}"; then
  status=0
else
  status=1
fi
grep '^bist:' "$log" | head -40 || true
echo "bist: simulated in $(( $(date +%s) - start )) s"

if [ $status -eq 0 ] && grep -q '^BIST PASS' "$log"; then
  echo "bist: PASS"
else
  echo "bist: FAIL, see $log"
  exit 1
fi
