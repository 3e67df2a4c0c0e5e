#!/bin/sh
# Request rate testbench run
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/test/intake
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Make a run-time copy of the kit clock gate model under its LVT name.
echo "intake rate: taking the clock gate model from $cells"
{
  sed -n '/^primitive altos_latch (/,/^endprimitive/p' "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  awk '/^module ICGx1_ASAP7_75t_R /{keep=1} keep{print} keep&&/^endmodule/{exit}' "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/clock_gate_cell.v"
grep -q '^module ICGx1_ASAP7_75t_L' "$build/clock_gate_cell.v"

# Build with the package first and every other source after it.
echo "intake rate: building"
sources=$(ls "$root"/rtl/*.sv | grep -v '/rre_pkg.sv$')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 2 --top-module tb_intake_rate -Mdir "$build/obj" \
  "$root"/rtl/rre_pkg.sv "$root"/tb/models/rre_fault_pkg.sv "$root"/tb/models/fakeram_256x128.sv \
  "$root"/tb/models/fakeram_256x64.sv "$root"/tb/models/fakeram7_256x32.sv "$root"/tb/models/fakeregfile_128x64.sv \
  "$build/clock_gate_cell.v" $sources "$root"/tests/intake/tb_intake_rate.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

echo "intake rate: running"
"$build/obj/Vtb_intake_rate" | tee "$build/run.log"
grep -q '^intake rate: PASS$' "$build/run.log"
