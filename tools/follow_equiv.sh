#!/usr/bin/env bash
# Equivalence of the RTL with its follow-lookup variant, with eqcheck
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kind=${1:-variant}
mode=${2:-reset}
wall=${3:-1800}
threads=${EQUIV_THREADS:-3}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "follow equivalence: FAIL $*"
  exit 1
}

case $kind in
  variant | same | broken) ;;
  *) fail "unknown kind $kind (tools/follow_equiv.sh [variant|same|broken] [reset|settled] [SECONDS])" ;;
esac
case $mode in
  reset | settled) ;;
  *) fail "unknown mode $mode" ;;
esac

# eqcheck refuses paths through links, so work in the real build folder
work=$(realpath "$root/build")/follow-equiv/$kind-$mode
rm -rf "$work"
mkdir -p "$work/in" "$work/variant"
echo "follow equivalence: $kind in mode $mode, at most $wall s, in $work"

# Copy the RTL and drop the skipped-head term from the follow lookup. The
# kind same keeps the copy as it is and must pass, and the kind broken
# enables tdo in Shift-IR alone and must fail.
cp "$root"/rtl/*.sv "$work/variant/"
if [ "$kind" = broken ]; then
  sed -i 's/tdo_en <= state == SHIFT_IR || state == SHIFT_DR;/tdo_en <= state == SHIFT_IR;/' "$work/variant/rre_tap.sv"
  diff -q "$root/rtl/rre_tap.sv" "$work/variant/rre_tap.sv" > /dev/null \
    && fail "the tdo_en line of rtl/rre_tap.sv was not found"
fi
if [ "$kind" = variant ]; then
  sed -i "s/follow_fresh <= !skip_head;/follow_fresh <= 1'b1;/" \
    "$work/variant/rre_drain.sv"
  diff -q "$root/rtl/rre_drain.sv" "$work/variant/rre_drain.sv" > /dev/null \
    && fail "the follow lookup line of rtl/rre_drain.sv was not found"
fi

# The libraries, slow corner, in the order that synthesis reads them
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      libs+=("$file")
    done
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64; do
  libs+=("$lib_dir/$macro.lib")
done

sources() {
  echo "$1/rre_pkg.sv"
  ls "$1"/*.sv | grep -v '/rre_pkg.sv$'
}

# Write both designs as references
echo "follow equivalence: writing the references"
for side in golden:"$root/rtl" candidate:"$work/variant"; do
  name=${side%%:*}
  # shellcheck disable=SC2046
  gatesyn ref --top rre $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$work/in/$name.found" -o "$work/in/$name.v" $(sources "${side#*:}") > "$work/$name.log" 2>&1 \
    || { tail -5 "$work/$name.log"; fail "no reference of the $name"; }
done

# The checker takes word cells only in the golden, so the candidate is
# lowered to gate cells. Its x constants become 0, and the job takes an x
# of the golden as don't care, as make equiv does.
echo "follow equivalence: lowering the candidate to gate cells"
liberty_reads=""
for file in "${libs[@]}"; do
  case $file in
    *.gz) ;;
    *) liberty_reads="$liberty_reads read_liberty -lib $file;" ;;
  esac
done
TMPDIR=/tmp yosys -q -p "$liberty_reads read_verilog -icells $work/in/candidate.v; hierarchy -top rre; techmap;
  opt_clean; setundef -zero; write_verilog -noexpr -noattr $work/in/candidate_gates.v" > "$work/lower.log" 2>&1 \
  || { tail -5 "$work/lower.log"; fail "the candidate could not be lowered"; }

# job
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/candidate_gates.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: 'rre'"
  echo "verilog_design2_top: 'rre'"
  echo "liberty_files: [$(printf '%s, ' "${libs[@]}" | sed 's/, $//')]"
  echo "mode: $mode"
  if [ "$mode" = reset ]; then
    echo "reset: {rst_n: 0, trst_n: 0}"
    echo "reset_cycles: 20"
  fi
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: [clk, tck]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer
echo "follow equivalence: proving"
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep 'Verdict:' "$work/run.log" | tail -1
case $status in
  0) echo "follow equivalence: PASS, $kind is equivalent in mode $mode" ;;
  1) fail "$kind differs from the RTL (see $work/run.log)" ;;
  2) fail "no answer, the verdict above tells why (see $work/run.log)" ;;
  *) fail "the checker ended with exit $status (see $work/run.log)" ;;
esac
