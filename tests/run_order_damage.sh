#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_order_damage.sh : noise runs on RTL with the T312 order swapped
# -----------------------------------------------------------------------------
# Usage: tests/run_order_damage.sh [BUILD_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/order_damage}
case "$build" in
  /*) ;;
  *) build=$PWD/$build ;;
esac
cd "$root"

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || { echo "ORDER DAMAGE CHECK FAIL: $tool is missing"; exit 1; }
done
make --no-print-directory eco-source > /dev/null || { echo "ORDER DAMAGE CHECK FAIL: make eco-source failed"; exit 1; }

# Damaged copy of the patched sources
rm -rf "$build"
mkdir -p "$build"
cp -r build/eco/src "$build/src"
target=$build/src/rtl/rlm_indication.sv
sed -f tests/cases/t312_order_swapped.sed build/eco/src/rtl/rlm_indication.sv > "$target"
if cmp -s build/eco/src/rtl/rlm_indication.sv "$target"; then
  echo "ORDER DAMAGE CHECK FAIL: tests/cases/t312_order_swapped.sed changed nothing"
  exit 1
fi
diff build/eco/src/rtl/rlm_indication.sv "$target"

# The grade's file list, read from the damaged copy
python3 - design_fast.json "$build/src" > "$build/files.txt" <<'PYEOF' || { echo "ORDER DAMAGE CHECK FAIL: design_fast.json cannot be read"; exit 1; }
import json
import sys

design = json.load(open(sys.argv[1]))
for path in design["files"] + ["sim/kit_cells.sv"] + design["bench"]["files"]:
    print(path.replace("build/eco/src", sys.argv[2], 1))
PYEOF
mapfile -t files < "$build/files.txt"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      --timescale 1ns/1ps --top-module rlm_tb -j 4 --Mdir "$build/obj" -o bench "${files[@]}" \
      > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "ORDER DAMAGE CHECK FAIL: the damaged bench did not build"
  exit 1
fi

# Every noise run must fail on the damaged RTL
status=0
for period in 1.0 0.909091 0.93; do
  log=$build/noise_$period.log
  "$build/obj/bench" +test=noise +period_ns=$period > "$log" 2>&1
  code=$?
  last=$(grep -v '^ *$' "$log" | grep -v '^- ' | tail -n 1)
  first=$(grep -m 1 'BENCH FAIL' "$log")
  if [ -n "$first" ]; then
    echo "noise at $period ns fails as it must: $first ($last)"
  else
    echo "noise at $period ns passed on the damaged RTL (exit code $code, last line: $last)"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "ORDER DAMAGE CHECK PASS"
else
  echo "ORDER DAMAGE CHECK FAIL"
fi
exit $status
