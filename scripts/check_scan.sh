#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_scan.sh : shift simulation of the stitched netlist
# -----------------------------------------------------------------------------
# Usage: scripts/check_scan.sh STAGE_DEF CHAINS_RPT WORK_DIR
# Takes TECH_LEF, CELL_LEFS, MACRO_LEF, CELL_LIBS and SIMULATE from the
# environment. SIMULATE runs the simulation of WORK_DIR/files.f.
set -euo pipefail

stage_def=$1
chains_rpt=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
chains=8

for file in "$stage_def" "$chains_rpt"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  $file is missing or empty"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
NETLIST_DEF=$stage_def NETLIST_V=$work/netlist.v \
  timeout 300 openroad -threads 4 -no_init -no_splash -exit "$root/scripts/write_netlist.tcl" \
  > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; echo "FAIL  netlist not written"; exit 1; }

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# Cells without a function in their Liberty, the clock gates among them, are
# skipped here and modelled by hand.
reads=""
for lib in $CELL_LIBS; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
TMPDIR=/tmp timeout 300 yosys -q -l "$work/cells.log" -p "${reads}write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 \
  || { tail -n 20 "$work/cells.log"; echo "FAIL  cell models not written"; exit 1; }

gates=$(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$work/netlist.v" | sort -u || true)
: > "$work/clock_gates.v"
for gate in $gates; do
  sed -n '/^module/,/^endmodule/p' "$root/tests/scan/clock_gate.v" \
    | sed "s/ICGx1_ASAP7_75t_L/$gate/" >> "$work/clock_gates.v"
done

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------
# Every line of the report must parse, and each header's flop count must
# match the flops listed under it.
awk -v chains=$chains '
  /^chain [0-9]+ scan_in\[[0-9]+\] scan_out\[[0-9]+\] flops [0-9]+$/ {
    chain = $2
    if ($3 != "scan_in[" chain "]" || $4 != "scan_out[" chain "]" || chain in declared) {
      print "FAIL  chains report line " NR ": " $0; bad = 1
    }
    declared[chain] = $6
    headers++
    listed[chain] = 0
    next
  }
  /^  flop [^ ]+ [a-z0-9_]+$/ && chain != "" { listed[chain]++; next }
  /^  latch [^ ]+ [a-z0-9_]+ [a-z0-9_]+$/ && chain != "" { next }
  { print "FAIL  chains report line " NR " not understood: " $0; bad = 1 }
  END {
    longest = 0
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in declared) || declared[chain] != listed[chain] || listed[chain] == 0) {
        print "FAIL  chain " chain ": " declared[chain] + 0 " flops declared, " listed[chain] + 0 " listed"
        bad = 1
      }
      lengths = lengths (chain ? ", " : "") listed[chain] + 0
      if (listed[chain] > longest) longest = listed[chain]
    }
    if (headers != chains) {
      print "FAIL  " headers + 0 " chains in the report, " chains " expected"; bad = 1
    }
    if (bad) exit 1
    print "`timescale 1ns/1ps"
    print "package scan_chains_pkg;"
    print "  localparam int CHAINS                = " chains ";"
    print "  localparam int CHAIN_LENGTH [CHAINS] = '\''{" lengths "};"
    print "  localparam int LONGEST_CHAIN         = " longest ";"
    print "endpackage"
  }
' "$chains_rpt" > "$work/scan_chains_pkg.sv" \
  || { grep FAIL "$work/scan_chains_pkg.sv"; exit 1; }

# Every scan flop of the netlist must sit on a chain
netlist_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$work/netlist.v" || true)
chain_flops=$(grep -c '^  flop ' "$chains_rpt" || true)
if [ "$netlist_flops" -ne "$chain_flops" ]; then
  echo "FAIL  $netlist_flops scan flops in the netlist, $chain_flops on chains"
  exit 1
fi

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
cat > "$work/files.f" <<LIST
$work/scan_chains_pkg.sv
$work/cells.v
$work/clock_gates.v
$root/macros/fakeregfile_128x64.sv
$work/netlist.v
$root/tests/scan/scan_tb.sv
LIST

status=0
timeout 600 $SIMULATE > "$work/sim.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|check-scan:)' "$work/sim.log" || true

if [ $status -eq 124 ]; then
  echo "FAIL  simulation timed out"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -qE "^check-scan: $chains passed, 0 failed$" "$work/sim.log"; then
  grep -vE '^(PASS|FAIL|NOTE|check-scan:)' "$work/sim.log" | tail -n 20
  echo "FAIL  scan shift simulation, log in $work/sim.log"
  exit 1
fi
