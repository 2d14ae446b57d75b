#!/bin/bash
# expect_failure.sh NAME LOG
# A bad input passes only when the check ran and gave its own FAIL verdict.
name=$1
log=$2

verdict=$(grep "^$name: " "$log" | tail -1)
if [[ $verdict == "$name: FAIL,"* && $verdict != *"cannot run"* && $verdict != *"no verdict"* ]]; then
  echo "$name-bad: PASS, the bad input fails (${verdict#"$name: "})"
  exit 0
fi
echo "$name-bad: FAIL, the bad input was not caught (${verdict:-no verdict in $log})"
exit 1
