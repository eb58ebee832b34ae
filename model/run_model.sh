#!/bin/sh
# Protocol model run

set -u

# read the arguments
# EXPECT is "pass" or the message that a broken variant must fail with, and
# EDITS is a sed script that makes the variant from SOURCE.
if [ $# -lt 4 ]; then
  echo "usage: $0 NAME SOURCE EXPECT EDITS [RUMUR OPTION...]"
  exit 2
fi
name=$1
source=$2
expect=$3
edits=$4
shift 4

out=${MODEL_DIR:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

mkdir -p "$out"
log=$out/$name.log

# check the tools
for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model $name: FAIL, $tool not found"
    exit 1
  fi
done

# write the variant
if [ -n "$edits" ]; then
  sed -e "$edits" "$source" > "$out/$name.m"
  if cmp -s "$source" "$out/$name.m"; then
    echo "model $name: FAIL, the edits changed nothing in $source"
    exit 1
  fi
else
  cp "$source" "$out/$name.m"
fi

# generate and compile the verifier
echo "model $name: generating the verifier"
if ! rumur --quiet --threads "$threads" --deadlock-detection stuck "$@" \
     --output "$out/$name.c" "$out/$name.m" > "$log" 2>&1; then
  cat "$log"
  echo "model $name: FAIL, rumur rejected the model"
  exit 1
fi
echo "model $name: compiling"
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
  tail -20 "$log"
  echo "model $name: FAIL, the verifier did not compile"
  exit 1
fi

# run it under the time limit
echo "model $name: checking (limit ${limit} s)"
start=$(date +%s)
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep 'rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
found=$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|cover .* not hit' "$log" | head -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "model $name: FAIL, no result within ${limit} s"
  exit 1
fi

# report a design run
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model $name: PASS, $explored (${seconds} s wall)"
    exit 0
  fi
  echo "model $name: FAIL, ${found:-verifier exit $status}"
  echo "model $name: trace in $log"
  exit 1
fi

# report a fault run
if [ $status -ne 0 ] && grep -qF "$expect" "$log"; then
  echo "model $name: CAUGHT, $found"
  exit 0
fi
echo "model $name: FAIL, the broken rule was not caught as \"$expect\" (${found:-verifier exit $status})"
exit 1
