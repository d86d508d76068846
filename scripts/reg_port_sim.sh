#!/usr/bin/env bash
# Register port under a core reset at each reg_clk edge of a transfer, in Icarus
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sims/reg_port
bypass=0
for argument in "$@"; do
  case $argument in
    --bypass-ready-sync) bypass=1 ;;
    *) out=$argument ;;
  esac
done
mkdir -p "$out"
log=$out/reg_port_sim.log
: > "$log"

fail() {
  echo "REG PORT SIM: FAIL, $*" | tee -a "$log"
  exit 1
}

for tool in iverilog vvp timeout awk; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

rtl=$root/rtl
bench=$root/tests/reg_port/grd_reg_port_tb.sv
sources=("$rtl/lib/grd_sync.sv" "$rtl/lib/grd_reset_sync.sv" "$rtl/lib/grd_clock_gate.sv"
         "$rtl/top/grd_reg_port.sv" "$rtl/top/grd_reg_core.sv" "$root/tests/reset/asap7_cells.v" "$bench")
for file in "${sources[@]}" "$rtl/top/grd_top.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# Wiring of the register block in grd_top
#
# The bench builds the reg_clk side and the core reset pipeline itself, so
# it stops here if grd_top no longer wires them the way the bench does.
top=$rtl/top/grd_top.sv

instance_text() {
  awk -v name="$1" '
    !found && $0 ~ "[[:space:]]" name "[[:space:]]*[(]" { found = 1 }
    found { text = text $0 }
    found && /[)];/ { exit }
    END { gsub(/[[:space:]]+/, "", text); print text }' "$top"
}

expect_instance() {
  local module=$1 instance=$2 text connection
  shift 2
  text=$(instance_text "$instance")
  [[ $text == "$module$instance("* ]] || fail "grd_top.sv has no $module $instance"
  for connection in "$@"; do
    [[ $text == *"$connection"* ]] || fail "grd_top.sv: $instance lacks $connection, which the bench assumes"
  done
}

expect_instance grd_reset_sync u_reg_reset_sync \
  ".clk(reg_clk)" ".rst_n(reg_rst_n)" ".rst_sync_n(reg_reset_sync_n)"
expect_instance grd_reset_sync u_core_reset_reg_sync \
  ".clk(reg_clk)" ".rst_n(core_rst_n)" ".rst_sync_n(core_reset_reg_n)"
expect_instance grd_sync u_core_ready_sync \
  ".clk(reg_clk)" ".d(core_reset_reg_n)" ".q(core_ready)"
expect_instance grd_reg_port u_reg_port \
  ".clk(reg_clk)" ".rst_n(reg_reset_sync_n)" ".core_ready(core_ready)" ".request(port_request)" \
  ".acknowledge(core_acknowledge)" ".read_data(core_read_data)"
expect_instance grd_reset_sync u_core_reset_sync \
  ".clk(core_clk)" ".rst_n(core_rst_n)" ".rst_sync_n(core_reset_sync_n)"
expect_instance grd_reg_core u_reg_core \
  ".clk(core_clk)" ".rst_n(reset_middle_n)" ".request(port_request)" ".acknowledge(core_acknowledge)" \
  ".read_data(core_read_data)"
for line in "reset_spine_n <= core_reset_sync_n;" "reset_middle_n <= reset_spine_n;"; do
  grep -q -F "$line" "$top" || fail "grd_top.sv lacks '$line', which the bench assumes"
done

# Compile. With --bypass-ready-sync core_ready comes straight from the reset
# synchronizer, whose output falls with the pin, and the run must fail.
defines=()
if [ $bypass -eq 1 ]; then
  defines=(-DBYPASS_READY_SYNC)
  echo "DAMAGE u_core_ready_sync bypassed: core_ready comes straight from u_core_reset_reg_sync" | tee -a "$log"
fi
image=$out/reg_port_sim.vvp
rm -f "$image"
iverilog -g2012 "${defines[@]}" -o "$image" -s grd_reg_port_tb "${sources[@]}" >> "$log" 2>&1 \
  || fail "iverilog could not compile the bench, see $log"

# Runs
#
# Each run is one vvp call that prints one SURVEY or RESULT line. A run that
# times out, stops with an error or prints no such line is counted as broken.
runs=$out/runs
rm -rf "$runs"
mkdir -p "$runs"
results=$out/results.txt
: > "$results"
broken=0

run_case() {
  local name=$1 status errors
  shift
  line=""
  timeout 60 vvp -n "$image" "$@" ${REG_PORT_SIM_ARGS:-} > "$runs/$name.log" 2>&1
  status=$?
  cat "$runs/$name.log" >> "$log"
  if [ $status -eq 124 ]; then
    echo "BROKEN $name: vvp timed out after 60 s" | tee -a "$log"
    broken=$((broken + 1))
    return 1
  fi
  line=$(grep -E '^(SURVEY|RESULT) [|]' "$runs/$name.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$line" ]; then
    echo "BROKEN $name: vvp exit $status, no result line (see $runs/$name.log)" | tee -a "$log"
    broken=$((broken + 1))
    return 1
  fi

  # The design's own assertions fail a run that the bench passed
  errors=$(grep -c '^ERROR' "$runs/$name.log")
  if [ "$errors" -gt 0 ] && [[ $line == *"| PASS |"* ]]; then
    line=$(echo "$line" | awk -F' [|] ' -v OFS=' | ' -v n="$errors" \
      '{ $8 = "FAIL"; $9 = n " design assertion messages"; print }')
  fi
  return 0
}

masters=("back-to-back:0" "spaced:8")
started=$(date +%s)

for access in write read; do
  for master in "${masters[@]}"; do
    name=${master%%:*}
    gap=${master##*:}
    run_case "${access}_${name}_survey" +access=$access +gap=$gap || continue
    echo "$line" | tee -a "$log"
    last=$(echo "$line" | awk -F' [|] ' '{ print $3 }')
    if [[ $line != *"| PASS |"* ]] || ! [[ $last =~ ^[0-9]+$ ]] || [ "$last" -lt 4 ] || [ "$last" -gt 100 ]; then
      echo "BROKEN ${access} ${name}: the undisturbed transfer did not pass" | tee -a "$log"
      broken=$((broken + 1))
      continue
    fi
    for edge in $(seq 0 "$last"); do
      combination=0
      choices=1
      while [ $combination -lt $choices ]; do
        run_case "${access}_${name}_${edge}_${combination}" \
          +access=$access +gap=$gap +edge=$edge +combination=$combination || break
        echo "$name | $line" >> "$results"
        if [ $combination -eq 0 ]; then
          choices=$(echo "$line" | awk -F' [|] ' '{ split($6, part, "/"); print part[2] }')
          if ! [[ $choices =~ ^[0-9]+$ ]]; then
            echo "BROKEN unparsed line: $line" | tee -a "$log"
            broken=$((broken + 1))
            break
          fi
        fi
        combination=$((combination + 1))
      done
    done
  done
done
elapsed=$(( $(date +%s) - started ))

# Report: per edge the flops that sampled the fall, then one line per
# outcome class with its number of combinations
report=$(awk -F' [|] ' '
  {
    master = $1; access = $3; edge = $4; label = $5; flops = $6; split($7, part, "/")
    verdict = $9; class = $10; rise = $11 + 0
    variant = access " " master
    key = variant " edge " edge
    if (!(key in seen)) {
      seen[key] = 1; order[++keys] = key
      choices[key] = part[2]
      header[key] = sprintf("EDGE %s (%s): %d combination%s, flops that sampled the fall: %s",
                            key, label, part[2], part[2] == 1 ? "" : "s", flops)
    }
    group = key SUBSEP verdict SUBSEP class
    if (!(group in count)) { classes[key, ++class_count[key]] = group }
    count[group]++
    if (!(variant in runs)) { variants[++variant_count] = variant }
    runs[variant]++
    if (part[2] > 1) { sampled[variant]++ }
    if (verdict != "PASS") {
      failed[variant]++
      if (class ~ /hung/) { hung[variant]++ }
      if (part[2] > 1) { sampled_failed[variant]++; if (class ~ /hung/) { sampled_hung[variant]++ } }
    }
    if (rise > latest) { latest = rise }
  }
  END {
    for (k = 1; k <= keys; k++) {
      key = order[k]
      print header[key]
      for (c = 1; c <= class_count[key]; c++) {
        split(classes[key, c], field, SUBSEP)
        printf "  %s %s, %d of %d: %s\n", field[2], key, count[classes[key, c]], choices[key], field[3]
      }
    }
    for (v = 1; v <= variant_count; v++) {
      variant = variants[v]
      printf "TOTAL %s: %d combinations, %d fail (%d hung); at the edges where flops sampled the fall: %d, %d fail (%d hung)\n",
        variant, runs[variant], failed[variant], hung[variant], sampled[variant], sampled_failed[variant],
        sampled_hung[variant]
    }
    printf "LATEST reg_ack rise while core_rst_n was low: reg_clk edge %d of the reset\n", latest
  }' "$results")
echo "$report" | tee -a "$log"

combinations=$(wc -l < "$results")
failures=$(awk -F' [|] ' '$9 != "PASS"' "$results" | wc -l)
hangs=$(awk -F' [|] ' '$9 != "PASS" && $10 ~ /hung/' "$results" | wc -l)
echo "NOTE $combinations combinations in ${elapsed} s" | tee -a "$log"

if [ $broken -gt 0 ]; then
  fail "$broken runs broken, $failures of $combinations combinations fail ($hangs hung)"
fi
[ "$combinations" -gt 0 ] || fail "no combination was run"
if [ "$failures" -gt 0 ]; then
  fail "$failures of $combinations combinations fail, $hangs of them hung"
fi
echo "REG PORT SIM: PASS ($combinations combinations)" | tee -a "$log"
exit 0
