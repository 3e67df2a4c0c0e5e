#!/usr/bin/env bash
# Power ratio of the virus and sustained runs with poppy
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCRIPTS_BUILD:-$root/build/scripts}
threads=${SCRIPTS_THREADS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$build/power
cells=$build/cells
target=1.15

fail() {
  echo "power ratio: FAIL $*"
  exit 1
}

# Check the inputs
netlist=${1:-}
runs=${2:-}
[ -n "$netlist" ] || fail "no netlist given (tools/power_ratio.sh NETLIST [RUNS])"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
[ -f "$cells/ready" ] || fail "no cell models in $cells (make scripts-cells)"
mkdir -p "$work"

# Take the two runs from a file of name and plusargs lines, or the bench's own
if [ -n "$runs" ]; then
  [ -f "$runs" ] || fail "run list $runs is missing"
  virus_args=$(awk '$1 == "virus" { $1 = ""; sub(/^ +/, ""); print }' "$runs")
  sustained_args=$(awk '$1 == "sustained" { $1 = ""; sub(/^ +/, ""); print }' "$runs")
else
  virus_args="+test=virus"
  sustained_args="+test=sustained"
  for args in "$virus_args" "$sustained_args"; do
    grep -q "\"$args\"" "$root/design.json" || fail "design.json has no bench run $args"
  done
fi
[ -n "$virus_args" ] && [ -n "$sustained_args" ] || fail "the run list needs a virus and a sustained line"

# Take the bench files from the design description
bench_files=$(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$root/design.json" "$root") || fail "design.json has no bench file list"
[ -n "$bench_files" ] || fail "design.json lists no bench files"

ls "$cells"/primitives_*.v "$cells"/cells_*.v > "$work/files.f"
{
  echo "$netlist"
  echo "$root/tb/models/rre_fault_pkg.sv"
  ls "$root"/tb/models/fake*.sv
  echo "$bench_files"
  echo "$root/scripts/power_ratio.sv"
} >> "$work/files.f"

# Start every flop from a random value, as sign-off's netlist runs do, because a
# register without a reset that starts unknown can hold the engine in four states.
simulate() {
  local log=$1
  shift
  # shellcheck disable=SC2068
  timeout 900 poppy sim -f "$work/files.f" --top power_ratio -nospecify --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" -initreg random:1 $@ > "$log" 2>&1
  local status=$?
  [ $status -ne 124 ] || fail "the simulation timed out after 900 s (see $log)"
  [ $status -eq 0 ] || fail "the simulator ended with exit $status (see $log)"
}

# Find each run's steady-state window in its printout
# The virus run prints its window, and the sustained run prints the window of its
# first fixed-latency draw.
window() {
  awk '/^FIGURE (virus|sustained)_start_ns / { from = $3 } /^FIGURE (virus|sustained)_stop_ns / { to = $3 }
    END { if (to > from) print from, to }' "$1"
}

declare -A power
for run in virus sustained; do
  args=${run}_args
  args=${!args}
  log=$work/$run.log

  # Run the bench once to read the window
  echo "power ratio: running $args on the netlist"
  # shellcheck disable=SC2086
  simulate "$log" $args
  grep -E '^(FIGURE|BENCH)' "$log" | sed 's/^/power ratio:   /'
  read -r from_ns to_ns <<< "$(window "$log")"
  [ -n "${to_ns:-}" ] || fail "no steady-state window in the printout of $args"
  echo "power ratio: $run window $from_ns to $to_ns ns"

  # Run it again, recording the activity of every net over the window
  # The simulator counts from a number of ticks, which are 10 ps with the kit's cells.
  from_ticks=$(awk -v ns="$from_ns" 'BEGIN { printf "%d", ns * 100 + 0.5 }')
  # shellcheck disable=SC2086
  simulate "$work/$run.activity.log" $args +stop_ns="$to_ns" \
    --activity "$work/$run.saif" --activity-scope power_ratio.bench.dut --activity-from "$from_ticks"
  grep -q '^power window: stopped' "$work/$run.activity.log" || fail "the $run run did not reach $to_ns ns"
  [ -s "$work/$run.saif" ] || fail "no activity file for the $run run"
  duration=$(awk '/^\(DURATION/ { gsub(/[()]/, ""); print $2 }' "$work/$run.saif")
  scale=$(awk '/^\(TIMESCALE/ { gsub(/[()]/, ""); print $2, $3 }' "$work/$run.saif")
  [ "$scale" = "10 ps" ] || fail "the $run activity is in ticks of $scale, not 10 ps"
  awk -v d="$duration" -v a="$from_ns" -v b="$to_ns" 'BEGIN { exit !(d > 0 && (d / 100 - (b - a))^2 < 0.01) }' \
    || fail "the $run activity covers $duration ticks, not $from_ns to $to_ns ns"
done

# Work out both powers at the typical corner, side by side
echo "power ratio: standard-cell power of both windows"
for run in virus sustained; do
  POWER_NETLIST=$netlist POWER_ACTIVITY=$work/$run.saif POWER_SCOPE=dut POWER_SDC=$root/constraints/func.sdc \
    timeout 900 sta -no_splash -threads 1 -exit "$root/scripts/power_ratio.tcl" > "$work/$run.power.log" 2>&1 &
done
wait
for run in virus sustained; do
  grep -E '^(power|toggles):' "$work/$run.power.log" | sed -E "s/^(power|toggles):/power ratio: $run/"
  power[$run]=$(awk '/^power: standard cells/ { print $4 }' "$work/$run.power.log")
  [ -n "${power[$run]}" ] || fail "no power figure for the $run run (see $work/$run.power.log)"
done

# Compare the two
ratio=$(awk -v v="${power[virus]}" -v s="${power[sustained]}" 'BEGIN { if (s > 0) printf "%.3f", v / s }')
[ -n "$ratio" ] || fail "the sustained run has no power"
echo "power ratio: virus ${power[virus]} mW, sustained ${power[sustained]} mW, ratio $ratio (target at least $target)"
awk -v r="$ratio" -v t="$target" 'BEGIN { exit !(r >= t) }' || fail "ratio $ratio is below $target"
echo "power ratio: PASS"
