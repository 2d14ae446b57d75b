#!/bin/bash
# scan_check.sh FOLDER TOP CLOCKS NETLIST...
# The structure gives each chain's length and inversion, and the shift
# simulation is run on them even when the structure fails.
folder=$1
top=$2
clocks=$3
shift 3
mkdir -p "$folder"
rm -f "$folder/scan_shift_dut.svh" "$folder/shift.log"

clock_options=()
for clock in $clocks; do
  clock_options+=(--clock "$clock")
done
python3 checks/scan_chains.py "$@" --top "$top" --liberty $CHECKS_LIBERTY "${clock_options[@]}" \
  --bench "$folder/scan_shift_dut.svh" > "$folder/structure.log" 2>&1
cat "$folder/structure.log"
structure=$(grep "^scan structure: " "$folder/structure.log" | tail -1)

shift_verdict="not run, the structure gave no chain table"
if [ -s "$folder/scan_shift_dut.svh" ]; then
  { echo "+incdir+$folder"; echo "$CHECKS_CELLS"; printf '%s\n' $CHECKS_MODELS "$@"; echo tests/cases/scan_shift_tb.sv; } > "$folder/files.f"
  checks/sim_check.sh "scan shift" scan_shift_tb "$folder/files.f" "$folder/shift.log" | grep -v "^scan shift: "
  shift_verdict=$(grep "^scan shift: " "$folder/shift.log" | tail -1)
  shift_verdict=${shift_verdict:-"no verdict, see $folder/shift.log"}
fi

if [[ $structure == "scan structure: PASS"* && $shift_verdict == "scan shift: PASS"* ]]; then
  echo "check-scan: PASS, $top ${structure#scan structure: PASS, }, every chain shifts"
  exit 0
fi
echo "check-scan: FAIL, $top ${structure:-scan structure: no verdict}; $shift_verdict"
exit 1
