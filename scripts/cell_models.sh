#!/bin/bash
# Cell models for netlist simulation

set -euo pipefail

output=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=$(ls $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)

mkdir -p "$(dirname "$output")"
echo "cells: writing $output from the kit's RVT models"

# Keep the primitives once
awk '/^primitive/ {keep = 1} keep {print} /^endprimitive/ {keep = 0}' $kit/asap7sc7p5t_INVBUF_RVT_*.v > "$output"

# Copy every cell for each threshold
# The PDK models RVT alone, and the LVT and SLVT cells have the same functions.
for flavour in R L SL; do
  for source in $sources; do
    awk -v flavour=$flavour '
      /^primitive/ {skip = 1}
      !skip {
        if ($1 == "module") sub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour)
        print
      }
      /^endprimitive/ {skip = 0}' "$source"
  done >> "$output"
done

# Add the physical cells
for flavour in R L SL; do
  for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $cell $flavour
  done
done >> "$output"

echo "cells: $(grep -c '^module' "$output") modules"
