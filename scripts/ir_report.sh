#!/usr/bin/env bash
# Power and IR drop report of a sign-off run
set -uo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
signoff_dir=${IR_SIGNOFF:-build/signoff}
variant=${LAYOUT_VARIANT:-base}
layout_def=${IR_DEF:-build/flow/results/asap7/rre/$variant/6_final.def}
work=${IR_BUILD:-build/ir-report}
pictures=${IR_PICTURES:-runs}
run=${IR_RUN:-$signoff_dir}
threads=${IR_THREADS:-2}
python=${PYTHON:-python3}

fail() {
  echo "ir report: FAIL $*"
  exit 1
}

# Check the inputs
[ -f signoff/rre.toml ] || fail "run from the project's root"
for needed in report.json power/instances.tsv activity/activity.tcl ir/VDD.voltage.csv ir/VSS.voltage.csv; do
  [ -f "$signoff_dir/$needed" ] || fail "$signoff_dir/$needed is missing; give IR_SIGNOFF a sign-off run with power and ir"
done
[ -f "$layout_def" ] || fail "layout $layout_def is missing"
mkdir -p "$work"
echo "ir report: sign-off run $signoff_dir, layout $layout_def, named $run"

# Split the power and read the activity
ratio_args=()
ratio_dir=${SCRIPTS_BUILD:-build/scripts}/power
if [ -f "$ratio_dir/virus.power.log" ] && [ -f "$ratio_dir/sustained.power.log" ]; then
  ratio_args=(--ratio-dir "$ratio_dir")
else
  echo "ir report: no power ratio logs in $ratio_dir, so the sustained run is left out"
fi
"$python" "$scripts/ir_power.py" "$signoff_dir" "${ratio_args[@]}" | tee "$work/power.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "power split"

# Draw both rails
"$python" "$scripts/ir_map.py" "$signoff_dir" --def "$layout_def" --run "$run" --out "$pictures" | tee "$work/map.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "IR maps"

# Judge the grid with the bump nearest each worst pin left out
# The limits file fixes the IR workload and the configuration's own file holds the
# sources, so a full copy of that file with fewer sources is judged on its own.
[ "${IR_BUMP_OUT:-1}" = 1 ] || { echo "ir report: done, bump left out not run"; exit 0; }
config=$work/rre_bump_out.toml
"$python" "$scripts/ir_bump_out.py" --config signoff/rre.toml --ir "$signoff_dir/ir" --out "$config" \
  | tee "$work/bump_out.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "configuration without the bumps"
signoff validate "$config" || fail "sign-off does not read $config"
echo "ir report: sign-off ir check without those bumps, about 30 minutes"
signoff run "$config" -D variant="$variant" --only ir -j "$threads" --out "$work/signoff-bump-out" \
  > "$work/signoff-bump-out.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|ERROR|N/A) +(power|ir)|fail drop|Percentage|SIGNOFF" "$work/signoff-bump-out.log" | sed 's/^/ir report:   /'
for rail in VDD VSS; do
  log=$work/signoff-bump-out/ir/$rail.log
  [ -f "$log" ] || fail "no $rail result in $work/signoff-bump-out (exit $status, see $work/signoff-bump-out.log)"
  echo "ir report: $rail without its bump: $(grep -E 'Worstcase IR drop|Percentage drop' "$log" | tr -s ' ' | tr '\n' ' ')"
done
echo "ir report: done"
