#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# handoff_cases.sh : damaged inputs for the hand-off scripts
# -----------------------------------------------------------------------------
# Usage: handoff_cases.sh WORK, with PNR_RUN, CASE_LIBS, CASE_DB, CASE_SPEF,
# CASE_SDC, CASE_SIGNOFF, CASE_CAPTURE_SDC and CASE_CAPTURE_HOLDS set. Each
# case must make its script exit non-zero with the expected FAIL line.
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

scan_enable() {
  local libs=$1 db=$2 spef=$3 signoff=$4 report=$5
  SCAN_ENABLE_CORNER=ss SCAN_ENABLE_LIBS="$libs" SCAN_ENABLE_DB=$db SCAN_ENABLE_SPEF=$spef \
    SCAN_ENABLE_SDC=$CASE_SDC SCAN_ENABLE_SIGNOFF=$signoff SCAN_ENABLE_REPORT=$report \
    $PNR_RUN scripts/report_scan_enable.tcl
}

capture_masks() {
  local db=$1 holds=$2 list=$3
  CAPTURE_DB=$db CAPTURE_CONSTRAINTS="$CASE_CAPTURE_SDC $holds" CAPTURE_LIBS="$CASE_LIBS" CAPTURE_LIST=$list \
    $PNR_RUN scripts/list_capture_masks.tcl
}

# A copy of the capture hold exceptions with one edit
edited_holds() {
  local folder=$1 script=$2
  rm -rf "$folder"
  mkdir -p "$folder"
  [ -f "$CASE_CAPTURE_HOLDS" ] || return 1
  sed -f "$script" "$CASE_CAPTURE_HOLDS" > "$folder/holds.tcl"
  ! cmp -s "$CASE_CAPTURE_HOLDS" "$folder/holds.tcl"
}

# A database copy with one connection removed
damaged_db() {
  local damage=$1 folder=$2
  mkdir -p "$folder"
  CASE_DAMAGE=$damage CASE_DB_IN=$CASE_DB CASE_DB_OUT=$folder/rlm_top.odb \
    $PNR_RUN tests/cases/damage_db.tcl > "$folder/damage.log" 2>&1
}

# -----------------------------------------------------------------------------
# scan_en report
# -----------------------------------------------------------------------------
if damaged_db scan_en "$work/unloaded"; then
  expect "scan_en drives nothing" '^FAIL  ss loads' "$work/unloaded/report.log" \
    scan_enable "$CASE_LIBS" "$work/unloaded/rlm_top.odb" "$CASE_SPEF" "$CASE_SIGNOFF" "$work/unloaded/report.rpt"
else
  record FAIL "scan_en drives nothing: the case cannot be made, log $work/unloaded/damage.log"
fi

mkdir -p "$work/no_spef"
expect "SPEF missing" '^FAIL  ss scan_en .* is missing' "$work/no_spef/report.log" \
  scan_enable "$CASE_LIBS" "$CASE_DB" "$work/no_spef/rlm_top.spef" "$CASE_SIGNOFF" "$work/no_spef/report.rpt"

mkdir -p "$work/unannotated"
awk -v name=scan_en '
  /^\*NAME_MAP/ { in_map = 1 }
  in_map && $2 == name { index_name = $1 }
  /^\*D_NET/ { in_map = 0; skip = ($2 == index_name) }
  !skip { print }
  skip && /^\*END/ { skip = 0 }' "$CASE_SPEF" > "$work/unannotated/rlm_top.spef"
if [ "$(grep -c '^\*D_NET' "$work/unannotated/rlm_top.spef")" -eq $(($(grep -c '^\*D_NET' "$CASE_SPEF") - 1)) ]; then
  expect "scan_en net without parasitics" '^FAIL  ss parasitics' "$work/unannotated/report.log" \
    scan_enable "$CASE_LIBS" "$CASE_DB" "$work/unannotated/rlm_top.spef" "$CASE_SIGNOFF" "$work/unannotated/report.rpt"
else
  record FAIL "scan_en net without parasitics: no single scan_en net in $CASE_SPEF"
fi

mkdir -p "$work/no_buffers"
libs=$(tr ' ' '\n' <<< "$CASE_LIBS" | grep -v INVBUF_SLVT | tr '\n' ' ')
if [ "$(wc -w <<< "$libs")" -eq $(($(wc -w <<< "$CASE_LIBS") - 1)) ]; then
  expect "buffers without timing" '^FAIL  ss arrivals' "$work/no_buffers/report.log" \
    scan_enable "$libs" "$CASE_DB" "$CASE_SPEF" "$CASE_SIGNOFF" "$work/no_buffers/report.rpt"
else
  record FAIL "buffers without timing: no single INVBUF_SLVT library in the list"
fi

mkdir -p "$work/no_window"
sed 's/^input_ns /input_ps /' "$CASE_SIGNOFF" > "$work/no_window/signoff.toml"
if ! cmp -s "$CASE_SIGNOFF" "$work/no_window/signoff.toml"; then
  expect "no scan port window" '^FAIL  ss scan_en .* no input_ns window' "$work/no_window/report.log" \
    scan_enable "$CASE_LIBS" "$CASE_DB" "$CASE_SPEF" "$work/no_window/signoff.toml" "$work/no_window/report.rpt"
else
  record FAIL "no scan port window: the edit does not apply to $CASE_SIGNOFF"
fi

# -----------------------------------------------------------------------------
# Capture masks
# -----------------------------------------------------------------------------
if edited_holds "$work/unmatched" tests/cases/capture_masks_unmatched.sed; then
  expect "pattern matches nothing" '^FAIL  patterns' "$work/unmatched/masks.log" \
    capture_masks "$CASE_DB" "$work/unmatched/holds.tcl" "$work/unmatched/masks.txt"
else
  record FAIL "pattern matches nothing: the edit does not apply to '$CASE_CAPTURE_HOLDS'"
fi

if edited_holds "$work/uncovered" tests/cases/capture_masks_macro_pin.sed; then
  expect "exception covers no flop" "^FAIL  E[0-9]+ .* no scan flop's D pin" "$work/uncovered/masks.log" \
    capture_masks "$CASE_DB" "$work/uncovered/holds.tcl" "$work/uncovered/masks.txt"
else
  record FAIL "exception covers no flop: the edit does not apply to '$CASE_CAPTURE_HOLDS'"
fi

if edited_holds "$work/through" tests/cases/capture_masks_through.sed; then
  expect "exception through pins" '^FAIL  E[0-9]+ .* has -through' "$work/through/masks.log" \
    capture_masks "$CASE_DB" "$work/through/holds.tcl" "$work/through/masks.txt"
else
  record FAIL "exception through pins: the edit does not apply to '$CASE_CAPTURE_HOLDS'"
fi

if edited_holds "$work/eval" tests/cases/capture_masks_eval.sed; then
  expect "exception built by eval" '^FAIL  E[0-9]+ .* cannot be found' "$work/eval/masks.log" \
    capture_masks "$CASE_DB" "$work/eval/holds.tcl" "$work/eval/masks.txt"
else
  record FAIL "exception built by eval: the edit does not apply to '$CASE_CAPTURE_HOLDS'"
fi

# The damaged database loses the clock of a first stage that release 1.0's
# file does not except, so the copy adds it.
if ! edited_holds "$work/unclocked" tests/cases/capture_masks_unclocked.sed; then
  record FAIL "first stage without a clock: the edit does not apply to '$CASE_CAPTURE_HOLDS'"
elif damaged_db first_stage_clock "$work/unclocked"; then
  expect "first stage without a clock" '^FAIL  trees' "$work/unclocked/masks.log" \
    capture_masks "$work/unclocked/rlm_top.odb" "$work/unclocked/holds.tcl" "$work/unclocked/masks.txt"
else
  record FAIL "first stage without a clock: the case cannot be made, log $work/unclocked/damage.log"
fi

echo "handoff-cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
