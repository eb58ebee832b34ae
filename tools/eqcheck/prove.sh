#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

level=$1
netlist=$2
run_dir=$3
shift 3
swap=()
if [ "${1:-}" = "--swap" ]; then
  swap=(--swap "$2" "$3")
fi

job=tools/eqcheck/$level.yaml
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ ! -s "$netlist" ] || [ ! -f "$job" ]; then
  echo "equivalence: FAIL, netlist $netlist or job $job is missing"
  exit 1
fi
rtl_files=${RTL_FILES:-$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg.sv$')}
rtl_files=$(echo $rtl_files)
mkdir -p "$run_dir/in"

# Synthesize with stages
blackbox=()
block_libs=""
if [ "$level" = angolar_isu ]; then
  blackbox=(--blackbox issue_partition)
  block_libs=$(ls build/issue_partition/views/issue_partition_slow.lib 2>/dev/null || true)
fi
echo "equivalence: synthesis of $level with stages"
env DESIGN=$level OUT_DIR="$run_dir/synth" RTL_FILES="$rtl_files" BLOCK_LIBS="$block_libs" THREADS="${THREADS:-4}" \
  gatesyn tools/eqcheck/synth_stages.tcl > "$run_dir/synth.log" 2>&1 \
  || { tail -20 "$run_dir/synth.log"; echo "equivalence: FAIL, synthesis stopped"; exit 1; }
if cmp -s "$run_dir/synth/1_synth.v" "build/$level/1_synth.v"; then
  echo "equivalence: the stages come from a synthesis equal to the flow's"
else
  echo "equivalence: note, the flow's 1_synth.v is not of the current RTL, so the layout may be older than the RTL"
fi
rm -rf "$run_dir/in/stages"
cp -al "$run_dir/synth/stages" "$run_dir/in/stages"

# Unpack the libraries
mkdir -p "$run_dir/in/lib"
liberty_args=()
for name in $(grep -o "in/lib/[^']*" "$job" | sed 's#in/lib/##'); do
  if [ -f "$library_dir/$name.gz" ]; then
    zcat "$library_dir/$name.gz" > "$run_dir/in/lib/$name"
  else
    cp "$library_dir/$name" "$run_dir/in/lib/$name"
  fi
  liberty_args+=(--lib "$run_dir/in/lib/$name")
done

# Write the reference
echo "equivalence: reference of $level from the RTL"
gatesyn ref --top "$level" "${liberty_args[@]}" "${blackbox[@]}" --remove-port scan_out \
  --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" $rtl_files > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; echo "equivalence: FAIL, no reference"; exit 1; }
if grep -qE '^(x|z|undriven|full_case|parallel_case|latch) ' "$run_dir/in/ref.findings"; then
  echo "equivalence: the reference has findings that the job must allow for:"
  grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$run_dir/in/ref.findings" | head -10
fi

# Copy the netlist
boxes=()
if [ "$level" = angolar_isu ]; then
  boxes=(--box issue_partition)
fi
python3 tools/eqcheck/netlist_copy.py "$netlist" "$run_dir/in/netlist.v" --top "$level" \
  --remove-port scan_out "${boxes[@]}" "${swap[@]}"

# Prove in the real folder
# The checker refuses a path through a symbolic link, and build/ is one.
cp "$job" "$run_dir/job.yaml"
cd "$(realpath "$run_dir")"
echo "equivalence: proving $netlist against the RTL"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict' run.log | sed 's/.*Verdict: /equivalence: /' | cut -c1-400
if [ $status -eq 0 ]; then
  echo "equivalence: $level PASS"
else
  echo "equivalence: $level FAIL, exit $status, see $(pwd)/run.log"
  exit 1
fi
