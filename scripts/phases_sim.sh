#!/usr/bin/env bash
# Kernel table runs of the bench on a copy of the RTL built for 16 kernel phases (Verilator)
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sims/phases
rtl_source=$root/rtl
phases=16
tests=(kernel regs golden)

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_source=${2:?--rtl needs a folder}; shift ;;
    *) out=$1 ;;
  esac
  shift
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
log=$out/phases_sim.log
: > "$log"

fail() {
  echo "PHASES SIM: FAIL, $*" | tee -a "$log"
  exit 1
}

for tool in verilator timeout sed grep; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
sram_model=$flow_home/platforms/asap7/verilog/fakeram_256x64.v
golden=tests/cases/golden_p$phases.hex
for file in "$sram_model" "$root/$golden" "$root/tests/reset/asap7_cells.v" "$rtl_source/top/grd_top.sv"; do
  [ -f "$file" ] || fail "no file $file"
done

# The kit's SRAM model ORs each write into the old word; a RAM overwrites it
sed -e '/^ *specify/,/^ *endspecify/d' \
  -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
  "$sram_model" > "$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= (wd_in);' "$out/fakeram_256x64.v" || fail "the SRAM model's write was not found"

# RTL copy with the phase count set. Older trees, without the parameter
# package, set it as grd_top's parameter default instead.
rtl=$out/rtl
rm -rf "$rtl"
cp -r "$rtl_source" "$rtl"
if [ -f "$rtl/lib/grd_params_pkg.sv" ]; then
  target=$rtl/lib/grd_params_pkg.sv
  sed -i -E "s/^( *localparam int KERNEL_PHASES = )[0-9]+;/\1$phases;/" "$target"
  set_lines=$(grep -c -E "^ *localparam int KERNEL_PHASES = $phases;" "$target")
else
  target=$rtl/top/grd_top.sv
  sed -i -E "s/^( *parameter int KERNEL_PHASES = )[0-9]+/\1$phases/" "$target"
  set_lines=$(grep -c -E "^ *parameter int KERNEL_PHASES = $phases\b" "$target")
fi
[ "$set_lines" -eq 1 ] || fail "KERNEL_PHASES could not be set to $phases in $target"
echo "KERNEL_PHASES set to $phases in $target" | tee -a "$log"

# Build. The C++ is compiled without optimization: on a busy machine that
# saves about seven minutes of build for about a minute more of runs.
timeout 1800 verilator --binary -j 2 -O1 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 -Wno-fatal -Wno-lint -Wno-style \
  --timing --top-module grd_tb -Mdir "$out/obj" \
  "$root"/tb/grd_tb_pkg.sv "$root"/tb/grd_tb.sv "$rtl"/lib/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv \
  "$root"/tests/reset/asap7_cells.v "$out/fakeram_256x64.v" >> "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after 1800 s"
[ $status -eq 0 ] || fail "verilator could not build the bench, see $log"

# Runs, from the root so that the bench finds its golden case
cd "$root" || fail "cannot enter $root"
errors='^(ERROR|BENCH FAIL)|%Error|Assertion failed'
failures=0
passes=0
for test in "${tests[@]}"; do
  run_log=$out/$test.log
  timeout 600 "$out/obj/Vgrd_tb" +test=$test +period_ns=0.941 > "$run_log" 2>&1
  status=$?
  cat "$run_log" >> "$log"
  reason=""
  if [ $status -eq 124 ]; then
    reason="timed out after 600 s"
  elif [ $status -ne 0 ]; then
    reason="stopped with exit $status"
  elif ! grep -q "PARAMS gives $phases kernel phases" "$run_log"; then
    reason="PARAMS did not give $phases kernel phases"
  elif grep -q -E "$errors" "$run_log"; then
    reason="errors in $run_log"
  elif [ "$(grep -E -v '^(- |$)' "$run_log" | tail -1)" != "BENCH PASS" ]; then
    reason="no BENCH PASS at the end of $run_log"
  fi
  if [ -z "$reason" ]; then
    echo "PASS $test"
    passes=$((passes + 1))
  else
    grep -E "$errors" "$run_log" | head -8
    echo "FAIL $test: $reason"
    failures=$((failures + 1))
  fi
done

[ $failures -eq 0 ] || fail "$failures of ${#tests[@]} runs failed at $phases kernel phases"
[ $passes -gt 0 ] || fail "no run printed BENCH PASS"
echo "PHASES SIM: PASS, ${#tests[@]} runs at $phases kernel phases" | tee -a "$log"
