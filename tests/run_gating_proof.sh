#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_gating_proof.sh : macro clock gating of the low-power build
# -----------------------------------------------------------------------------
# Usage: tests/run_gating_proof.sh [--damaged] [BUILD_DIR]
# BUILD_DIR defaults to build/gating_proof, or build/gating_proof_damaged with
# --damaged. With --damaged the gated copy takes
# tests/cases/gating_wrong_enable.sed, and each proof passes only when the
# solver finds a counterexample to the miter's own assertions.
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
  build=${build:-$root/build/gating_proof_damaged}
else
  build=${build:-$root/build/gating_proof}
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

proofs=(data pins)
damage=gating_wrong_enable.sed
files=(rlm_pkg.sv rlm_clock_gate.sv rlm_sram_128x64.sv rlm_pilot_buffer.sv)

passed=0
failed=0

report() {
  local name=$1 verdict=$2 text=$3
  printf '%-14s %s  %s\n' "$name" "$verdict" "$text"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

fail_all() {
  local proof
  echo "$1"
  for proof in "${proofs[@]}"; do
    report "gating_$proof" FAIL "not run"
  done
  echo "$passed passed, $failed failed"
  exit 1
}

for tool in make patch sby yosys yosys-abc python3 timeout; do
  command -v "$tool" > /dev/null || fail_all "missing tool: $tool"
done

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# Release 1.1's patched copy and the low-power copy, made in this folder
mkdir -p "$build"
sources=$build/sources
make --no-print-directory lp-source BUILD="$sources" > "$build/lp_source.log" 2>&1 \
  || fail_all "make lp-source failed, see $build/lp_source.log"

# ---------------------------------------------------------------------------
# Work folder
# ---------------------------------------------------------------------------
# original/ holds release 1.1's pilot buffer and gated/ the low-power one,
# whose modules and package take the prefix lp_ so that both elaborate side by
# side. The kit cells and the macro stand-in are shared.
work=$build/work
rm -rf "$work"
mkdir -p "$work/original" "$work/gated"
for file in "${files[@]}"; do
  cp "$sources/eco/src/rtl/$file" "$work/original/" || fail_all "no $file in release 1.1's copy"
  cp "$sources/lp/src/rtl/$file" "$work/gated/" || fail_all "no $file in the low-power copy"
done

if [ "$damaged" = 1 ]; then
  sed -f "tests/cases/$damage" "$sources/lp/src/rtl/rlm_sram_128x64.sv" \
    > "$work/gated/rlm_sram_128x64.sv" || fail_all "$damage does not run"
  cmp -s "$sources/lp/src/rtl/rlm_sram_128x64.sv" "$work/gated/rlm_sram_128x64.sv" \
    && fail_all "$damage does not change rlm_sram_128x64.sv"
fi

names=$(sed -n -E 's/^(module|package) +([A-Za-z0-9_]+).*/\2/p' "$work"/gated/*.sv)
[ -n "$names" ] || fail_all "no module in the low-power copy"
for name in $names; do
  sed -i -E "s/\b$name\b/lp_$name/g" "$work"/gated/*.sv
done

cp tests/formal/kit_cells.sv tests/formal/watched_row_macro.sv tests/formal/gating_miter.sv \
  tests/formal/gating.sby tests/formal/prepare_miter.py "$work/" || fail_all "missing proof files"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -j "$jobs" -f gating.sby > sby.log 2>&1)
code=$?
seconds=$(( $(date +%s) - start ))

# Seconds of one task from its own summary
task_seconds() {
  sed -n -E 's/.*summary: Elapsed clock time \[H:MM:SS \(secs\)\]: [0-9:]+ \(([0-9]+)\).*/\1/p' \
    "$1/logfile.txt" 2>/dev/null | tail -n 1
}

for proof in "${proofs[@]}"; do
  name=gating_$proof
  task=$work/$name
  if [ "$code" = 124 ]; then
    report "$name" FAIL "not decided within $limit s, see $work/sby.log"
    continue
  fi
  if [ ! -f "$task/status" ]; then
    report "$name" FAIL "no task status after $seconds s (sby code $code), see $work/sby.log"
    continue
  fi
  status=$(cut -d' ' -f1 "$task/status")
  took=$(task_seconds "$task")
  took=${took:-$seconds}

  if [ "$damaged" = 0 ]; then
    if [ "$status" = PASS ]; then
      report "$name" PASS "$took s"
    else
      report "$name" FAIL "$status after $took s, see $task/logfile.txt"
    fi
    continue
  fi

  # A damaged copy must be refuted by a trace that breaks one of the miter's
  # assertions, never by an error or a time-out.
  where=$(sed -n -E 's/.*summary: +failed assertion .* at (gating_miter\.sv:[0-9]+)[.0-9-]*( step [0-9]+)?.*/\1\2/p' \
    "$task/logfile.txt" 2>/dev/null | head -n 1)
  if [ "$status" = FAIL ] && [ -n "$where" ] && ls "$task"/engine_*/trace.vcd > /dev/null 2>&1; then
    report "$name" PASS "refuted after $took s, $where, $damage"
  else
    report "$name" FAIL "$status after $took s without a counterexample to the miter, see $task/logfile.txt"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
