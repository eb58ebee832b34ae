#!/bin/bash
# Netlist of a level's latest layout

set -euo pipefail

level=$1
first_stage=$2
netlist=$3
latest=$(bash scripts/latest_database.sh "$level" "$first_stage")

# Take the final netlist, or write one from the latest layout
mkdir -p "$(dirname "$netlist")"
final_netlist=$(dirname "$latest")/$level.v
if [[ $latest == */final/final.odb ]]; then
  if [ ! -s "$final_netlist" ] || [ "$final_netlist" -ot "$latest" ]; then
    echo "netlist: FAIL, the final netlist $final_netlist is missing or older than $latest"
    exit 1
  fi
  cp "$final_netlist" "$netlist"
elif [[ $latest == *.v ]]; then
  cp "$latest" "$netlist"
else
  DATABASE=$latest NETLIST=$netlist $PLACE_AND_ROUTE scripts/write_netlist.tcl > "$netlist.log" 2>&1 \
    || { tail -5 "$netlist.log"; echo "netlist: FAIL, no netlist from $latest"; exit 1; }
fi
echo "$latest" > "$netlist.source"
echo "netlist: $level from $latest"
