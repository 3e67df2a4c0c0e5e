#!/bin/sh
# Top unit benches: rotator with segmenter, and request intake
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top/benches
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
seed=${SEED:-1}
mkdir -p "$build"

# Copy the kit clock gate model under its LVT name for this run only.
echo "top benches: taking the clock gate cell model from $cells"
{
  awk '/^primitive altos_latch \(/{found=1} found{print} found&&/^endprimitive/{exit}' "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  awk '/^module ICGx1_ASAP7_75t_R /{found=1} found{print} found&&/^endmodule/{exit}' "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/clock_gate_cell.v"
if ! grep -q '^primitive altos_latch' "$build/clock_gate_cell.v" || ! grep -q '^module ICGx1_ASAP7_75t_L' "$build/clock_gate_cell.v"; then
  echo "top benches: clock gate cell model not found"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# build and run one bench
run_bench() {
  name=$1
  shift
  echo "top benches: building $name"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --build-jobs 2 --top-module "$name" -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    tail -30 "$build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "top benches: running $name with seed $seed"
  if "$build/$name/V$name" +seed="$seed" > "$build/$name.log" 2>&1 && grep -q "PASS\|[0-9]* passed, 0 failed" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^tb_\|Error\|Fatal" "$build/$name.log"
}

run_bench tb_response \
  "$root"/rtl/rre_pkg.sv \
  "$build/clock_gate_cell.v" \
  "$root"/rtl/rre_clock_gate.sv \
  "$root"/rtl/rre_rotator.sv \
  "$root"/rtl/rre_segmenter.sv \
  "$root"/tests/top/tb_response.sv

run_bench tb_intake \
  "$root"/rtl/rre_pkg.sv \
  "$root"/tb/models/rre_fault_pkg.sv \
  "$root"/tb/models/fakeram_256x64.sv \
  "$root"/rtl/rre_sram_256x64.sv \
  "$root"/rtl/rre_intake.sv \
  "$root"/tests/top/tb_intake.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
