#!/bin/bash
# sim_check.sh NAME TOP FILES.f LOG [PLUSARG...]
name=$1
top=$2
files=$3
log=$4
shift 4

"${SIM:?SIM names no simulator wrapper}" "$top" "$files" "$log" "$@"
status=$?

grep -E "error:|^ERROR|^chain [0-9]+:" "$log" | head -12
verdict=$(grep "^$name: " "$log" | tail -1)
if [ $status -eq 0 ] && [[ $verdict == "$name: PASS"* ]]; then
  echo "$verdict"
  exit 0
fi
if [ -n "$verdict" ]; then
  echo "${verdict/: PASS/: FAIL}, simulator exit $status"
else
  echo "$name: FAIL, no verdict from the simulation, exit $status, see $log"
fi
exit 1
