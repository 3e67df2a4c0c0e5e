#!/bin/sh
# Follow lookup proofs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/model/formal
work=$root/build/follow-formal
limit=${FOLLOW_TIME_LIMIT:-1800}
kinds=${*:-issue issue_broken lines lines_broken same variant broken}
output_line=$(grep -n "assert (reference == candidate);" "$here/follow_miter.sv" | cut -d: -f1)
failed=0

# A missing tool is a failed check.
for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v $tool > /dev/null; then
    echo "follow proof: FAIL, $tool is not installed"
    exit 1
  fi
done
if ! yosys -q -p "help read_slang" > /dev/null 2>&1; then
  echo "follow proof: FAIL, the SystemVerilog front end of yosys is not installed"
  exit 1
fi

fail() {
  echo "follow proof: $kind: FAIL, $*"
  failed=1
}

# Replace exactly one line of a copy, and fail when the line is not
# found exactly once.
replace_once() {
  file=$1
  old=$2
  new=$3
  count=$(grep -cF -- "$old" "$file")
  if [ "$count" != 1 ]; then
    echo "follow proof: '$old' found $count times in $(basename "$file"), not once"
    return 1
  fi
  awk -v old="$old" -v new="$new" \
    '{ at = index($0, old); if (at) { $0 = substr($0, 1, at - 1) new substr($0, at + length(old)) } print }' \
    "$file" > "$file.new" && mv "$file.new" "$file"
}

# Registers behind a clock gate are clocked on clk with the gate's
# enable, which is how the gate cell acts at a rising edge, because the
# checker takes a single clock.
copy_drain() {
  cp "$root/rtl/rre_drain.sv" "$2"
  replace_once "$2" "module rre_drain" "module $1" \
    && replace_once "$2" "always_ff @(posedge output_clk) begin" \
      "always_ff @(posedge clk) if ((stage3_valid && !stage3_flush) || scan_en) begin"
}

copy_tag_state() {
  cp "$root/rtl/rre_tag_state.sv" "$1"
  replace_once "$1" "always_ff @(posedge alloc_clk) begin" "always_ff @(posedge clk) if (allocated || scan_en) begin" \
    && replace_once "$1" "always_ff @(posedge link_clk) begin" "always_ff @(posedge clk) if (linked || scan_en) begin" \
    && replace_once "$1" "always_ff @(posedge count_clk) begin" "always_ff @(posedge clk) if (counted || scan_en) begin"
}

# Run a job, or one task of it, under a hard limit a little above its
# own, and print the checker's summary.
run_job() {
  job=$1
  name=$2
  shift 2
  log=$folder/$name.log
  sed "s/^timeout .*/timeout $limit/" "$here/$job" > "$folder/$job"
  start=$(date +%s)
  (cd "$folder" && timeout $((limit + 120)) sby -f -d "$name" "$job" "$@" > "$log" 2>&1)
  status=$?
  seconds=$(($(date +%s) - start))
  grep -E "summary: (engine|  |counterexample|cover)|DONE" "$log" | sed 's/^SBY [0-9:]* /  /' | tail -12
}

# Only a finished k-induction is a proof.
expect_proof() {
  if [ $status = 0 ] && grep -q "successful proof by k-induction" "$log"; then
    echo "follow proof: $kind: PASS, $1 proved by k-induction in $seconds s"
  elif [ $status = 124 ] || grep -q "TIMEOUT" "$log"; then
    fail "$1 gave no answer within $limit s"
  else
    fail "$1 not proved, exit $status after $seconds s (see $log)"
  fi
}

# A counterexample must come from the base case and break a guarantee,
# given as the file and line of its assertion.
expect_counterexample() {
  if grep -q "counterexample trace \[basecase\]" "$log" \
    && grep -q "failed assertion .* at $1" "$log"; then
    trace=$(grep -o "counterexample trace \[basecase\]: .*" "$log" | head -1 | sed 's/.*: //')
    echo "follow proof: $kind: PASS, $2 in a trace from reset ($seconds s, $folder/$trace)"
  elif [ $status = 124 ] || grep -q "TIMEOUT" "$log"; then
    fail "no counterexample to $2 within $limit s"
  else
    fail "no counterexample to $2, exit $status after $seconds s (see $log)"
  fi
}

# Every cover statement must be reached, so that the assumptions leave
# the case in question possible.
expect_covers() {
  total=$(grep -c "cover (" "$here/follow_miter.sv")
  reached=$(grep -cE "summary: +reached cover statement" "$log")
  if [ $status = 0 ] && [ "$reached" = "$total" ] && ! grep -q "unreached cover" "$log"; then
    echo "follow proof: $kind: PASS, $reached of $total cases reached in $seconds s"
  else
    fail "$reached of $total cases reached, exit $status after $seconds s (see $log)"
  fi
}

for kind in $kinds; do
  folder=$work/$kind
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "follow proof: $kind, at most $limit s a run, in $folder"

  case $kind in
    issue | issue_broken)
      cp "$root/rtl/rre_pkg.sv" "$root/rtl/rre_fetch_issue.sv" "$here/issue_contract.sv" "$folder/"
      if [ $kind = issue ]; then
        run_job issue.sby proof proof
        expect_proof "the fetch issue contract"
      else
        # let a packet continue without a further host beat
        replace_once "$folder/rre_fetch_issue.sv" \
          "prepared_can_continue <= !read_first && (read_address[4:0] != '0) && (host_beats != packet_beats);" \
          "prepared_can_continue <= !read_first && (read_address[4:0] != '0);" \
          || { fail "the can_continue line was not found"; continue; }
        run_job issue.sby guarantee guarantee
        expect_counterexample "issue_contract.sv:" "an allocation breaks the contract"
      fi
      ;;

    lines | lines_broken)
      cp "$root/rtl/rre_pkg.sv" "$root/rtl/rre_clock_gate.sv" "$root/rtl/rre_tag_alloc.sv" \
        "$here/clock_gate_cell.v" "$here/line_contract.sv" "$folder/"
      if ! copy_tag_state "$folder/rre_tag_state.sv"; then
        fail "the tag state copy could not be made"
        continue
      fi
      if [ $kind = lines ]; then
        run_job lines.sby proof proof
        expect_proof "the line state contract"
      else
        # load the fields of every line at each allocation
        replace_once "$folder/rre_tag_state.sv" \
          "assign allocated = alloc_valid && alloc_tag == LINE_WIDTH'(tag);" \
          "assign allocated = alloc_valid;" \
          || { fail "the allocated line was not found"; continue; }
        run_job lines.sby guarantee guarantee
        expect_counterexample "line_contract.sv:" "a line in use breaks the contract"
      fi
      ;;

    same | variant | broken | unconstrained)
      cp "$root/rtl/rre_pkg.sv" "$root/rtl/rre_clock_gate.sv" "$here/clock_gate_cell.v" "$here/follow_miter.sv" "$folder/"
      if ! copy_drain rre_drain_reference "$folder/rre_drain_reference.sv" \
        || ! copy_drain rre_drain_candidate "$folder/rre_drain_candidate.sv"; then
        fail "the drain copies could not be made"
        continue
      fi
      candidate=$folder/rre_drain_candidate.sv
      line="follow_fresh <= !skip_head;"
      case $kind in
        variant | unconstrained)
          # drop the skipped-head term
          replace_once "$candidate" "$line" "follow_fresh <= 1'b1;" \
            || { fail "the follow_fresh line was not found"; continue; }
          ;;
        broken)
          # drop the chain term, so a chained packet waits for its follow
          replace_once "$candidate" "$line" "follow_fresh <= !skip_head && !use_chain;" \
            || { fail "the follow_fresh line was not found"; continue; }
          ;;
      esac
      case $kind in
        same)
          run_job follow.sby proof proof
          expect_proof "the miter"
          ;;
        variant)
          run_job follow.sby proof proof
          expect_proof "the miter"
          run_job follow.sby cover cover
          expect_covers
          ;;
        broken)
          run_job follow.sby ports ports
          expect_counterexample "follow_miter.sv:$output_line\." "the outputs differ"
          ;;
        unconstrained)
          run_job follow.sby unconstrained unconstrained
          expect_counterexample "follow_miter.sv:$output_line\." "the outputs differ"
          ;;
      esac
      ;;

    *)
      echo "follow proof: unknown kind $kind (issue, issue_broken, lines, lines_broken, same, variant, broken, unconstrained)"
      exit 1
      ;;
  esac
done

if [ $failed != 0 ]; then
  echo "follow proof: FAIL"
  exit 1
fi
echo "follow proof: PASS"
