#!/bin/sh
# Ordering core unit bench
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
tags=${TAGS:-}
lines=${LINES:-}
build=$root/build/corefix/bench${tags}${lines:+l$lines}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Build another tag or line count from a copy of the package.
package=$root/rtl/rre_pkg.sv
if [ -n "$tags$lines" ]; then
  cp "$package" "$build/rre_pkg.sv"
  package=$build/rre_pkg.sv
fi
if [ -n "$tags" ]; then
  echo "core: TAG_COUNT $tags"
  sed -i "s/localparam int TAG_COUNT = [0-9]*;/localparam int TAG_COUNT = $tags;/" "$package"
  grep -q "TAG_COUNT = $tags;" "$package"
fi
if [ -n "$lines" ]; then
  echo "core: LINE_COUNT $lines"
  sed -i "s/localparam int LINE_COUNT = [0-9]*;/localparam int LINE_COUNT = $lines;/" "$package"
  grep -q "LINE_COUNT = $lines;" "$package"
fi

# Make a run-time copy of the kit clock gate model under its LVT name.
echo "core: taking the clock gate model from $cells"
{
  sed -n '/^primitive altos_latch (/,/^endprimitive/p' "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  awk '/^module ICGx1_ASAP7_75t_R /{keep=1} keep{print} keep&&/^endmodule/{exit}' "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/clock_gate_cell.v"
grep -q '^primitive altos_latch' "$build/clock_gate_cell.v"
grep -q '^module ICGx1_ASAP7_75t_L' "$build/clock_gate_cell.v"

echo "core: building"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 2 --top-module tb_core -Mdir "$build/obj" \
  "$package" \
  "$root"/tb/models/rre_fault_pkg.sv \
  "$root"/tb/models/fakeram_256x128.sv \
  "$root"/tb/models/fakeram7_256x32.sv \
  "$root"/tb/models/fakeregfile_128x64.sv \
  "$build/clock_gate_cell.v" \
  "$root"/rtl/rre_clock_gate.sv \
  "$root"/rtl/rre_sram_256x128.sv \
  "$root"/rtl/rre_sram_256x32.sv \
  "$root"/rtl/rre_regfile_128x64.sv \
  "$root"/rtl/rre_fifo.sv \
  "$root"/rtl/rre_tag_alloc.sv \
  "$root"/rtl/rre_tag_state.sv \
  "$root"/rtl/rre_scheduler.sv \
  "$root"/rtl/rre_fetch_lists.sv \
  "$root"/rtl/rre_fetch_issue.sv \
  "$root"/rtl/rre_fill.sv \
  "$root"/rtl/rre_rob_bank.sv \
  "$root"/rtl/rre_rob.sv \
  "$root"/rtl/rre_drain.sv \
  "$root"/rtl/rre_core.sv \
  "$root"/tests/core/tb_core.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

echo "core: running"
"$build/obj/Vtb_core" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
