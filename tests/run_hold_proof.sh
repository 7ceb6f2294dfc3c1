#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_hold_proof.sh : indication unit with the hold disabled
# -----------------------------------------------------------------------------
# Usage: tests/run_hold_proof.sh [--damaged] [BUILD_DIR]
# BUILD_DIR defaults to build/hold_proof, or build/hold_proof_damaged with
# --damaged. With --damaged the patched unit takes each sed script of damages
# below in turn, and both tasks of hold.sby pass only when the solver finds a
# counterexample to the miter's own assertions.
#
# The proof starts from a free state, not from reset. Every flop of release
# 2.1's indication unit starts at a free value, and its namesake in the
# patched unit at the same value. failure_hold, which only the patched unit
# has, starts at a free value of its own. hold_enable is assumed low in every
# step. Every other input is free and shared by both units, reset and
# hold_release included. The miter asserts in every step that the outputs of
# the two units agree, failure_hold excepted, and that every flop pair agrees.
# k-induction decides this for all steps, so the outputs agree from every
# start state with any hold value and all other registers equal, reachable or
# not. A proof from reset would never see a set hold, because no hold is set
# while the enable is low.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=
damaged=0
for arg in "$@"; do
  case "$arg" in
    --damaged) damaged=1 ;;
    -*) echo "unknown option $arg"; exit 2 ;;
    *) build=$arg ;;
  esac
done
if [ "$damaged" = 1 ]; then
  build=${build:-$root/build/hold_proof_damaged}
else
  build=${build:-$root/build/hold_proof}
fi
case "$build" in
  /*) ;;
  *) build=$PWD/$build ;;
esac
cd "$root"

# An undecided proof is stopped here and counts as failed
limit=${PROOF_TIMEOUT:-900}

# Processes at a time
jobs=${PROOF_JOBS:-4}

damages=(hold_mask_without_enable.sed hold_kept_without_enable.sed)
files=(rlm_pkg.sv rlm_sync.sv rlm_clock_gate.sv rlm_indication.sv)

runs=(hold)
tasks=(proof)
if [ "$damaged" = 1 ]; then
  runs=("${damages[@]%.sed}")
  tasks=(proof outputs)
fi

passed=0
failed=0

report() {
  local name=$1 verdict=$2 text=$3
  printf '%-34s %s  %s\n' "$name" "$verdict" "$text"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

fail_all() {
  local run task
  echo "$1"
  for run in "${runs[@]}"; do
    for task in "${tasks[@]}"; do
      report "${run}_$task" FAIL "not run"
    done
  done
  echo "$passed passed, $failed failed"
  exit 1
}

for tool in make patch sed sby yosys yosys-abc python3 timeout; do
  command -v "$tool" > /dev/null || fail_all "missing tool: $tool"
done

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# Release 2.1's copy is eco/src and the patched one lp_eco/src, both made in
# this folder.
mkdir -p "$build"
sources=$build/sources
make --no-print-directory lp-eco-source BUILD="$sources" > "$build/lp_eco_source.log" 2>&1 \
  || fail_all "make lp-eco-source failed, see $build/lp_eco_source.log"
original_rtl=$sources/eco/src/rtl
patched_rtl=$sources/lp_eco/src/rtl

# ---------------------------------------------------------------------------
# Work folder
# ---------------------------------------------------------------------------
# original/ holds release 2.1's unit and patched/ the patched one, whose
# modules and package take the prefix patched_ so that both elaborate side by
# side. A damage applies to the patched unit before the renaming.
prepare() {
  local work=$1 damage=$2 file name names
  rm -rf "$work"
  mkdir -p "$work/original" "$work/patched"
  for file in "${files[@]}"; do
    cp "$original_rtl/$file" "$work/original/" || { echo "no $file in release 2.1's copy"; return 1; }
    cp "$patched_rtl/$file" "$work/patched/" || { echo "no $file in the patched copy"; return 1; }
  done

  if [ -n "$damage" ]; then
    sed -f "tests/cases/$damage" "$patched_rtl/rlm_indication.sv" > "$work/patched/rlm_indication.sv" \
      || { echo "$damage does not run"; return 1; }
    if cmp -s "$patched_rtl/rlm_indication.sv" "$work/patched/rlm_indication.sv"; then
      echo "$damage does not change rlm_indication.sv"
      return 1
    fi
  fi

  names=$(sed -n -E 's/^(module|package) +([A-Za-z0-9_]+).*/\2/p' "$work"/patched/*.sv)
  [ -n "$names" ] || { echo "no module in the patched copy"; return 1; }
  for name in $names; do
    sed -i -E "s/\b$name\b/patched_$name/g" "$work"/patched/*.sv
  done

  cp tests/formal/kit_cells.sv tests/formal/hold_miter.sv tests/formal/hold.sby \
    tests/formal/prepare_miter.py "$work/" || { echo "missing proof files"; return 1; }
}

# ---------------------------------------------------------------------------
# Log lines
# ---------------------------------------------------------------------------
# Seconds of the task from its own summary
task_seconds() {
  sed -n -E 's/.*summary: Elapsed clock time \[H:MM:SS \(secs\)\]: [0-9:]+ \(([0-9]+)\).*/\1/p' \
    "$1/logfile.txt" 2>/dev/null | tail -n 1
}

# Flop pairs of the common start
flop_pairs() {
  sed -n -E 's/^prepare_miter\.py: ([0-9]+) flop bits paired, ([0-9]+) original bits unpaired.*/\1 \2/p' \
    "$1/model/design.log" 2>/dev/null | tail -n 1
}

# Where a trace breaks an assertion: a line of the miter, or the flop pairs
refuted_at() {
  sed -n -E -e 's/.*summary: +failed assertion .* at (hold_miter\.sv:[0-9]+)[.0-9-]*( step [0-9]+)?.*/\1\2/p' \
    -e 's/.*summary: +failed assertion [^ ]*(state_agrees)[^ ]*( step [0-9]+)?.*/\1\2/p' \
    "$1/logfile.txt" 2>/dev/null | head -n 1
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A damaged unit must also fail the outputs task, a bounded search for
# differing outputs alone, so that its refutation is seen at the ports.
for run in "${runs[@]}"; do
  damage=
  work=$build/work
  if [ "$damaged" = 1 ]; then
    damage=$run.sed
    work=$build/work_$run
  fi
  if ! message=$(prepare "$work" "$damage" 2>&1); then
    for task in "${tasks[@]}"; do
      report "${run}_$task" FAIL "$message"
    done
    continue
  fi

  start=$(date +%s)
  (cd "$work" && timeout "$limit" sby -j "$jobs" -f hold.sby "${tasks[@]}" > sby.log 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))

  for task in "${tasks[@]}"; do
    name=${run}_$task
    folder=$work/hold_$task
    if [ "$code" = 124 ]; then
      report "$name" FAIL "not decided within $limit s, see $work/sby.log"
      continue
    fi
    if [ ! -f "$folder/status" ]; then
      report "$name" FAIL "no task status after $seconds s (sby code $code), see $work/sby.log"
      continue
    fi
    status=$(cut -d' ' -f1 "$folder/status")
    took=$(task_seconds "$folder")
    read -r paired unpaired <<< "$(flop_pairs "$folder")"
    if [ -z "$took" ] || [ -z "${paired:-}" ]; then
      report "$name" FAIL "$status, summary or flop pairs not found in $folder"
      continue
    fi

    if [ "$damaged" = 0 ]; then
      if [ "$status" = PASS ] && [ "$code" = 0 ] \
         && grep -q 'summary: successful proof by k-induction' "$folder/logfile.txt"; then
        report "$name" PASS "proved in $took s, $paired flop bits paired, $unpaired unpaired"
      else
        report "$name" FAIL "$status after $took s (sby code $code), see $folder/logfile.txt"
      fi
      continue
    fi

    # Refuted by a trace, never by an error or a time-out
    where=$(refuted_at "$folder")
    case "$task:$where" in
      proof:?* | outputs:hold_miter.sv*) ;;
      *) where= ;;
    esac
    if [ "$status" = FAIL ] && [ -n "$where" ] && ls "$folder"/engine_*/trace.vcd > /dev/null 2>&1; then
      report "$name" PASS "refuted after $took s at $where, $damage"
    else
      report "$name" FAIL "$status after $took s without a counterexample to the miter, see $folder/logfile.txt"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
