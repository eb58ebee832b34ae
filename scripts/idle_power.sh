#!/bin/bash
# Idle against full-load standard-cell power

set -euo pipefail

out_dir=$1
top_netlist=$2
partition_netlist=$3
limit_pct=15
mkdir -p "$out_dir"

# Find the source layouts
for netlist in "$top_netlist" "$partition_netlist"; do
  if [ ! -s "$netlist" ] || [ ! -s "$netlist.source" ]; then
    echo "power: FAIL, netlist $netlist or its source note is missing"
    exit 1
  fi
done
top_database=$(cat "$top_netlist.source")
partition_database=$(cat "$partition_netlist.source")
echo "power: top from $top_database, partition from $partition_database"

# Dump the activity of both runs
bash scripts/cell_models.sh "$out_dir/cells.v"
# The probes reach into the RTL's hierarchy, which the netlists do not keep
bench=(tb/isu_model.sv $(ls tb/*.sv | grep -v -e isu_model.sv -e isu_probes.sv))
for run in workload idle; do
  tools/simulate.sh angolar_isu_tb,power_dump "$out_dir/$run.log" tests/power_dump.sv "${bench[@]}" \
    "$top_netlist" "$partition_netlist" "$out_dir/cells.v" models/fakeram7_64x256.sv models/fakeregfile_64x64.sv \
    +test=$run +period_ns=0.909 +dump_file="$out_dir/$run.vcd" \
    || { tail -5 "$out_dir/$run.log"; echo "power: FAIL, the $run run stopped"; exit 1; }
  if ! grep -q '^BENCH PASS' "$out_dir/$run.log"; then
    grep -m3 'BENCH FAIL' "$out_dir/$run.log" || true
    echo "power: FAIL, the $run run did not pass on the netlist"
    exit 1
  fi
  grep "^FIGURE ${run}_" "$out_dir/$run.log"
done

# Read the power of each window
# The typical corner needs the partition's typical view, which the flow writes with the final views.
corner=typical
if [ ! -f "${BUILD:-build}/issue_partition/views/issue_partition_typical.lib" ]; then
  corner=slow
fi
echo "power: $corner corner for both levels"
for run in workload idle; do
  begin_ns=$(awk -v name=${run}_start_ns '$1 == "FIGURE" && $2 == name {print $3}' "$out_dir/$run.log")
  end_ns=$(awk -v name=${run}_end_ns '$1 == "FIGURE" && $2 == name {print $3}' "$out_dir/$run.log")
  for level in issue_partition angolar_isu; do
    if [ $level = angolar_isu ]; then
      database=$top_database
      scope=angolar_isu_tb/dut
    else
      database=$partition_database
      scope=angolar_isu_tb/dut/u_partition0
    fi
    if [[ $database != *.odb ]]; then
      echo "power: FAIL, $level is not placed yet ($database), so its power cannot be read"
      exit 1
    fi
    env CORNER=$corner LEVEL=$level BUILD_DIR="${BUILD:-build}/$level" DATABASE="$database" ACTIVITY="$out_dir/$run.vcd" SCOPE=$scope \
      BEGIN_PS=$(python3 -c "print(round($begin_ns * 1000))") END_PS=$(python3 -c "print(round($end_ns * 1000))") \
      REPORT="$out_dir/${level}_$run.json" $PLACE_AND_ROUTE scripts/idle_power.tcl > "$out_dir/${level}_$run.power.log" 2>&1 \
      || { tail -5 "$out_dir/${level}_$run.power.log"; echo "power: FAIL, no power of $level in the $run run"; exit 1; }
    grep -E '^power:|annotated' "$out_dir/${level}_$run.power.log" | head -4 || true
  done
done

# Judge the cluster's ratio
python3 - "$out_dir" $limit_pct <<'PYTHON'
import json
import sys

out_dir, limit = sys.argv[1], float(sys.argv[2])
groups = ("Sequential", "Combinational", "Clock")
power = {}
print(f"{'power:':8}{'run':10}{'top mW':>10}{'partition mW':>14}{'cluster mW':>12}")
for run in ("workload", "idle"):
    levels = {}
    for level in ("angolar_isu", "issue_partition"):
        with open(f"{out_dir}/{level}_{run}.json") as handle:
            report = json.load(handle)
        levels[level] = 1000 * sum(report[group]["total"] for group in groups)
    power[run] = levels["angolar_isu"] + 6 * levels["issue_partition"]
    print(f"{'power:':8}{run:10}{levels['angolar_isu']:10.3f}{levels['issue_partition']:14.3f}{power[run]:12.3f}")
ratio = 100 * power["idle"] / power["workload"]
verdict = "PASS" if ratio <= limit else "FAIL"
print(f"power: idle is {ratio:.1f}% of full load, limit {limit:.0f}%, {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
