#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_power_cases.sh : good and damaged inputs of the power split
# -----------------------------------------------------------------------------
# Usage: run_power_cases.sh SIGNOFF_FOLDER WORK
set -uo pipefail
good=$1
work=$2
passed=0
failed=0
inputs="report.json power/instances.tsv power/unannotated.txt power/clocks.log activity/activity.tcl"

record() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1  $2"
}

# A folder of links to the good inputs
linked_copy() {
  local folder=$1 file
  rm -rf "$folder"
  mkdir -p "$folder/power" "$folder/activity"
  for file in $inputs $(cd "$good" && ls power/macro*.lib 2> /dev/null); do
    [ -e "$good/$file" ] && ln -s "$(realpath "$good/$file")" "$folder/$file"
  done
}

# edited NAME FILE TOOL SCRIPT: a linked copy with FILE edited by sed or awk
edited() {
  local name=$1 file=$2 tool=$3 script=$4
  linked_copy "$work/$name"
  rm "$work/$name/$file"
  "$tool" -f "$script" "$good/$file" > "$work/$name/$file"
  ! cmp -s "$good/$file" "$work/$name/$file"
}

# expect NAME PATTERN FOLDER
expect() {
  local name=$1 pattern=$2 folder=$3 log=$work/$1.log
  if python3 scripts/report_power.py "$folder" > "$log" 2>&1; then
    record FAIL "$name passed on a damaged input, log $log"
  elif line=$(grep -m 1 -E "$pattern" "$log"); then
    record PASS "$name: $line"
  else
    record FAIL "$name failed without a line like '$pattern', log $log"
  fi
}

mkdir -p "$work"

# -----------------------------------------------------------------------------
# Good run
# -----------------------------------------------------------------------------
if python3 scripts/report_power.py "$good" > "$work/good.log" 2>&1 && grep -q '^PASS' "$work/good.log"; then
  record PASS "good run: $(grep -m 1 -E '^power_mw ' "$work/good.log")"
else
  record FAIL "good run failed, log $work/good.log"
fi

# -----------------------------------------------------------------------------
# Damaged runs
# -----------------------------------------------------------------------------
expect "missing folder" '^FAIL .* is not a folder' "$work/no_such_folder"

linked_copy "$work/no_clocks_log"
rm -f "$work/no_clocks_log/power/clocks.log"
expect "missing clocks.log" '^FAIL .*clocks.log does not exist' "$work/no_clocks_log"

while read -r name file script pattern; do
  tool=sed
  [ "${script##*.}" = awk ] && tool=awk
  if edited "$name" "$file" "$tool" "tests/cases/$script"; then
    expect "$name" "$pattern" "$work/$name"
  else
    record FAIL "$name: tests/cases/$script does not change $good/$file"
  fi
done << 'EOF'
no_macro_figure  report.json             power_no_macro_figure.sed  ^FAIL .* has no figure macro_power_mw
no_macros        power/instances.tsv     power_no_macros.awk        ^FAIL .* holds no instance of
bad_number       power/instances.tsv     power_bad_number.awk       ^FAIL .*line 1000: 'n/a' is not a number
no_wclk_pin      power/macro0.lib        power_no_wclk_pin.sed      ^FAIL .* has no pin group wclk
no_rclk_rate     activity/activity.tcl   power_no_rclk_rate.sed     ^FAIL .* has no entry for .*u_macro\.rclk
clock_rate       power/unannotated.txt   power_clock_rate.awk       ^FAIL .* took the rate of .*rclk from its clock
rates_changed    activity/activity.tcl   power_rates_changed.sed    ^FAIL .* rates are not those the power step charged
EOF

echo "power-cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
