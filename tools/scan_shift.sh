#!/usr/bin/env bash
# Scan shift simulation with poppy
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCRIPTS_BUILD:-$root/build/scripts}
threads=${SCRIPTS_THREADS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$build/scan
cells=$build/cells

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

# Check the inputs
netlist=${1:-}
[ -n "$netlist" ] || fail "no netlist given (tools/scan_shift.sh NETLIST)"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
[ -f "$cells/ready" ] || fail "no cell models in $cells (make scripts-cells)"
mkdir -p "$work"

# Count the chains in the netlist
echo "scan shift: counting the chains of $netlist"
SCAN_NETLIST=$netlist timeout 600 openroad -no_splash -threads "$threads" -exit "$root/scripts/scan_shift.tcl" \
  > "$work/count.log" 2>&1
status=$?
grep '^scan chains:' "$work/count.log"
[ $status -eq 0 ] || fail "the chain count ended with exit $status (see $work/count.log)"
grep -q '^scan chains: counted' "$work/count.log" || fail "the chain count did not finish"

# Pass each chain's length and inversion to the testbench
# Every SDFH inverts from SI to QN, and so does every inverter on the way.
plusargs=$(awk '/^scan chains: chain [0-9]+ length/ {
  printf "+length%d=%d +inverted%d=%d ", $4, $6, $4, ($6 + $8) % 2 }' "$work/count.log")
[ "$(wc -w <<< "$plusargs")" -eq 16 ] || fail "the count gave $(wc -w <<< "$plusargs") of 16 chain settings"

# Shift the pattern through every chain
ls "$cells"/primitives_*.v "$cells"/cells_*.v > "$work/files.f"
{
  echo "$netlist"
  echo "$root/tb/models/rre_fault_pkg.sv"
  ls "$root"/tb/models/fake*.sv
  echo "$root/scripts/scan_shift.sv"
} >> "$work/files.f"
echo "scan shift: simulating the netlist from X with scan_en at 1"
# shellcheck disable=SC2086
timeout 900 poppy sim -f "$work/files.f" --top scan_shift -nospecify --timescale 1ns/1ps \
  --threads "$threads" $plusargs > "$work/sim.log" 2>&1
status=$?
grep -E '^(scan shift:|SCAN )' "$work/sim.log"
[ $status -ne 124 ] || fail "the simulation timed out after 900 s"
[ $status -eq 0 ] || fail "the simulator ended with exit $status (see $work/sim.log)"
grep -q '^SCAN PASS$' "$work/sim.log" || fail "see $work/sim.log"
echo "scan shift: PASS, $(awk '/^scan chains: counted/ { print $4 }' "$work/count.log") flops in 8 chains"
