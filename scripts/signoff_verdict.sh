#!/bin/bash
# Verdict of the sign-off runs and the own checks

set -uo pipefail

runs_dir=$1
shift
own_checks=("$@")
pending=${PENDING:-signoff/pending}
make_command=${MAKE:-make}
mkdir -p "$runs_dir/own"
passed=0
open=0
failed=0

# Count one result
tally() {
  case $1 in
    PASS) passed=$((passed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# Read the verdict of each sign-off run
for level in issue_partition angolar_isu; do
  report=$runs_dir/$level/report.json
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2>/dev/null)
  verdict=${verdict:-MISSING}
  echo "verdict: signoff $level $verdict ($report)"
  tally "$verdict"
done

# Run each own check on the final layouts
# A failing check counts as open only while signoff/pending holds a row own:TARGET for it.
for target in "${own_checks[@]}"; do
  log=$runs_dir/own/$target.log
  echo "verdict: running $target, log $log"
  if $make_command --no-print-directory FINAL=1 "$target" > "$log" 2>&1; then
    verdict=PASS
  elif grep -qE "^own:$target[[:space:]]" "$pending" 2>/dev/null; then
    verdict=OPEN
  else
    verdict=FAIL
  fi
  echo "verdict: own $target $verdict"
  if [ $verdict != PASS ]; then
    tail -3 "$log" | sed 's/^/    /'
  fi
  tally $verdict
done

echo "verdict: $passed passed, $open open, $failed failed"
if [ $failed -gt 0 ]; then
  echo "SIGNOFF CHAIN FAIL"
  exit 1
elif [ $open -gt 0 ]; then
  echo "SIGNOFF CHAIN OPEN (not signed off)"
else
  echo "SIGNOFF CHAIN PASS"
fi
