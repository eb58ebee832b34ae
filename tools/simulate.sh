#!/bin/bash
# Four-state netlist simulation

set -uo pipefail

top=$1
log=$2
shift 2

# Run from X
tops=()
for name in ${top//,/ }; do
  tops+=(--top "$name")
done
echo "simulate: $top, log $log"
poppy sim --threads "${THREADS:-4}" -nospecify "${tops[@]}" "$@" > "$log" 2>&1
status=$?

# Fail on a logged error
if grep -qE '^(error|Error|%Error)' "$log"; then
  status=1
fi
exit $status
