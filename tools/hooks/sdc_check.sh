#!/bin/sh
# Constraint check of flow logs

# Fail on a constraint that matched nothing or could not run, in synthesis or layout
status=0
for log in "$@"; do
  [ -f "$log" ] || { echo "sdc check: log $log is missing" >&2; status=1; continue; }
  if grep -E 'Warning: \[SDC-002\]|\[(WARNING|ERROR) STA-[0-9]+\] .* not found' "$log"; then
    echo "sdc check: $log has constraints that match nothing or did not run" >&2
    status=1
  fi
done
[ $status = 0 ] && echo "sdc check: every constraint matched, in $*"
exit $status
