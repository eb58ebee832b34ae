#!/bin/bash
# Netlist of a level's latest layout

set -euo pipefail

level=$1
first_stage=$2
netlist=$3
latest=$(bash scripts/latest_database.sh "$level" "$first_stage")

# Write the netlist
mkdir -p "$(dirname "$netlist")"
if [[ $latest == *.v ]]; then
  cp "$latest" "$netlist"
else
  DATABASE=$latest NETLIST=$netlist $PLACE_AND_ROUTE scripts/write_netlist.tcl > "$netlist.log" 2>&1 \
    || { tail -5 "$netlist.log"; echo "netlist: FAIL, no netlist from $latest"; exit 1; }
fi
echo "$latest" > "$netlist.source"
echo "netlist: $level from $latest"
