#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# capture_masks_cases.sh : damaged inputs for the capture mask checks
# -----------------------------------------------------------------------------
# Usage: capture_masks_cases.sh WORK, with PNR_RUN, CASE_LIBS, CASE_DB,
# CASE_CAPTURE_SDC and CASE_CAPTURE_HOLDS set. The undamaged inputs must
# pass first, so that each damaged case fails for its own reason.
set -uo pipefail
work=$1
passed=0
failed=0

record() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1  $2"
}

# expect NAME PATTERN LOG COMMAND...
expect() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    record FAIL "$name passed on a damaged input, log $log"
  elif line=$(grep -m 1 -E "$pattern" "$log"); then
    record PASS "$name: $line"
  else
    record FAIL "$name failed without a line like '$pattern', log $log"
  fi
}

# capture_masks HOLDS LIST [LIST_TO_CHECK]
capture_masks() {
  local holds=$1 list=$2 check=${3:-}
  if [ -n "$check" ]; then
    CAPTURE_DB=$CASE_DB CAPTURE_CONSTRAINTS="$CASE_CAPTURE_SDC $holds" CAPTURE_LIBS="$CASE_LIBS" \
      CAPTURE_LIST_CHECK=$check $PNR_RUN scripts/list_capture_masks.tcl
  else
    CAPTURE_DB=$CASE_DB CAPTURE_CONSTRAINTS="$CASE_CAPTURE_SDC $holds" CAPTURE_LIBS="$CASE_LIBS" \
      CAPTURE_LIST=$list $PNR_RUN scripts/list_capture_masks.tcl
  fi
}

# damaged SCRIPT INPUT OUTPUT: fails if the edit leaves the input as it is
damaged() {
  local script=$1 input=$2 output=$3
  rm -rf "$(dirname "$output")"
  mkdir -p "$(dirname "$output")"
  [ -f "$input" ] && sed -f "$script" "$input" > "$output" && ! cmp -s "$input" "$output"
}

# -----------------------------------------------------------------------------
# Undamaged inputs
# -----------------------------------------------------------------------------
rm -rf "$work/base"
mkdir -p "$work/base"
base_list=$work/base/masks.txt
if capture_masks "$CASE_CAPTURE_HOLDS" "$base_list" > "$work/base/masks.log" 2>&1; then
  record PASS "undamaged exceptions: $(grep -m 1 '^PASS  list' "$work/base/masks.log")"
else
  record FAIL "undamaged exceptions fail, log $work/base/masks.log"
fi

if [ -f "$base_list" ] && capture_masks "$CASE_CAPTURE_HOLDS" "" "$base_list" > "$work/base/check.log" 2>&1; then
  record PASS "undamaged list checked: $(grep -m 1 '^PASS  list' "$work/base/check.log")"
else
  record FAIL "undamaged list fails its check, log $work/base/check.log"
fi

# -----------------------------------------------------------------------------
# Damaged exceptions
# -----------------------------------------------------------------------------
for entry in \
    "gate_pin|exception at a clock gate's enable|^FAIL  E[0-9]+ .*ENA, no scan flop's D pin" \
    "max_delay|set_max_delay added|^FAIL  E[0-9]+ .*set_max_delay is no hold false path" \
    "from|exception with -from added|^FAIL  E[0-9]+ .*has -from"; do
  IFS='|' read -r name title pattern <<< "$entry"
  folder=$work/$name
  if damaged "tests/cases/capture_masks_$name.sed" "$CASE_CAPTURE_HOLDS" "$folder/holds.tcl"; then
    expect "$title" "$pattern" "$folder/masks.log" capture_masks "$folder/holds.tcl" "$folder/masks.txt"
  else
    record FAIL "$title: the edit does not apply to '$CASE_CAPTURE_HOLDS'"
  fi
done

# -----------------------------------------------------------------------------
# Damaged lists
# -----------------------------------------------------------------------------
for entry in \
    "list_removed|list with one flop removed|^FAIL  list .* excepted flops missing" \
    "list_added|list with one flop added|^FAIL  list .* listed but not excepted"; do
  IFS='|' read -r name title pattern <<< "$entry"
  folder=$work/$name
  if damaged "tests/cases/capture_masks_$name.sed" "$base_list" "$folder/masks.txt"; then
    expect "$title" "$pattern" "$folder/check.log" capture_masks "$CASE_CAPTURE_HOLDS" "" "$folder/masks.txt"
    if ! cmp -s <(sed -f "tests/cases/capture_masks_$name.sed" "$base_list") "$folder/masks.txt"; then
      record FAIL "$title: the check changed the list it was given"
    fi
  else
    record FAIL "$title: the edit does not apply to $base_list"
  fi
done

echo "capture-masks-cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
