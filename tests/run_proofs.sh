#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_proofs.sh : equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------
# Usage: tests/run_proofs.sh [--lp | --lp-eco] [--damaged] [BUILD_DIR]
# BUILD_DIR defaults to build/proofs, or build/proofs_lp with --lp, or
# build/proofs_lp_eco with --lp-eco. With
# --damaged alone only the pilot buffer proof runs, against the observable
# mutation of tests/cases/damaged_005_read_row.sed, and it must fail.
#
# --lp proves all seven survivors of the low-power build on the gated copy,
# which holds release 1.1's package. With --lp --damaged the gated pilot
# buffer, bank and ring node proofs take their damaged_*.sed cases, and each
# must be refuted.
#
# --lp-eco runs the same proofs on the low-power copy with the hold patches
# of release 2.2, whose mutants are those of the low-power build.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=
damaged=0
lp=0
copy=lp
for arg in "$@"; do
  case "$arg" in
    --damaged) damaged=1 ;;
    --lp) lp=1 ;;
    --lp-eco) lp=1; copy=lp_eco ;;
    -*) echo "unknown option $arg"; exit 2 ;;
    *) build=$arg ;;
  esac
done
if [ "$lp" = 1 ]; then
  build=${build:-$root/build/proofs_$copy}
else
  build=${build:-$root/build/proofs}
fi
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
# A proof can be split into the tasks of its sby script, and every task
# must pass. Lemma tasks prove facts about the original alone. The
# miter's induction step can be split into parts, each assuming the facts
# and the checks proved before it, and the last part proves the outputs
# equal. The facts of mutants 21 and 90 about aborted grids come from one
# invariant of the read pipeline that holds in a single induction step.
# In the estimator proofs only mutant 90's reload lemma and mutant 108's
# lemma task are left to PDR.
#
# name, mutated RTL file, mutation, survivor of the low-power build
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

# Low-power build
# Its mutants are numbered afresh, so 107, 109 and 112 carry the mutations
# of 106, 108 and 111 above.
if [ "$lp" = 1 ]; then
  proofs=(
    "buffer_read_row_gated    rlm_pilot_buffer.sv mutant_005_read_row.sed       5"
    "bank_write_enable        rlm_sram_128x64.sv  mutant_014_write_enable.sed   14"
    "estimator_address_parity rlm_estimator.sv    mutant_021_address_parity.sed 21"
    "estimator_product_parity rlm_estimator.sv    mutant_090_product_parity.sed 90"
    "ring_input_position      rlm_ring_node.sv    mutant_106_input_position.sed 107"
    "estimator_data_cancel    rlm_estimator.sv    mutant_108_data_cancel.sed    109"
    "ingest_open              rlm_ingest.sv       mutant_111_ingest_open.sed    112"
  )
  if [ "$damaged" = 1 ]; then
    proofs=(
      "buffer_read_row_gated    rlm_pilot_buffer.sv damaged_005_read_row.sed       5"
      "bank_write_enable        rlm_sram_128x64.sv  damaged_014_write_enable.sed   14"
      "ring_input_position      rlm_ring_node.sv    damaged_106_release_1_0_id.sed 107"
    )
  fi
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
# Gated copy
# ---------------------------------------------------------------------------
# The proofs read rtl/, or with --lp the low-power copy made in this folder.
# Both the original and the mutant are built from it.
source=rtl
if [ "$lp" = 1 ]; then
  for tool in make patch timeout; do
    if ! command -v "$tool" > /dev/null; then
      echo "missing tool: $tool"
      echo "0 passed, ${#proofs[@]} failed"
      exit 1
    fi
  done
  mkdir -p "$build"
  if ! make --no-print-directory ${copy//_/-}-source BUILD="$build/sources" > "$build/${copy}_source.log" 2>&1; then
    echo "make ${copy//_/-}-source failed, see $build/${copy}_source.log"
    echo "0 passed, ${#proofs[@]} failed"
    exit 1
  fi
  source=$build/sources/$copy/src/rtl
fi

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
  cp "$source"/*.sv tests/formal/*_path.sv "$work/original/"
  cp "$source"/*.sv tests/formal/*_path.sv "$work/mutant/"
  sed -f "tests/cases/$mutation" "$source/$target" > "$work/mutant/$target" || return 1
  if cmp -s "$source/$target" "$work/mutant/$target"; then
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

# Where a task of a failed proof was refuted, from its own summary
refuted() {
  local work=$1 name=$2 log where
  for log in "$work"/"$name"/logfile.txt "$work"/"$name"_*/logfile.txt; do
    [ -f "$log" ] || continue
    where=$(sed -n -E 's/.*summary: +failed assertion .* at ([A-Za-z0-9_]+\.sv:[0-9]+)[.0-9-]*( step [0-9]+)?.*/\1\2/p' \
      "$log" | head -n 1)
    if [ -n "$where" ] && ls "$(dirname "$log")"/engine_*/trace.vcd > /dev/null 2>&1; then
      echo "refuted at $where"
      return 0
    fi
  done
  return 1
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
mkdir -p "$build"
for entry in "${proofs[@]}"; do
  read -r name target mutation survivor <<< "$entry"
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
    if [ "$lp" = 1 ] && where=$(refuted "$work" "$name"); then
      message="$message, $where"
    fi
    report "$name" FAIL "$message after $seconds s, see $work/sby.log"
  else
    report "$name" PASS "$seconds s, $mutation${survivor:+, survivor $survivor}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
