#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_proofs.sh : equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------
# Usage: tests/run_proofs.sh [--damaged] [BUILD_DIR]
# BUILD_DIR defaults to build/proofs. With --damaged only the pilot buffer
# proof runs, against the observable mutation of
# tests/cases/damaged_005_read_row.sed, and it must fail.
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
build=${build:-$root/build/proofs}
case "$build" in
  /*) ;;
  *) build=$PWD/$build ;;
esac
cd "$root"

# An undecided proof is stopped here and counts as failed
limit=${PROOF_TIMEOUT:-900}

# Processes at a time within one proof
jobs=${PROOF_JOBS:-4}

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------
# name, mutated RTL file, mutation
proofs=(
  "buffer_read_row          rlm_pilot_buffer.sv mutant_005_read_row.sed"
  "estimator_address_parity rlm_estimator.sv    mutant_021_address_parity.sed"
  "estimator_product_parity rlm_estimator.sv    mutant_090_product_parity.sed"
  "ring_input_position      rlm_ring_node.sv    mutant_106_input_position.sed"
  "estimator_data_cancel    rlm_estimator.sv    mutant_108_data_cancel.sed"
  "ingest_open              rlm_ingest.sv       mutant_111_ingest_open.sed"
)
if [ "$damaged" = 1 ]; then
  proofs=("buffer_read_row rlm_pilot_buffer.sv damaged_005_read_row.sed")
fi

passed=0
failed=0

report() {
  local name=$1 verdict=$2 text=$3
  printf '%-26s %s  %s\n' "$name" "$verdict" "$text"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

for tool in sby yosys yosys-abc yosys-smtbmc z3 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, ${#proofs[@]} failed"
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# Work folder of one proof
# ---------------------------------------------------------------------------
# original/ and mutant/ hold the RTL and the unit wrappers (*_path.sv). The
# mutant copy takes the mutation, and every module and package in it gets the
# prefix mut_, so that both copies elaborate side by side.
prepare() {
  local work=$1 target=$2 mutation=$3
  rm -rf "$work"
  mkdir -p "$work/original" "$work/mutant"
  cp rtl/*.sv tests/formal/*_path.sv "$work/original/"
  cp rtl/*.sv tests/formal/*_path.sv "$work/mutant/"
  sed -f "tests/cases/$mutation" "rtl/$target" > "$work/mutant/$target" || return 1
  if cmp -s "rtl/$target" "$work/mutant/$target"; then
    echo "mutation $mutation does not change $target"
    return 1
  fi

  local names
  names=$(sed -n -E 's/^(module|package) +([A-Za-z0-9_]+).*/\2/p' "$work"/mutant/*.sv)
  for name in $names; do
    sed -i -E "s/\b$name\b/mut_$name/g" "$work"/mutant/*.sv
  done

  for file in tests/formal/*.sv tests/formal/*.sby tests/formal/prepare_miter.py; do
    case "$file" in
      *_path.sv) ;;
      *) cp "$file" "$work/" ;;
    esac
  done
}

# A proof passes when sby ends with code 0 and every task of its script with
# status PASS.
verdict() {
  local work=$1 name=$2 code=$3 status found=0
  for status in "$work"/"$name"/status "$work"/"$name"_*/status; do
    [ -f "$status" ] || continue
    found=1
    if [ "$(cut -d' ' -f1 "$status")" != PASS ]; then
      echo "$(basename "$(dirname "$status")") $(cut -d' ' -f1 "$status")"
      return 1
    fi
  done
  if [ "$found" = 0 ]; then
    echo "no task status"
    return 1
  fi
  if [ "$code" != 0 ]; then
    echo "sby code $code"
    return 1
  fi
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
mkdir -p "$build"
for entry in "${proofs[@]}"; do
  read -r name target mutation <<< "$entry"
  work=$build/$name
  if ! message=$(prepare "$work" "$target" "$mutation" 2>&1); then
    report "$name" FAIL "$message"
    continue
  fi

  start=$(date +%s)
  (cd "$work" && timeout "$limit" sby -j "$jobs" -f "$name.sby" > sby.log 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$code" = 124 ]; then
    report "$name" FAIL "not decided within $limit s, see $work/sby.log"
  elif ! message=$(verdict "$work" "$name" "$code"); then
    report "$name" FAIL "$message after $seconds s, see $work/sby.log"
  else
    report "$name" PASS "$seconds s, $mutation"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
