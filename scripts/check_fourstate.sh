#!/usr/bin/env bash
# Four-state control output check

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design_json=${DESIGN_JSON:-$root/designs/rob_top.json}
out=${CHECK_OUT:-$root/build/checks/fourstate}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cell_liberty=$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
cell_model=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench_dir=$root/tests/fourstate

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

# Check tools and inputs
for tool in yosys iverilog vvp jq; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$design_json" "$cell_liberty" "$cell_model" "$bench_dir/rob_fourstate_tb.v" \
    "$bench_dir/rob_fourstate_slice_probe.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# Collect the RTL and SRAM models named by the design file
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
echo "fourstate: ${#files[@]} RTL files, ${#models[@]} SRAM models and ${#partitions[@]} partitions from their RTL (${partitions[*]}) from $design_json"

rm -rf "$out"
mkdir -p "$out"

# Convert the RTL to plain Verilog, keeping the hierarchy for the slice probes
echo "fourstate: converting the RTL with yosys"
start=$SECONDS
{
  for model in "${models[@]}"; do
    echo "read_verilog -lib $model"
  done
  echo "read_liberty -lib $cell_liberty"
  echo "read_slang --keep-hierarchy --top rob_top ${files[*]}"
  echo "hierarchy -top rob_top"
  echo "proc"
  echo "opt_clean"
  echo "write_verilog -noattr $out/rob_top_plain.v"
} > "$out/convert.ys"
if ! yosys -q -l "$out/convert.log" -s "$out/convert.ys" > /dev/null 2>&1; then
  grep -iE 'error|unknown' "$out/convert.log" | head -20
  fail "conversion failed (see $out/convert.log)"
fi
[ -s "$out/rob_top_plain.v" ] || fail "conversion wrote no netlist"
echo "fourstate: converted in $((SECONDS - start)) s"

# Refuse a netlist with initial values, since they would hide unknown state
if grep -qE '^\s*initial\b' "$out/rob_top_plain.v"; then
  fail "the converted netlist has initial values"
fi

# Compile with Icarus; the kit's cell models provide the clock gate
echo "fourstate: compiling with Icarus"
start=$SECONDS
if ! iverilog -g2012 -o "$out/rob_fourstate_tb.vvp" -s rob_fourstate_tb \
    "$bench_dir/rob_fourstate_tb.v" "$bench_dir/rob_fourstate_slice_probe.v" \
    "$out/rob_top_plain.v" "${models[@]}" "$cell_model" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -20
  fail "compilation failed (see $out/compile.log)"
fi
echo "fourstate: compiled in $((SECONDS - start)) s, $(grep -c 'sorry: ifnone' "$out/compile.log") specify paths of the cell models ignored"

# Run
echo "fourstate: running"
start=$SECONDS
timeout 1200 vvp -n "$out/rob_fourstate_tb.vvp" 2>&1 | tee "$out/run.log" | grep --line-buffered '^fourstate:'
status=${PIPESTATUS[0]}
echo "fourstate: simulated in $((SECONDS - start)) s"
grep -E '^(FIGURE|PASS|FAIL)' "$out/run.log"

[ $status -eq 0 ] || fail "simulation exited with status $status (see $out/run.log)"
grep -q '^FAIL' "$out/run.log" && exit 1
grep -q '^PASS fourstate' "$out/run.log" || fail "no PASS line in $out/run.log"
exit 0
