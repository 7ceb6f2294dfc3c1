#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_fault_cases.sh : bench runs that must fail on one-line RTL faults
# -----------------------------------------------------------------------------
# Usage: tests/run_fault_cases.sh [-j JOBS] [BUILD_DIR]
#
# Each case is a sed script in tests/cases that changes one line of one RTL
# file of rlm_top's sources (eco/design.json, the patched copy in
# build/eco/src). The bench is built on the good copy and on each damaged
# copy, as the sign-off bench step builds it, and the case's run must pass
# on the good copy and fail on the damaged one with a BENCH FAIL line that
# holds the case's text. A case whose sed script changes no line, or more
# than one, fails.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs=${2:?-j needs a number}; shift ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) build=$1 ;;
  esac
  shift
done
build=${build:-$root/build/fault_cases}
case "$build" in
  /*) ;;
  *) build=$PWD/$build ;;
esac
cd "$root"

# name | sed script | RTL file in the tree | run's plusargs | text of the failure
cases=(
  "bler_reset_entry|tests/cases/fault_bler_reset_entry.sed|rtl/rlm_pkg.sv|+test=ring|space 0 register 1d reset value reads"
)
# A damaged copy may name one more case here: FAULT_CASES_EXTRA="name|sed|file|plusargs|text"
[ -z "${FAULT_CASES_EXTRA:-}" ] || cases+=("$FAULT_CASES_EXTRA")

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || { echo "FAULT CASES FAIL: $tool is missing"; exit 1; }
done
make --no-print-directory eco-source > /dev/null || { echo "FAULT CASES FAIL: make eco-source failed"; exit 1; }

rm -rf "$build"
mkdir -p "$build"
python3 - eco/design.json > "$build/files.txt" <<'PYEOF' \
  || { echo "FAULT CASES FAIL: eco/design.json cannot be read"; exit 1; }
import json
import re
import sys

design = json.load(open(sys.argv[1]))
trees = set()
for path in design["files"]:
    match = re.fullmatch(r"(.*)rtl/[^/]+\.sv", path)
    trees.add(match.group(1) if match else "")
if len(trees) != 1 or "" in trees:
    sys.exit("the RTL does not come from one patched tree")
if design["bench"]["timescale"] != "1ns/1ps" or design["bench"]["top"] != "rlm_tb":
    sys.exit("the bench is not rlm_tb at 1ns/1ps")
tree = trees.pop()
print(tree)
for path in design["files"] + [tree + "sim/kit_cells.sv"] + design["bench"]["files"]:
    print(path)
PYEOF
mapfile -t sources < "$build/files.txt"
tree=${sources[0]}
sources=("${sources[@]:1}")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAULT CASES FAIL: missing source $file"; exit 1; }
done

# Damaged copies
status=0
copies=(good)
printf '%s\n' "${sources[@]}" > "$build/files_good.txt"
for entry in "${cases[@]}"; do
  IFS='|' read -r name script file plusargs text <<< "$entry"
  if [ ! -f "$script" ] || [ ! -f "$tree$file" ]; then
    echo "FAULT CASES FAIL: $name: $script or $tree$file is missing"
    status=1
    continue
  fi
  cp -r "$tree" "$build/src_$name"
  sed -f "$script" "$tree$file" > "$build/src_$name/$file"
  changed=$(diff "$tree$file" "$build/src_$name/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "FAULT CASES FAIL: $name: $script changes $changed lines of $file, not one"
    status=1
    continue
  fi
  diff "$tree$file" "$build/src_$name/$file"
  printf '%s\n' "${sources[@]/#$tree/$build/src_$name/}" > "$build/files_$name.txt"
  copies+=("$name")
done

# The builds share the jobs.
threads=$(( jobs / ${#copies[@]} > 0 ? jobs / ${#copies[@]} : 1 ))
declare -A builder
for copy in "${copies[@]}"; do
  mapfile -t files < "$build/files_$copy.txt"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --timescale 1ns/1ps --top-module rlm_tb -j "$threads" --Mdir "$build/obj_$copy" -o bench \
    "${files[@]}" > "$build/build_$copy.log" 2>&1 &
  builder[$copy]=$!
done
for copy in "${copies[@]}"; do
  if ! wait "${builder[$copy]}" || [ ! -x "$build/obj_$copy/bench" ]; then
    tail -n 20 "$build/build_$copy.log"
    echo "FAULT CASES FAIL: the $copy bench did not build"
    exit 1
  fi
done

# Runs: each case's run on the good copy, then on its damaged copy
for entry in "${cases[@]}"; do
  IFS='|' read -r name script file plusargs text <<< "$entry"
  [ -x "$build/obj_$name/bench" ] || continue
  for copy in good "$name"; do
    log=$build/${name}_$copy.log
    # shellcheck disable=SC2086
    timeout --kill-after=10 120 "$build/obj_$copy/bench" $plusargs +period_ns=1.0 > "$log" 2>&1
    code=$?
    last=$(grep -v '^ *$' "$log" | grep -v '^- ' | tail -n 1)
    first=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log")
    if [ $copy = good ]; then
      if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
        echo "$name: $plusargs passes on the good RTL"
      else
        echo "$name: $plusargs fails on the good RTL: ${first:-exit code $code, last line: $last}"
        status=1
      fi
    elif grep -q -F -e "$text" <(grep 'BENCH FAIL' "$log"); then
      echo "$name: $plusargs fails on the damaged RTL as it must: $(grep -m 1 -F -e "$text" "$log")"
    else
      echo "$name: $plusargs does not fail with '$text' on the damaged RTL: ${first:-exit code $code, last line: $last}"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "FAULT CASES PASS: ${#cases[@]} cases"
else
  echo "FAULT CASES FAIL"
fi
exit $status
