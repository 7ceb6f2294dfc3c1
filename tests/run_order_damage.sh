#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_order_damage.sh : noise runs on RTL with the T312 order swapped
# -----------------------------------------------------------------------------
# Usage: tests/run_order_damage.sh [-j JOBS] [BUILD_DIR]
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
build=${build:-$root/build/order_damage}
case "$build" in
  /*) ;;
  *) build=$PWD/$build ;;
esac
cd "$root"

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || { echo "ORDER DAMAGE CHECK FAIL: $tool is missing"; exit 1; }
done
make --no-print-directory lp-eco-source > /dev/null || { echo "ORDER DAMAGE CHECK FAIL: make lp-eco-source failed"; exit 1; }

# The grade's sources, one tree of patched copies
rm -rf "$build"
mkdir -p "$build"
python3 - design_fast.json > "$build/files.txt" <<'PYEOF' \
  || { echo "ORDER DAMAGE CHECK FAIL: design_fast.json cannot be read"; exit 1; }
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
tree = trees.pop()
print(tree)
for path in design["files"] + [tree + "sim/kit_cells.sv"] + design["bench"]["files"]:
    print(path)
PYEOF
mapfile -t sources < "$build/files.txt"
tree=${sources[0]}
sources=("${sources[@]:1}")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "ORDER DAMAGE CHECK FAIL: missing source $file"; exit 1; }
done

# Damaged copy
cp -r "$tree" "$build/src"
target=$build/src/rtl/rlm_indication.sv
sed -f tests/cases/t312_order_swapped.sed "${tree}rtl/rlm_indication.sv" > "$target"
if cmp -s "${tree}rtl/rlm_indication.sv" "$target"; then
  echo "ORDER DAMAGE CHECK FAIL: tests/cases/t312_order_swapped.sed changed nothing"
  exit 1
fi
diff "${tree}rtl/rlm_indication.sv" "$target"
printf '%s\n' "${sources[@]}" > "$build/files_good.txt"
printf '%s\n' "${sources[@]/#$tree/$build/src/}" > "$build/files_damaged.txt"

# The two builds share the jobs.
threads=$(( jobs / 2 > 0 ? jobs / 2 : 1 ))
build_bench() {
  local copy=$1 files
  mapfile -t files < "$build/files_$copy.txt"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --timescale 1ns/1ps --top-module rlm_tb -j "$threads" --Mdir "$build/obj_$copy" -o bench "${files[@]}" \
    > "$build/build_$copy.log" 2>&1
}
build_bench good &
good_build=$!
build_bench damaged &
damaged_build=$!
for copy in good damaged; do
  pid=$good_build
  [ $copy = damaged ] && pid=$damaged_build
  if ! wait $pid || [ ! -x "$build/obj_$copy/bench" ]; then
    tail -n 20 "$build/build_$copy.log"
    echo "ORDER DAMAGE CHECK FAIL: the $copy bench did not build"
    exit 1
  fi
done

# The same runs pass on the patched RTL and fail on the damaged copy, on a
# wrong event or register rather than on the bench's own aim.
aim_failures='cannot be aimed|no ring edge|aim missed|never reached|latency|reference request'
status=0
for period in 1.0 0.909091 0.93; do
  for copy in good damaged; do
    log=$build/noise_${copy}_$period.log
    "$build/obj_$copy/bench" +test=noise +period_ns=$period > "$log" 2>&1
    code=$?
    last=$(grep -v '^ *$' "$log" | grep -v '^- ' | tail -n 1)
    first=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log")
    if [ $copy = good ]; then
      if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
        echo "noise at $period ns passes on the patched RTL"
      else
        echo "noise at $period ns fails on the patched RTL: ${first:-exit code $code, last line: $last}"
        status=1
      fi
    elif [ -n "$first" ] && ! echo "$first" | grep -q -E "$aim_failures"; then
      echo "noise at $period ns fails on the damaged RTL as it must: $first"
    else
      echo "noise at $period ns does not fail on a wrong event or register on the damaged RTL: ${first:-exit code $code, last line: $last}"
      status=1
    fi
  done
done
if [ $status -eq 0 ]; then
  echo "ORDER DAMAGE CHECK PASS"
else
  echo "ORDER DAMAGE CHECK FAIL"
fi
exit $status
