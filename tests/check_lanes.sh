#!/bin/bash
# Lanes parameter check
set -u
cd "$(dirname "$0")/.."

files="rtl/isu_pkg.sv $(ls rtl/*.sv | grep -v isu_pkg.sv) models/*.sv"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
failures=0

# Elaborate the partition with one lane count
elaborate() {
  verilator --lint-only -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style -Werror-USERERROR \
    --top-module issue_partition -GLANES="$1" $files "$cells" > /tmp/check_lanes_$1.log 2>&1
}

for lanes in 8 16; do
  if elaborate "$lanes"; then
    echo "check_lanes: LANES=$lanes elaborates, as it must"
  else
    echo "check_lanes: LANES=$lanes was rejected"
    failures=$((failures + 1))
  fi
done

for lanes in 4 12 24; do
  if elaborate "$lanes"; then
    echo "check_lanes: LANES=$lanes elaborates, but only 8 and 16 are legal"
    failures=$((failures + 1))
  else
    echo "check_lanes: LANES=$lanes is rejected, as it must be"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "check_lanes: $failures failed"
  exit 1
fi
echo "check_lanes: every lane count behaved"
