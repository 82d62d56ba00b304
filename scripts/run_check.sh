#!/usr/bin/env bash
# Simulation check runner

# run_check.sh NAME LOG PASS_LINE COMMAND...: the check passes only when the
# command exits 0 and its output holds PASS_LINE as a whole line
set -u
name=$1
log=$2
pass_line=$3
shift 3

echo "$name: running $*"
"$@" 2>&1 | tee "$log" | sed 's/^/  /'
status=${PIPESTATUS[0]}

if [[ $status -eq 0 ]] && grep -qx "$pass_line" "$log"; then
  echo "$name: PASS"
  exit 0
fi
echo "$name: FAIL, exit $status$(grep -qx "$pass_line" "$log" || echo ", no '$pass_line' line")"
exit 1
