#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh : build the testbench and run every bench entry
# -----------------------------------------------------------------------------
# Usage: tests/run_bench.sh [BUILD_DIR] [TEST ...]
# Builds like the sign-off bench step (Verilator, --binary --timing) and runs
# each entry from the project root with +period_ns=1.0 last.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/bench}
shift || true
selected=("$@")

runs=(
  "+test=workload"
  "+test=traffic"
  "+test=review"
  "+test=noise"
  "+test=errors"
  "+test=stall"
  "+test=reset_core"
  "+test=reset_fe"
  "+test=reset_ring"
  "+test=reset_min"
  "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"
  "+test=ring"
)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
cd "$root"
files=(rtl/rlm_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rlm_pkg.sv ] || files+=("$file")
done
files+=(macros/fakeregfile_128x64.sv sim/kit_cells.sv model/rlm_model_pkg.sv tb/rlm_tb_pkg.sv)
for file in tb/*.sv; do
  case "$file" in
    tb/rlm_tb_pkg.sv|tb/rlm_tb.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=(tb/rlm_tb.sv)

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
      --timescale 1ns/1ps --top-module rlm_tb -j 4 --Mdir "$build/obj" -o rlm_tb \
      "${files[@]}" > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "BUILD FAILED"
  exit 1
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
status=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+test=//; s/ .*//')
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/rlm_tb" $entry +period_ns=1.0 > "$build/$name.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^ *$' "$build/$name.log" | grep -v '^- ' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$build/$name.log"; then
    printf '%-14s PASS  %6.1f s\n' "$name" "$seconds"
  else
    printf '%-14s FAIL  %6.1f s  %s\n' "$name" "$seconds" \
      "$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$build/$name.log")"
    status=1
  fi
  grep '^FIGURE' "$build/$name.log"
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
