#!/bin/bash
# usage: derivative/log2k/tests/directed/run.sh [FAULT.patch], after make log2k-copy
# with a planted fault the copy is patched again in OUT, and the run passes only if some test fails
set -uo pipefail

tests=${TESTS:-clear log mbist mbist_stuck}
out=${OUT:-build/log2k/directed}
fault=${1:-}
here=derivative/log2k/tests/directed
design=build/log2k/files.f

test -f "$design" || { echo "no $design: run make log2k-copy"; exit 2; }
mkdir -p "$out"

if [ -n "$fault" ]; then
    rm -rf "$out/src"
    mkdir -p "$out/src"
    cp -r build/log2k/src/rtl "$out/src/"
    patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$out/src" < "$fault" > "$out/patch.log" 2>&1 \
        || { cat "$out/patch.log"; echo "$fault does not apply"; exit 2; }
    sed "s|^rtl/|$out/src/rtl/|" "$out/src/rtl/files.f" > "$out/files.f"
    design=$out/files.f
fi

failed=""
for test in $tests; do
    arguments=(+test=$test +seed=1)
    if [ "$test" = mbist_stuck ]; then
        arguments+=(+stuck_address=1234 +stuck_bit=17 +stuck_value=1)
    fi
    log=$out/$test.log
    tools/sim_run.sh "$log" "$design" log2k_tb $here/log_read_model.sv $here/log2k_tb.sv "${arguments[@]}"
    status=$?
    grep -E '^(clear done|mbist done|[0-9]+ log reads|[0-9]+ checks)' "$log"
    grep -m 3 -iE 'BENCH FAIL at|assert' "$log"
    if grep -q '^BENCH PASS' "$log" && [ $status -eq 0 ]; then
        echo "$test: pass"
    else
        echo "$test: FAIL"
        failed="$failed $test"
    fi
done

if [ -n "$fault" ]; then
    if [ -n "$failed" ]; then
        echo "fault caught by:$failed"
        exit 0
    fi
    echo "FAIL: $fault was not caught"
    exit 1
fi
if [ -n "$failed" ]; then
    echo "directed tests failed:$failed"
    exit 1
fi
echo "directed tests passed"
