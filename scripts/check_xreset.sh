#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_xreset.sh : four-state reset simulation of the RTL
# -----------------------------------------------------------------------------
# Usage: scripts/check_xreset.sh WORK_DIR SOURCE...
# SIMULATE, from the environment, runs the simulation of WORK_DIR/files.f.
set -euo pipefail

work=$1
shift
rm -rf "$work"
mkdir -p "$work"

for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  $file is missing or empty"
    exit 1
  fi
  realpath "$file"
done > "$work/files.f"

status=0
timeout 300 $SIMULATE > "$work/sim.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|NOTE|check-xreset:)' "$work/sim.log" || true

if [ $status -eq 124 ]; then
  echo "FAIL  simulation timed out"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -qE '^check-xreset: [0-9]+ passed, 0 failed$' "$work/sim.log"; then
  grep -vE '^(PASS|FAIL|NOTE|check-xreset:)' "$work/sim.log" | tail -n 20
  echo "FAIL  four-state reset simulation, log in $work/sim.log"
  exit 1
fi
