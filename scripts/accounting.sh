#!/usr/bin/env bash
# Cycle accounting of the bench's workload run (Verilator, outside sign-off)
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/sims/accounting}
mkdir -p "$out"
log=$out/accounting.log
: > "$log"

fail() {
  echo "ACCOUNTING: FAIL, $*" | tee -a "$log"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
sram_model=$flow_home/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$sram_model" ] || fail "no SRAM model at $sram_model"

# The kit's SRAM model ORs each write into the old word; a RAM overwrites it
sed -e '/^ *specify/,/^ *endspecify/d' \
  -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
  "$sram_model" > "$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= (wd_in);' "$out/fakeram_256x64.v" || fail "the SRAM model's write was not found"

verilator --binary -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style --timing --top-module grd_tb_accounting \
  -Mdir "$out/obj" "$root"/tb/grd_tb_pkg.sv "$root"/tb/grd_tb.sv "$root"/tests/cases/grd_tb_accounting.sv \
  "$root"/rtl/lib/*.sv "$root"/rtl/slice/*.sv "$root"/rtl/top/*.sv \
  "$root"/tests/reset/asap7_cells.v "$out/fakeram_256x64.v" >> "$log" 2>&1 || fail "verilator could not build the bench, see $log"

timeout 900 "$out/obj/Vgrd_tb_accounting" +test=workload +period_ns=0.941 > "$out/workload.log" 2>&1
status=$?
cat "$out/workload.log" >> "$log"
grep -E '^(FIGURE|PASS|FAIL|ERROR)' "$out/workload.log"
[ $status -eq 124 ] && fail "the run timed out after 900 s"
[ $status -eq 0 ] || fail "the run stopped with exit $status"
grep -q '^FIGURE vis_grid_cycles' "$out/workload.log" || fail "no accounting figures in the run's output"
