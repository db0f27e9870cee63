#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cell_dir=$kit/verilog/stdcell
sram_model=$root/rtl/models/fakeregfile_128x64.v
bench=$root/tb/scan_shift_tb.sv
time_limit=${SCAN_TIME_LIMIT:-3600}

usage() {
  echo "usage: $0 slice --netlist FILE --chains FILE [--out DIR]"
  echo "       $0 top --netlist FILE --chains FILE --slice-netlist FILE --slice-chains FILE [--out DIR]"
  exit 2
}

fail() {
  echo "scan: FAIL $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Read the arguments
[ $# -ge 1 ] || usage
level=$1
shift
case $level in
  slice|top) ;;
  *) usage ;;
esac
netlist=
chains=
slice_netlist=
slice_chains=
out=$root/build/verif/scan_shift/$level
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --netlist) netlist=$2 ;;
    --chains) chains=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --slice-chains) slice_chains=$2 ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$netlist" ] && [ -n "$chains" ] || usage
if [ "$level" = top ]; then
  [ -n "$slice_netlist" ] && [ -n "$slice_chains" ] || usage
fi

# Check tools and inputs
for tool in iverilog vvp awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cell_files=(
  "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cell_dir/empty.v"
)
for file in "$bench" "$sram_model" "${cell_files[@]}" "$netlist" "$chains" \
    ${slice_netlist:+"$slice_netlist"} ${slice_chains:+"$slice_chains"}; do
  [ -f "$file" ] || fail "missing $file"
done
echo "scan: $level netlist $netlist"
echo "scan: $level chain table $chains"
if [ "$level" = top ]; then
  echo "scan: slice netlist $slice_netlist"
  echo "scan: slice chain table $slice_chains"
fi

rm -rf "$out"
mkdir -p "$out"

# Build the cell models in all three threshold flavours. The kit ships the
# RVT models only, and the LVT and SLVT cells have the same function, so each
# module is copied under their suffixes. The kit repeats its primitives in
# every file, so each is kept once. Tap, filler and decap cells come from the
# kit's empty modules. Flop outputs get 10 ps of delay, because with a
# zero-delay clock tree a flop on a short branch would otherwise change its
# output before a flop on a deeper branch has sampled it.
awk -v library="$out/cells.v" '
  FNR == 1 { in_module = 0; in_primitive = 0 }
  /^module / { in_module = 1; text = ""; flop = ($2 ~ /^(DFF|SDF)/) }
  /^primitive / { in_primitive = 1; name = $2; primitive = "" }
  in_module && flop && /^[ \t]*buf \(QN?,/ { sub(/buf \(/, "buf #(0.01) (") }
  in_module { text = text $0 "\n" }
  in_primitive { primitive = primitive $0 "\n" }
  /^endmodule/ && in_module { in_module = 0; modules = modules text }
  /^endprimitive/ && in_primitive {
    in_primitive = 0
    if (!(name in seen)) { seen[name] = 1; primitives = primitives primitive }
  }
  END {
    printf "`timescale 1ns/10ps\n%s", primitives > library
    count = split("R L SL", flavours, " ")
    for (i = 1; i <= count; i++) {
      copy = modules
      gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavours[i], copy)
      printf "%s", copy > library
    }
  }' "${cell_files[@]}" || fail "could not build the cell models"
grep -q 'SDFHx1_ASAP7_75t_SL' "$out/cells.v" && grep -q 'buf #(0.01) (QN' "$out/cells.v" \
  || fail "the cell models lack the scan flops or their output delay"

# Check that every cell of the netlists has a model
netlists=("$netlist")
[ "$level" = top ] && netlists+=("$slice_netlist")
awk '/^module /{ sub(/[(;].*/, "", $2); print $2 }' "$out/cells.v" "$sram_model" "${netlists[@]}" \
  | sort -u > "$out/models.txt"
awk '/^ *(module|wire|input|output|inout|assign|endmodule)([ \[;]|$)/ { next }
     /^ +[A-Za-z_][A-Za-z0-9_]* +[\\A-Za-z_]/ { print $1 }' "${netlists[@]}" | sort -u > "$out/cells_used.txt"
missing=$(comm -23 "$out/cells_used.txt" "$out/models.txt")
[ -z "$missing" ] || fail "no model for: $(echo $missing)"
echo "scan: $(wc -l < "$out/cells_used.txt") cell types, every one with a model"

# Check one chain table against its netlist: positions 0 to n - 1 in each
# chain, every scan flop of the netlist in exactly one chain and nothing else.
# Writes chain and length pairs to NAME.lengths.
check_table() {
  local table=$1 design=$2 name=$3
  awk -F'\t' 'NR > 1 { gsub(/\\/, "", $3); print $3 }' "$table" | sort > "$out/$name.table_flops.txt"
  awk '/^ +SDF[A-Za-z0-9_]+ +[\\A-Za-z_]/ { name = $2; sub(/^\\/, "", name); print name }' "$design" \
    | sort > "$out/$name.netlist_flops.txt"
  local table_count netlist_count repeated only_table only_netlist
  table_count=$(wc -l < "$out/$name.table_flops.txt")
  netlist_count=$(wc -l < "$out/$name.netlist_flops.txt")
  repeated=$(uniq -d "$out/$name.table_flops.txt" | wc -l)
  only_table=$(comm -23 "$out/$name.table_flops.txt" "$out/$name.netlist_flops.txt" | wc -l)
  only_netlist=$(comm -13 "$out/$name.table_flops.txt" "$out/$name.netlist_flops.txt" | wc -l)
  echo "scan: $name table lists $table_count flops, netlist has $netlist_count scan flops"
  [ "$table_count" -gt 0 ] || fail "$name chain table is empty"
  [ "$repeated" -eq 0 ] || fail "$name chain table lists $repeated flops more than once"
  [ "$only_table" -eq 0 ] || fail "$only_table flops of the $name chain table are not scan flops of its netlist"
  [ "$only_netlist" -eq 0 ] || fail "$only_netlist scan flops of the $name netlist are in no chain"
  awk -F'\t' -v name="$name" '
    NR == 1 { next }
    $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "bad line " NR; bad = 1; next }
    { count[$1]++; if (($1, $2) in seen) { print "position " $2 " of chain " $1 " repeated"; bad = 1 } seen[$1, $2] = 1 }
    END {
      for (chain in count) {
        for (position = 0; position < count[chain]; position++) {
          if (!((chain, position) in seen)) { print "chain " chain " lacks position " position; bad = 1 }
        }
      }
      if (bad) exit 1
      for (chain in count) print chain, count[chain]
    }' "$table" > "$out/$name.lengths.raw" || fail "$name chain table: $(head -3 "$out/$name.lengths.raw" | tr '\n' ' ')"
  sort -n "$out/$name.lengths.raw" > "$out/$name.lengths"
}

# Expected length of every scan_out, in port order
if [ "$level" = slice ]; then
  check_table "$chains" "$netlist" slice
  awk '{ length_of[$1] = $2 }
       END { for (c = 0; c < 8; c++) { if (!(c in length_of)) exit 1; printf "%x\n", length_of[c] } }' \
    "$out/slice.lengths" > "$out/lengths.hex" || fail "the slice chain table has not chains 0 to 7"
  [ "$(wc -l < "$out/slice.lengths")" -eq 8 ] || fail "the slice chain table has $(wc -l < "$out/slice.lengths") chains, not 8"
  defines=()
else
  check_table "$slice_chains" "$slice_netlist" slice
  check_table "$chains" "$netlist" top
  [ "$(wc -l < "$out/slice.lengths")" -eq 8 ] || fail "the slice chain table has $(wc -l < "$out/slice.lengths") chains, not 8"
  [ "$(wc -l < "$out/top.lengths")" -eq 5 ] || fail "the top chain table has $(wc -l < "$out/top.lengths") chains, not 5"
  slices=$(grep -cE '^ +rob_slice +[\\A-Za-z_]' "$netlist")
  [ "$slices" -eq 8 ] || fail "the top netlist has $slices slice instances, not 8"
  # Slice s chain c is port 8 s + c; the top's own chains are 64 to 68
  awk 'FNR == 1 { file++ }
       file == 1 { slice_length[$1] = $2; next }
       { top_length[$1] = $2 }
       END {
         for (p = 0; p < 69; p++) {
           if (p < 64) { if (!((p % 8) in slice_length)) exit 1; value = slice_length[p % 8] }
           else { if (!(p in top_length)) exit 1; value = top_length[p] }
           printf "%x\n", value
         }
       }' "$out/slice.lengths" "$out/top.lengths" > "$out/lengths.hex" \
    || fail "the chain tables do not give chains 0 to 7 of the slice and 64 to 68 of the top"
  defines=(-DSCAN_TOP)
fi
echo "scan: slice chain lengths $(awk '{ printf "%d ", $2 }' "$out/slice.lengths")"
[ "$level" = top ] && echo "scan: top chain lengths $(awk '{ printf "%d ", $2 }' "$out/top.lengths")"

# Compile with Icarus. The kit's models carry specify blocks that Icarus only
# partly supports; its notes on them are kept in the log.
echo "scan: compiling with Icarus"
start=$SECONDS
if ! iverilog -g2012 "${defines[@]}" -o "$out/scan_shift_tb.vvp" -s scan_shift_tb \
    "$bench" "$out/cells.v" "$sram_model" "${netlists[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -20
  fail "compilation failed (see $out/compile.log)"
fi
echo "scan: compiled in $((SECONDS - start)) s"

# Shift
echo "scan: shifting"
start=$SECONDS
timeout "$time_limit" vvp -n "$out/scan_shift_tb.vvp" +lengths="$out/lengths.hex" 2>&1 | tee "$out/shift.log"
status=${PIPESTATUS[0]}
echo "scan: simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "simulation stopped with status $status (see $out/shift.log)"
grep -qx 'SCAN SHIFT PASS' "$out/shift.log" && ! grep -q 'FAIL' "$out/shift.log" || fail "see $out/shift.log"
echo "SCAN SHIFT PASS"
