#!/usr/bin/env bash
# Grant to first beat latency check

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design_json=${DESIGN_JSON:-$root/designs/rob_top.json}
out=${CHECK_OUT:-$root/build/checks/latency}
threads=3
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=$root/tests/latency/rob_latency_tb.sv

fail() {
  echo "FAIL latency: $*"
  exit 1
}

# Check tools and inputs
for tool in verilator jq make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$design_json" "$cell_model" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

# Collect the RTL named by the design file
files=()
while read -r file; do
  case $file in
    /*) ;;
    *) file=$root/$file ;;
  esac
  [ -f "$file" ] || fail "missing RTL file $file"
  files+=("$file")
done < <(jq -r '.files[]' "$design_json")
# A macro is an SRAM with a model of its own, or a hardened partition whose
# module is in the RTL files, which is simulated from that RTL
models=()
partitions=()
while read -r macro; do
  model=$root/rtl/models/$macro.v
  if [ -f "$model" ]; then
    models+=("$model")
  elif grep -qE "^[[:space:]]*module[[:space:]]+$macro\b" "${files[@]}"; then
    partitions+=("$macro")
  else
    fail "macro $macro has no model $model and no module in the RTL files"
  fi
done < <(jq -r '.macros[]?' "$design_json")
[ ${#files[@]} -gt 0 ] || fail "no RTL files in $design_json"
echo "latency: ${#files[@]} RTL files, ${#models[@]} SRAM models and ${#partitions[@]} partitions from their RTL (${partitions[*]}) from $design_json"

rm -rf "$out"
mkdir -p "$out"

# Build the bench; the kit's cell models provide the clock gate
echo "latency: building with Verilator ($threads jobs) in $out"
start=$SECONDS
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module rob_latency_tb -Mdir "$out/obj" -o rob_latency_tb \
    "$bench" "${files[@]}" "${models[@]}" "$cell_model" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "bench did not build (see $out/build.log)"
fi
echo "latency: built in $((SECONDS - start)) s, $(grep -c '^%Warning' "$out/build.log") warnings in $out/build.log"

# Run the bench
echo "latency: running"
start=$SECONDS
timeout 600 "$out/obj/rob_latency_tb" 2>&1 | tee "$out/run.log" | grep --line-buffered '^latency:'
status=${PIPESTATUS[0]}
echo "latency: simulated in $((SECONDS - start)) s"
grep -E '^(FIGURE|PASS|FAIL)' "$out/run.log"

[ $status -eq 0 ] || fail "bench exited with status $status (see $out/run.log)"
grep -q '^FAIL' "$out/run.log" && exit 1
grep -q '^FIGURE grant_to_beat_cycles [0-9]' "$out/run.log" || fail "no FIGURE line in $out/run.log"
grep -q '^PASS latency' "$out/run.log" || fail "no PASS line in $out/run.log"
exit 0
