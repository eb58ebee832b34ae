#!/bin/bash
# Routed gate on its own cases

set -uo pipefail

out_dir=$1
cases=tests/cases/routed
mkdir -p "$out_dir"
status=0

# Run the gate on one case and hold it to the exit and the lines expected
# Each expected line names the reason that the case carries, so that a crash does not count.
run_case() {
  local name=$1 expect=$2 markers=$3 slow=$4 fast=$5 pending=$6
  shift 6
  local log=$out_dir/$name.log
  python3 scripts/routed_gate.py issue_partition "$markers" --slack "slow=$slow" --slack "fast=$fast" \
    --pending "$pending" "${EXTRA[@]}" > "$log" 2>&1
  local code=$?
  local verdict=ok
  if { [ "$expect" = fail ] && [ $code -ne 1 ]; } || { [ "$expect" = pass ] && [ $code -ne 0 ]; }; then
    verdict="MISS (exit $code, $expect expected)"
  fi
  for line in "$@"; do
    grep -qF -- "$line" "$log" || verdict="MISS (no line: $line)"
  done
  echo "routed-gate: $name $verdict"
  if [ "$verdict" != ok ]; then
    sed 's/^/    /' "$log"
    status=1
  fi
}
EXTRA=()

# Markers and negative slack with no row of this level
run_case unlisted fail $cases/markers.rpt $cases/slow.slack $cases/fast.slack $cases/pending_other_level \
  "markers 7 markers, and $cases/pending_other_level has no row own:check-routed-issue_partition:markers" \
  "setup -300.0 ps, and" "hold -12.5 ps, and" "routed: issue_partition FAIL"

# Rows without a figure, or with one that the run exceeds
run_case short_rows fail $cases/markers.rpt $cases/slow.slack $cases/fast.slack $cases/pending_short \
  "pending row own:check-routed-issue_partition:markers names no figure" \
  "setup -300.0 ps, worse than the -100.0 ps of the pending row" "hold OPEN, -12.5 ps"

# Rows whose figures cover the run
run_case covered pass $cases/markers.rpt $cases/slow.slack $cases/fast.slack $cases/pending_covering \
  "markers OPEN, 7 markers" "setup OPEN, -300.0 ps" "hold OPEN, -12.5 ps" \
  "routed: issue_partition OPEN, markers, setup, hold on the pending list"

# A clean route, alone and under rows that no longer list a miss
empty=$out_dir/empty.rpt
: > "$empty"
run_case clean pass "$empty" $cases/clean.slack $cases/clean.slack $cases/pending_other_level \
  "markers PASS, 0 markers" "setup PASS, 4.1 ps" "hold PASS, 1.7 ps" "routed: issue_partition PASS"
run_case stale_rows fail "$empty" $cases/clean.slack $cases/clean.slack $cases/pending_covering \
  "markers 0 markers passes, so the pending row own:check-routed-issue_partition:markers must be removed"

# Reports that can't be read
run_case unread fail $cases/unread.rpt $cases/clean.slack $cases/clean.slack $cases/pending_other_level \
  "unread.rpt:6: line not read"
run_case missing fail $out_dir/none.rpt $cases/clean.slack $cases/half.slack $cases/pending_other_level \
  "no marker report" "half.slack lacks the worst min slack"
touch "$out_dir/later_stamp"
EXTRA=(--newer-than "$out_dir/later_stamp")
run_case stale_report fail $cases/markers.rpt $cases/clean.slack $cases/clean.slack $cases/pending_other_level \
  "is older than $out_dir/later_stamp"

if [ $status -ne 0 ]; then
  echo "routed-gate: FAIL, a case missed"
  exit 1
fi
echo "routed-gate: every case gave its verdict"
