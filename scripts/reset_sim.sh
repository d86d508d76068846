#!/usr/bin/env bash
# Four-state reset simulation of grd_top in Icarus
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sims/reset
damage=0
for argument in "$@"; do
  case $argument in
    --remove-reset) damage=1 ;;
    *) out=$argument ;;
  esac
done
mkdir -p "$out"
log=$out/reset_sim.log
: > "$log"

fail() {
  echo "RESET SIM: FAIL, $*" | tee -a "$log"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
sram_model=$flow_home/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$sram_model" ] || fail "no SRAM model at $sram_model"

# SRAM model without its timing checks, which Icarus cannot parse
sed '/^ *specify/,/^ *endspecify/d' "$sram_model" > "$out/fakeram_256x64.v"

# RTL, or with --remove-reset a copy without the reset of reg_ack. The
# state machine never assigns reg_ack outside its reset and two of its states,
# so in the copy it stays unknown at idle and the run must fail.
rtl=$root/rtl
if [ $damage -eq 1 ]; then
  rm -rf "$out/rtl"
  cp -r "$root/rtl" "$out/rtl"
  rtl=$out/rtl
  sed -i '0,/reg_ack <= 1.b0;/{//d}' "$rtl/top/grd_reg_port.sv"
  if cmp -s "$root/rtl/top/grd_reg_port.sv" "$rtl/top/grd_reg_port.sv"; then
    fail "the reset of reg_ack was not found in grd_reg_port.sv"
  fi
  echo "DAMAGE reset of reg_ack removed in $rtl/top/grd_reg_port.sv" | tee -a "$log"
fi

# Compile
sources=("$rtl"/lib/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv)
iverilog -g2012 -o "$out/reset_sim.vvp" -s grd_reset_tb \
  "${sources[@]}" "$root/tests/reset/asap7_cells.v" "$out/fakeram_256x64.v" "$root/tests/reset/grd_reset_tb.sv" \
  >> "$log" 2>&1 || fail "iverilog could not compile the RTL, see $log"

# Run
timeout 900 vvp -n "$out/reset_sim.vvp" ${RESET_SIM_ARGS:-} > "$out/run.log" 2>&1
status=$?
cat "$out/run.log" >> "$log"
grep -E '^(RESET|PASS|FAIL|NOTE|DAMAGE)' "$out/run.log"
[ $status -eq 124 ] && fail "vvp timed out after 900 s"
[ $status -eq 0 ] || fail "vvp stopped with exit $status"

# The design's own assertions count as failures too
errors=$(grep -c -E '^ERROR|Assertion' "$out/run.log")
[ "$errors" -eq 0 ] || fail "$errors assertion messages in $out/run.log"
grep -q '^RESET SIM: PASS' "$out/run.log" || exit 1
exit 0
