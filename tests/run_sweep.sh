#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_sweep.sh : bench runs over clock periods and seeds
# -----------------------------------------------------------------------------
# Usage: tests/run_sweep.sh [--short] [--damage SED] [-j JOBS] [-t SECONDS] [BUILD_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=
short=0
damage=
jobs=8
limit=120
while [ $# -gt 0 ]; do
  case "$1" in
    --short) short=1 ;;
    --damage) damage=${2:?--damage needs a sed script}; shift ;;
    -j) jobs=${2:?-j needs a number}; shift ;;
    -t) limit=${2:?-t needs seconds}; shift ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) build=$1 ;;
  esac
  shift
done
build=${build:-$root/build/sweep}
case "$build" in
  /*) ;;
  *) build=$PWD/$build ;;
esac
if [ -n "$damage" ]; then
  case "$damage" in
    /*) ;;
    *) damage=$PWD/$damage ;;
  esac
  [ -f "$damage" ] || { echo "SWEEP FAIL: $damage is missing"; exit 1; }
fi
cd "$root"

for tool in verilator python3 timeout make; do
  command -v "$tool" > /dev/null || { echo "SWEEP FAIL: $tool is missing"; exit 1; }
done

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------
# Release 1.0 reads design.json, and release 1.1 eco/design.json, whose
# sources in build/eco/src carry the T312 patch. The low-power build (lp)
# reads design_lp.json, whose sources in build/lp/src add the gating patch.
# The grade (fast) reads design_fast.json, whose sources in build/lp_eco/src
# add the cut points and the hold patches on top of the low-power build's.
# With --damage the grade's bench is built alone, on a copy of its sources
# whose RTL the sed script has changed, and the script passes only if one of
# its runs fails on a wrong event or register.
benches=(1.0 1.1 fast lp)
[ -z "$damage" ] || benches=(fast)
declare -A config=([1.0]=design.json [1.1]=eco/design.json [fast]=design_fast.json [lp]=design_lp.json)
declare -A folder=([1.0]=release_1.0 [1.1]=release_1.1 [fast]=fast [lp]=lp)
declare -A built

for target in eco-source lp-source lp-eco-source; do
  if ! make --no-print-directory $target; then
    echo "SWEEP FAIL: make $target failed"
    exit 1
  fi
done

# Prints the bench's top, time scale, include folders and files, one a line.
# The kit cells are taken from the tree that holds the configuration's RTL,
# because the gating patch adds ICGx8DC_ASAP7_75t_L to its own copy only.
read_config() {
  python3 - "$1" <<'EOF'
import json
import re
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
trees = set()
for path in design["files"]:
    match = re.fullmatch(r"(.*)rtl/[^/]+\.sv", path)
    if not match:
        sys.exit(f"{path} does not lie in an rtl folder")
    trees.add(match.group(1))
if len(trees) != 1:
    sys.exit("the RTL comes from more than one tree: " + ", ".join(sorted(tree or "." for tree in trees)))
tree = trees.pop()
print("tree", tree)
print("top", bench["top"])
print("timescale", bench["timescale"])
for folder in design["inc"] + bench["inc"]:
    print("inc", folder)
for path in design["files"] + [tree + "sim/kit_cells.sv"] + bench["files"]:
    print("file", path)
EOF
}

# Copies the tree and applies the damage to its RTL. The sed script must
# change at least one file.
damage_tree() {
  local tree=$1 copy=$2 source changed=0
  rm -rf "$copy"
  cp -r "$tree" "$copy"
  : > "$copy.diff"
  for source in "$tree"rtl/*.sv; do
    sed -f "$damage" "$source" > "$copy/rtl/${source##*/}"
    if ! cmp -s "$source" "$copy/rtl/${source##*/}"; then
      changed=$((changed + 1))
      diff "$source" "$copy/rtl/${source##*/}" >> "$copy.diff"
    fi
  done
  [ $changed -gt 0 ]
}

build_bench() {
  local release=$1 threads=$2
  local dir=$build/${folder[$release]}
  local top= timescale= tree= key value file index
  local flags=() files=()
  mkdir -p "$dir"
  if ! read_config "${config[$release]}" > "$dir/sources.txt" 2> "$dir/build.log"; then
    echo "${config[$release]} cannot be read" >> "$dir/build.log"
    return 1
  fi
  while read -r key value; do
    case "$key" in
      tree) tree=$value ;;
      top) top=$value ;;
      timescale) timescale=$value ;;
      inc) flags+=("-I$value") ;;
      file) files+=("$value") ;;
    esac
  done < "$dir/sources.txt"
  for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "missing source $file" > "$dir/build.log"; return 1; }
  done

  # Damaged copy
  if [ -n "$damage" ]; then
    if [ -z "$tree" ]; then
      echo "${config[$release]} lists the frozen RTL in rtl/, which is not copied for a damage" > "$dir/build.log"
      return 1
    fi
    if ! damage_tree "$tree" "$dir/src"; then
      echo "$damage changes no RTL file of $tree" > "$dir/build.log"
      return 1
    fi
    for index in "${!files[@]}"; do
      file=${files[$index]}
      [[ $file == "$tree"* ]] && files[$index]=$dir/src/${file#"$tree"}
    done
  fi

  # The sign-off bench step also builds with --x-assign unique, which
  # tests/run_bench.sh leaves out.
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --timescale "$timescale" --top-module "$top" -j "$threads" --Mdir "$dir/obj" -o bench \
    "${flags[@]}" "${files[@]}" > "$dir/build.log" 2>&1
}

# The benches build side by side and share the jobs.
threads=$(( jobs / ${#benches[@]} > 0 ? jobs / ${#benches[@]} : 1 ))
build_start=$(date +%s)
declare -A builder
for release in "${benches[@]}"; do
  rm -f "$build/${folder[$release]}/obj/bench"
  build_bench "$release" "$threads" &
  builder[$release]=$!
done
for release in "${benches[@]}"; do
  if wait "${builder[$release]}" && [ -x "$build/${folder[$release]}/obj/bench" ]; then
    built[$release]=1
    echo "bench $release built from ${config[$release]}"
    [ -z "$damage" ] || cat "$build/${folder[$release]}/src.diff"
  else
    built[$release]=0
    echo "SWEEP FAIL: bench $release did not build, log in $build/${folder[$release]}/build.log"
    tail -n 20 "$build/${folder[$release]}/build.log"
  fi
done
echo "builds took $(( $(date +%s) - build_start )) s"

# -----------------------------------------------------------------------------
# Run list
# -----------------------------------------------------------------------------
# One line a run: bench, test, core period, ring period, start, plusargs.
# The run's own plusargs come first and +period_ns last, as at sign-off.
# The ring period of 10.0 ns is the bench's default and is not passed.
# Releases 1.1 and lp run at their own core period of 1.0 ns alone and take
# none of the near-edge seeds, which are drawn for 0.909091 ns.
periods=(0.5 0.625 0.8 0.909091 0.93 0.97 1.0)
hold_tests="hold_expiry hold_release hold_reset"
declare -A bench_periods=([1.0]="${periods[*]}" [1.1]=1.0 [fast]="${periods[*]}" [lp]=1.0)
declare -A bench_tests=([1.0]="noise stall" [1.1]="noise stall" [fast]="noise stall $hold_tests"
                        [lp]="noise stall")
declare -A near_edge_tests=([1.0]=noise [fast]="noise $hold_tests")
declare -A reset_period=([1.0]=1.0 [1.1]=1.0 [fast]=0.909091 [lp]=1.0)
if [ $short -eq 1 ]; then
  seeds=(1)
  random_seeds=(1 2 3 4)
  near_edge_seeds=(615)
else
  seeds=(1 2 3)
  random_seeds=({1..16})
  near_edge_seeds=(57 615 734 1822)
fi

# A damaged copy runs the hold runs alone, because its noise runs can take
# a minute each to fail.
if [ -n "$damage" ]; then
  bench_tests[fast]=$hold_tests
  near_edge_tests[fast]=$hold_tests
fi

runs=()
for release in "${benches[@]}"; do
  for test in ${bench_tests[$release]}; do
    for period in ${bench_periods[$release]}; do
      for ring in 10.0 10.01; do
        if [ $short -eq 1 ] && [ $ring = 10.01 ] && [ $period != 0.909091 ] && [ $period != 0.93 ]; then
          continue
        fi
        ring_arg=
        [ $ring = 10.0 ] || ring_arg=" +ring_period_ns=$ring"
        for seed in "${seeds[@]}"; do
          runs+=("$release|$test|$period|$ring|seed $seed|+test=$test +verilator+seed+$seed$ring_arg +period_ns=$period")
        done
      done
    done
  done

  # Seeds whose drawn ring start lies 50 to 62 ps after a core edge at the
  # grade's period, where the start must be moved for the whole run. The
  # start is drawn before any run begins, so the hold runs get it too.
  for test in ${near_edge_tests[$release]:-}; do
    for seed in "${near_edge_seeds[@]}"; do
      runs+=("$release|$test|0.909091|10.0|seed $seed|+test=$test +verilator+seed+$seed +period_ns=0.909091")
    done
  done

  [ -z "$damage" ] || continue
  period=${reset_period[$release]}
  for seed in "${random_seeds[@]}"; do
    runs+=("$release|reset_random|$period|10.0|random $seed|+test=reset_random +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=$period")
  done
  runs+=("$release|reset_random|$period|10.0|zeros|+test=reset_random +verilator+rand+reset+0 +period_ns=$period")
  runs+=("$release|reset_random|$period|10.0|ones|+test=reset_random +verilator+rand+reset+1 +period_ns=$period")
done

log_name() {
  local release=$1 test=$2 period=$3 ring=$4 start=$5
  echo "$build/${folder[$release]}/logs/${test}_period${period}_ring${ring}_${start// /}.log"
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# Each run leaves its log and a .code file with the exit code and seconds.
# A run with neither is reported as failed.
for release in "${benches[@]}"; do
  rm -rf "$build/${folder[$release]}/logs"
  mkdir -p "$build/${folder[$release]}/logs"
done
rm -f "$build/summary.txt"

run_one() {
  local release=$1 test=$2 period=$3 ring=$4 start=$5 plusargs=$6
  local log code begin
  log=$(log_name "$release" "$test" "$period" "$ring" "$start")
  [ "${built[$release]}" = 1 ] || return
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout --kill-after=10 "$limit" "$build/${folder[$release]}/obj/bench" $plusargs > "$log" 2>&1
  code=$?
  echo "$code $(awk -v begin="$begin" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - begin }')" \
    > "$log.code"
}

echo "${#runs[@]} runs, $jobs at a time, $limit s each at most"
sweep_start=$(date +%s)
running=0
for entry in "${runs[@]}"; do
  IFS='|' read -r release test period ring start plusargs <<< "$entry"
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_one "$release" "$test" "$period" "$ring" "$start" "$plusargs" &
  running=$((running + 1))
done
wait
sweep_seconds=$(( $(date +%s) - sweep_start ))

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# A run passes as at sign-off: exit code 0, BENCH PASS as its last own line,
# and no BENCH FAIL, %Error or Assertion failed anywhere in the log.
declare -A count
passed=0
failed=0
timed_out=0
caught=0

# Failures of the bench's own aim, which say nothing of a damage
aim_failures='cannot be aimed|no ring edge|aim missed|never reached|latency|reference request'

judge() {
  local release=$1 test=$2 period=$3 ring=$4 start=$5
  local log code seconds last verdict text
  log=$(log_name "$release" "$test" "$period" "$ring" "$start")
  seconds=-
  if [ "${built[$release]}" != 1 ]; then
    verdict=FAIL text="bench did not build"
  elif [ ! -f "$log" ] || [ ! -f "$log.code" ]; then
    verdict=FAIL text="no log"
  else
    read -r code seconds < "$log.code"
    last=$(grep -v '^ *$' "$log" | grep -v '^- ' | tail -n 1)
    text=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log")
    if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
      verdict=TIMEOUT text="no verdict after $limit s"
    elif [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$text" ]; then
      verdict=PASS text=
    elif [ -n "$text" ]; then
      verdict=FAIL
    elif [ ! -s "$log" ]; then
      verdict=FAIL text="empty log, exit code $code"
    else
      verdict=FAIL text="exit code $code, last line: $last"
    fi
  fi
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    FAIL) failed=$((failed + 1)) ;;
    TIMEOUT) timed_out=$((timed_out + 1)) ;;
  esac
  count[$release|$test|$verdict]=$(( ${count[$release|$test|$verdict]:-0} + 1 ))
  if [ $verdict = FAIL ] && echo "$text" | grep -q -E 'BENCH FAIL|Assertion failed' \
     && ! echo "$text" | grep -q -E "$aim_failures"; then
    caught=$((caught + 1))
  fi
  printf '%-6s %-13s %-9s %-6s %-10s %-7s %6s  %s\n' \
    "$release" "$test" "$period" "$ring" "$start" "$verdict" "$seconds" "$text"
}

# The sources are named by their commit, and marked when the tree differs
# from it or holds a source that is not committed yet.
sources=$(git rev-parse --short HEAD 2> /dev/null || echo "no commit")
source_paths=(rtl tb model macros sim eco lp design.json design_fast.json design_lp.json)
if ! git diff --quiet HEAD -- "${source_paths[@]}" 2> /dev/null \
   || [ -n "$(git ls-files --others --exclude-standard -- "${source_paths[@]}" 2> /dev/null)" ]; then
  sources="$sources with local changes"
fi

{
  echo "bench sweep, $( [ $short -eq 1 ] && echo short || echo full ) form, sources $sources"
  [ -z "$damage" ] || echo "the grade's RTL damaged by ${damage#"$root"/}"
  echo
  printf '%-6s %-13s %-9s %-6s %-10s %-7s %6s  %s\n' \
    bench test period ring start result seconds "first failure"
  for entry in "${runs[@]}"; do
    IFS='|' read -r release test period ring start plusargs <<< "$entry"
    judge "$release" "$test" "$period" "$ring" "$start"
  done

  echo
  printf '%-6s %-13s %5s %6s %6s %8s\n' bench test runs passed failed timeouts
  for release in "${benches[@]}"; do
    [ "$release" = "${benches[0]}" ] || echo
    tests=${bench_tests[$release]}
    [ -n "$damage" ] || tests="$tests reset_random"
    for test in $tests; do
      pass=${count[$release|$test|PASS]:-0}
      fail=${count[$release|$test|FAIL]:-0}
      late=${count[$release|$test|TIMEOUT]:-0}
      printf '%-6s %-13s %5d %6d %6d %8d\n' "$release" "$test" $((pass + fail + late)) "$pass" "$fail" "$late"
    done
  done

  echo
  echo "total: ${#runs[@]} runs, $passed passed, $failed failed, $timed_out timed out, $sweep_seconds s"
  for release in "${benches[@]}"; do
    [ "${built[$release]}" = 1 ] || echo "SWEEP FAIL: bench $release did not build"
  done
  if [ $((failed + timed_out)) -eq 0 ] && [ $passed -eq ${#runs[@]} ]; then
    echo "SWEEP PASS"
  else
    echo "SWEEP FAIL"
  fi

  # Damage check
  if [ -n "$damage" ]; then
    if [ $caught -gt 0 ]; then
      echo "DAMAGE CHECK PASS: $caught of ${#runs[@]} runs fail on a wrong event or register"
    else
      echo "DAMAGE CHECK FAIL: no run fails on a wrong event or register"
    fi
  fi
} | tee "$build/summary.txt"

if [ -n "$damage" ]; then
  grep -q '^DAMAGE CHECK PASS' "$build/summary.txt"
else
  grep -qx 'SWEEP PASS' "$build/summary.txt"
fi
