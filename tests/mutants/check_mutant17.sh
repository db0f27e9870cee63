#!/usr/bin/env bash
# Mutant 17 equivalence proof
set -u -o pipefail

pin=${1:-A}
out=${2:-build/mutants}
sby_command=${SBY:-sby}
work=$out/mutant17_pin_$pin
started=$(date +%s)

fail() {
  echo "check-mutant-17: FAIL ($1)"
  exit 1
}

if [[ $pin != A && $pin != B ]]; then
  fail "MUTANT_PORT must be A or B, not '$pin'"
fi
command -v "$sby_command" >/dev/null || fail "$sby_command not found"
command -v python3 >/dev/null || fail "python3 not found"

# Build the miter and prove it
echo "check-mutant-17: pin $pin bit 4 of walker 2's next-tag select inverted, abc pdr, in $work"
mkdir -p "$out"
timeout 1800 "$sby_command" -f -j 1 -d "$work" tests/mutants/mutant17.sby "pin_$pin"
status=$?
seconds=$(( $(date +%s) - started ))

# Show the mutation site and the tool's verdict
grep -h "mutant17: site" "$work/model/design.log" 2>/dev/null | sed 's/^/check-mutant-17: /'
verdict=$(awk '{print $1}' "$work/status" 2>/dev/null)
echo "check-mutant-17: result lines"
grep -E "Proved output|Property proved|Output 0 of miter|summary: engine_0|failed assertion|counterexample trace|DONE \(" \
  "$work/logfile.txt" 2>/dev/null | sed 's/^/    /'

if [[ $status -eq 0 && $verdict == PASS ]] && grep -q "summary: engine_0 (abc pdr) returned PASS" "$work/logfile.txt"; then
  echo "check-mutant-17: PASS (pin $pin: no output of rob_release_ptr changes under any inputs from a start of zeros, proved by PDR in ${seconds} s)"
  exit 0
fi

# Print the counterexample that separates the copies
if [[ $verdict == FAIL && -f $work/engine_0/trace.vcd ]]; then
  echo "check-mutant-17: counterexample, original/mutant values (walker 2 as valid/tag)"
  python3 tests/mutants/trace_summary.py "$work/engine_0/trace.vcd" | sed 's/^/    /' \
    || fail "pin $pin: counterexample in $work/engine_0/trace.vcd could not be read"
  fail "pin $pin: the mutant changes an output, counterexample in $work/engine_0/trace.vcd"
fi
fail "pin $pin: no verdict, sby exit status $status, status '${verdict:-none}' after ${seconds} s"
