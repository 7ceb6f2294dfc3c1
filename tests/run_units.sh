#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_units.sh : build and run the unit testbenches
# -----------------------------------------------------------------------------
# Usage: tests/run_units.sh [BUILD_DIR] [--damage-db-table]
# Builds like tests/run_bench.sh. With --damage-db-table only the mapper sweep
# runs, on a copy of the dB table changed by tests/cases/db_table_damage.sed,
# and it must fail.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=
damage=0
for arg in "$@"; do
  case "$arg" in
    --damage-db-table) damage=1 ;;
    -*) echo "unknown option $arg"; exit 2 ;;
    *) build=$arg ;;
  esac
done
build=${build:-$root/build/units}
case "$build" in
  /*) ;;
  *) build=$PWD/$build ;;
esac
cd "$root"

flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique
       --timescale 1ns/1ps -j 4)
passed=0
failed=0

now() { date +%s.%N; }
since() { awk -v start="$1" -v end="$(now)" 'BEGIN { printf "%.1f", end - start }'; }

report() {
  local name=$1 verdict=$2 text=$3
  printf '%-22s %s  %s\n' "$name" "$verdict" "$text"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Builds TOP from the given sources into DIR/obj, or prints the log's tail.
build_unit() {
  local dir=$1 top=$2
  shift 2
  mkdir -p "$dir"
  if ! verilator "${flags[@]}" --top-module "$top" --Mdir "$dir/obj" -o "$top" "$@" \
       > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    return 1
  fi
}

# A run passes on exit code 0 with UNIT PASS as its last own line.
run_passed() {
  local code=$1 log=$2
  [ "$code" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)" = "UNIT PASS" ] \
    && ! grep -q -e 'UNIT FAIL' -e '%Error' -e '%Fatal' "$log"
}

first_failure() {
  grep -m 1 -e 'UNIT FAIL' -e '%Error' -e '%Fatal' "$1"
}

# -----------------------------------------------------------------------------
# Mapper accuracy sweep
# -----------------------------------------------------------------------------
mapper_files=(rtl/rlm_pkg.sv rtl/rlm_mapper.sv rtl/rlm_db_sum_table.sv rtl/rlm_clock_gate.sv
              sim/kit_cells.sv tb/unit/rlm_mapper_sweep_tb.sv)

sweep() {
  local name=$1 dir=$2 table=$3
  local start log code inside outside
  start=$(now)
  log=$dir/run.log
  if ! build_unit "$dir" rlm_mapper_sweep_tb "${mapper_files[@]}" "$table"; then
    report "$name" FAIL "build failed, log in $dir/build.log"
    return
  fi
  timeout 600 "$dir/obj/rlm_mapper_sweep_tb" > "$log" 2>&1
  code=$?
  inside=$(awk '/^FIGURE sinr_inside /  { print $3, "dB (limit " $6 "),", $9, "results" }' "$log")
  outside=$(awk '/^FIGURE sinr_outside / { print $3, "dB (limit " $6 "),", $9, "results" }' "$log")
  if [ -z "$inside" ] || [ -z "$outside" ]; then
    report "$name" FAIL "figure line missing, exit $code, log in $log"
  elif run_passed "$code" "$log"; then
    report "$name" PASS "inside $inside, outside $outside, $(since "$start") s"
  else
    report "$name" FAIL "inside $inside, outside $outside, $(since "$start") s: $(first_failure "$log")"
  fi
}

if [ $damage -eq 1 ]; then
  dir=$build/mapper_damaged
  mkdir -p "$dir"
  damage_script=tests/cases/db_table_damage.sed
  sed -f "$damage_script" rtl/rlm_db_table.sv > "$dir/rlm_db_table.sv"
  changed=$(diff rtl/rlm_db_table.sv "$dir/rlm_db_table.sv" | grep -c '^>')
  wanted=$(grep -c '^s' "$damage_script")
  if [ "$changed" -ne "$wanted" ]; then
    report mapper_sweep_damaged FAIL "$changed of $wanted table entries changed by $damage_script"
  else
    sweep mapper_sweep_damaged "$dir" "$dir/rlm_db_table.sv"
  fi
else
  sweep mapper_sweep "$build/mapper" rtl/rlm_db_table.sv

  # ---------------------------------------------------------------------------
  # Estimator grid times
  # ---------------------------------------------------------------------------
  # Cycle limits from the RLM block specification, section 4.2. Lane counts
  # other than the design's build from a copy of the package.
  for entry in "2 512" "4 256" "6 176"; do
    read -r lanes limit <<< "$entry"
    name=grid_lanes$lanes
    dir=$build/$name
    start=$(now)
    mkdir -p "$dir"
    package=rtl/rlm_pkg.sv
    if [ "$lanes" -ne 4 ]; then
      package=$dir/rlm_pkg.sv
      sed "s/^\(  localparam int LANES *= \)[0-9]*;/\1$lanes;/" rtl/rlm_pkg.sv > "$package"
    fi
    if ! grep -q "^  localparam int LANES *= $lanes;" "$package"; then
      report "$name" FAIL "LANES is not $lanes in $package"
      continue
    fi
    if ! build_unit "$dir" rlm_estimator_grid_tb "$package" rtl/rlm_estimator.sv rtl/rlm_gold.sv \
         rtl/rlm_lane.sv rtl/rlm_clock_gate.sv sim/kit_cells.sv tb/unit/rlm_estimator_grid_tb.sv; then
      report "$name" FAIL "build failed at $lanes lanes, log in $dir/build.log"
      continue
    fi
    log=$dir/run.log
    timeout 300 "$dir/obj/rlm_estimator_grid_tb" +grid_limit="$limit" > "$log" 2>&1
    code=$?
    figure=$(awk -v lanes="$lanes" '/^FIGURE grid_cycles / && $5 == lanes {
               print $3, "cycles per grid (limit " $7 "),", $13, "pilots per cycle" }' "$log")
    first=$(awk '/^FIGURE first_read / { print $3 }' "$log")
    if [ -z "$figure" ] || [ -z "$first" ]; then
      report "$name" FAIL "figure line missing, exit $code, log in $log"
    elif run_passed "$code" "$log"; then
      report "$name" PASS "$figure, first read $first cycles after the grant, $(since "$start") s"
    else
      report "$name" FAIL "$figure, $(since "$start") s: $(first_failure "$log")"
    fi
  done
fi

echo "units: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
