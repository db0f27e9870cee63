#!/bin/sh
# Murphi model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
threads=2
limit=300
status=0

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (apt-get install -y rumur gcc coreutils)"
        exit 1
    fi
done
mkdir -p "$build"

# Run one configuration: name, model, expected outcome (pass or fail), constant=value ...
run() {
    name=$1
    model=$2
    expect=$3
    shift 3
    source="$build/$name.m"
    cp "$root/model/$model" "$source"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: " "$source"; then
            echo "FAIL $name: constant $constant not found in $model"
            status=1
            return
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    done

    echo "== $name ($model${*:+, $*}), expecting $expect"
    if ! rumur --deadlock-detection stuck --threads "$threads" "$source" -o "$build/$name.c" >"$build/$name.rumur.log" 2>&1; then
        cat "$build/$name.rumur.log"
        echo "FAIL $name: rumur did not generate the verifier"
        status=1
        return
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
        cat "$build/$name.cc.log"
        echo "FAIL $name: verifier did not compile"
        status=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1 &
    job=$!
    ticks=0
    while kill -0 "$job" 2>/dev/null; do
        sleep 2
        ticks=$((ticks + 1))
        if [ $((ticks % 15)) -eq 0 ] && kill -0 "$job" 2>/dev/null; then
            last=$(grep "states explored" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
            echo "   $(( $(date +%s) - start )) s: ${last:-starting}"
        fi
    done
    wait "$job"
    code=$?
    seconds=$(( $(date +%s) - start ))

    # Report the verdict from the verifier's summary
    summary=$(grep -A2 "^State Space Explored:" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ "$code" -eq 124 ]; then
        echo "FAIL $name: no verdict within $limit s"
        status=1
        return
    fi
    if grep -q "No error found" "$build/$name.log"; then
        found=pass
    elif grep -q "error(s) found" "$build/$name.log"; then
        found=fail
        grep -A2 "error trace for the error" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*/   error: /'
        grep '^Rule ' "$build/$name.log" | sed 's/ fired\.$//; s/^Rule /   /'
    else
        echo "FAIL $name: no verdict in $build/$name.log (exit $code)"
        status=1
        return
    fi
    echo "   $summary ($seconds s)"
    if [ "$found" = "$expect" ]; then
        echo "ok $name"
    else
        echo "FAIL $name: expected $expect, verifier found $found"
        status=1
    fi
}

run messages_a rob_messages.m pass
run messages_b rob_messages.m pass SWAP_SHAPES=true
run release_a rob_release.m pass
run release_b rob_release.m pass SHAPE_SET=1

if [ "${1:-}" != "--quick" ]; then
    run fault_late_error rob_messages.m fail NAIVE_CREDIT=true
    run fault_early_free rob_messages.m fail NAIVE_CREDIT=true EARLY_FREE=true FAILED_BEATS=false
    run fault_unwritten rob_messages.m fail NO_WRITTEN_CHECK=true
    run fault_release_late_error rob_release.m fail NAIVE_CREDIT=true
    run fault_early_beat_credit rob_release.m fail EARLY_BEAT_CREDIT=true
fi

if [ "$status" -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit "$status"
