#!/bin/bash
set -uo pipefail

simulate=$CHECK_SIM
out=$POWER_OUT
mkdir -p "$out"
rm -f "$out"/*.vcd "$out"/*.log
windows=$out/windows.txt
bench=${POWER_BENCH:-tb/files.f}
: > "$windows"
missing=0

declare -A tests=([workload]=${POWER_WORKLOAD_TEST:-workload} [virus]=${POWER_VIRUS_TEST:-virus})
for run in workload virus; do
    # windows by the rates of a whole run
    $simulate "$out/find_$run.log" "$POWER_NETLIST" power_compare "$bench" scripts/power_compare.sv tests/models/bondpad.sv \
        +define+FIND_WINDOWS +define+NETLIST +test=${tests[$run]}
    # the windows are judged by their measured rates, so a run that reports failures still gives them
    if ! grep -q '^BENCH \(PASS\|FAIL\)$' "$out/find_$run.log"; then
        tail -5 "$out/find_$run.log"
        echo "FAIL the $run run on $POWER_NETLIST did not finish"
        exit 1
    fi
    if grep -q '^BENCH FAIL$' "$out/find_$run.log"; then
        echo "note: the $run run reports failures on $POWER_NETLIST"
    fi

    # the bench's own steady window, then those found by rate
    from=$(sed -n 's/^FIGURE steady_from_ns //p' "$out/find_$run.log")
    to=$(sed -n 's/^FIGURE steady_to_ns //p' "$out/find_$run.log")
    if [ -z "$from" ] || [ -z "$to" ]; then
        echo "FAIL the $run run printed no steady window"
        exit 1
    fi

    # activity of the netlist in each window
    while read -r _ kind from to; do
        dump=$out/${run}_$kind.vcd
        $simulate "$out/${run}_$kind.log" "$POWER_NETLIST" power_compare "$bench" scripts/power_compare.sv tests/models/bondpad.sv \
            +test=${tests[$run]} +dump="$dump" +from_ns="$from" +to_ns="$to" < /dev/null
        if grep -q '^dumped' "$out/${run}_$kind.log"; then
            echo "$run $kind $from $to $dump" >> "$windows"
        else
            tail -5 "$out/${run}_$kind.log"
            echo "FAIL no dump of the $run run from $from to $to ns"
            missing=$((missing + 1))
        fi
    done < <(echo "WINDOW steady $from $to"; grep '^WINDOW' "$out/find_$run.log")
done

POWER_WINDOWS=$windows openroad -no_splash -no_init -exit scripts/power_compare.tcl > "$out/power.log" 2>&1
status=$?
sed -n '/^power at the typical corner/,$p' "$out/power.log"
grep -q '^power at the typical corner' "$out/power.log" || tail -3 "$out/power.log"
[ $status -eq 0 ] && [ $missing -eq 0 ]
