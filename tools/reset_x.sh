#!/usr/bin/env bash
# Four-state reset check with poppy
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCRIPTS_BUILD:-$root/build/scripts}
threads=${SCRIPTS_THREADS:-3}
work=$build/reset
cells=$build/cells

fail() {
  echo "reset x: FAIL $*"
  exit 1
}

# Check the inputs
netlist=${1:-}
[ -n "$netlist" ] || fail "no netlist given (tools/reset_x.sh NETLIST)"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
[ -f "$cells/ready" ] || fail "no cell models in $cells (make scripts-cells)"
mkdir -p "$work"

# Run the netlist from X with the macro models
ls "$cells"/primitives_*.v "$cells"/cells_*.v > "$work/files.f"
{
  echo "$netlist"
  echo "$root/tb/models/rre_fault_pkg.sv"
  ls "$root"/tb/models/fake*.sv
  echo "$root/scripts/reset_x.sv"
} >> "$work/files.f"
echo "reset x: simulating $netlist in four states"
timeout 600 poppy sim -f "$work/files.f" --top reset_x -nospecify --timescale 1ns/1ps \
  --threads "$threads" > "$work/sim.log" 2>&1
status=$?
grep -E '^(reset x:|RESET )' "$work/sim.log"
[ $status -ne 124 ] || fail "the simulation timed out after 600 s"
[ $status -eq 0 ] || fail "the simulator ended with exit $status (see $work/sim.log)"
grep -q '^RESET PASS$' "$work/sim.log" || fail "see $work/sim.log"
echo "reset x: PASS"
