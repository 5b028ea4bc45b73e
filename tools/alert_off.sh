#!/bin/bash
# proves the patched RTL with CTRL bit 2 held at 0 equal to the frozen RTL from reset, with scan held off;
# exits 0 only on a proof, and names the points that differ when there is none
set -uo pipefail

base_list=$1
patched_list=$2
work=$(realpath -m "$3")/check
hold=${ALERT_OFF_HOLD:-1}
window=${WINDOW:-3}
platform=$FLOW_HOME/platforms/ihp-sg13g2

fail() {
    echo "alert_off: $*"
    exit 1
}

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in" "$work/held"

# the hold: CTRL writes load 0 into drop_alert_q, as from software that never sets bit 2
register_file=$(grep -E '(^|/)reg_block\.sv$' "$patched_list") || fail "no reg_block.sv in $patched_list"
candidate_list=$patched_list
if [ "$hold" = 1 ]; then
    write_term='^\( *drop_alert_q <= \)cmd_wdata_q\[2\];$'
    [ "$(grep -c "$write_term" "$register_file")" = 1 ] \
        || fail "the CTRL write of drop_alert_q is not found once in $register_file"
    sed "s/$write_term/\11'b0;/" "$register_file" > "$work/held/reg_block.sv"
    [ "$(diff "$register_file" "$work/held/reg_block.sv" | grep -c '^>')" = 1 ] || fail "the hold changed more than one line"
    candidate_list=$work/held/files.f
    sed "s|^$register_file\$|$work/held/reg_block.sv|" "$patched_list" > "$candidate_list"
    [ "$(grep -c "^$work/held/reg_block.sv\$" "$candidate_list")" = 1 ] || fail "the file list did not take the held copy"
    echo "alert_off: hold on, $register_file line $(grep -n "$write_term" "$register_file" | cut -d: -f1) loads 1'b0"
else
    echo "alert_off: hold off, $patched_list as written"
fi

# both sides as references, with the signal pads as wires
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for memory in 256x48 256x64 64x64; do
    libs="$libs $platform/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib"
done
io_lib=$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
lib_flags=$(for lib in $libs $io_lib; do printf -- '--lib %s ' "$lib"; done)
cp tools/pad_models.v "$work/in/pads.v"

start=$(date +%s)
for side in "base $base_list" "patched $candidate_list"; do
    set -- $side
    gatesyn ref --top hinnoya_chip $lib_flags -G WINDOW=$window --remove-port scan_out --threads 4 \
        --findings "$work/in/$1.findings" -o "$work/in/$1.v" tools/pad_models.v $(cat "$2") \
        > "$work/ref_$1.log" 2>&1 || { tail -5 "$work/ref_$1.log"; fail "no reference of $2"; }
done

# eqcheck reads word-level cells only in the golden, and no x in the candidate, so the patched reference is
# mapped to generic gates cell by cell, with x as 0; the first job proves this copy against its reference
yosys -q -l "$work/lower.log" -p "$(for lib in $libs $io_lib; do printf 'read_liberty -lib %s; ' "$lib"; done)
    read_verilog -icells $work/in/patched.v; hierarchy -top hinnoya_chip; techmap; setundef -zero; opt_clean;
    write_verilog -noattr -noexpr $work/in/patched_gates.v" > /dev/null 2>&1 \
    || { tail -5 "$work/lower.log"; fail "the patched reference could not be mapped to gates"; }
references=$(date +%s)

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
job() {
    cat <<JOB
input_paths:
  - ['in/$1.v', 'in/pads.v', 'in/$1.v.boxes']
  - ['in/patched_gates.v', 'in/pads.v', 'in/$1.v.boxes']
verilog_design1_top: 'hinnoya_chip'
verilog_design2_top: 'hinnoya_chip'
liberty_files: [${lib_list%, }]
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk', 'trace_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: 4
JOB
}
{
    job patched
    echo "registers: paired"
    echo "budget_wall_s: 300"
    echo "report_json: 'lowering.json'"
} > "$work/lowering.yaml"

# release 1.3 adds two registers, so registers are free and the proof runs from the reset
{
    job base
    echo "mode: reset"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 1"
    echo "budget_wall_s: 600"
} > "$work/open.yaml"
{
    cat "$work/open.yaml"
    echo "report_json: 'alert_off.json'"
} > "$work/alert_off.yaml"

summary() {
    python3 - "$work/$1.json" "$1" "$2" <<'PY'
import json, sys
path, job, seconds = sys.argv[1:]
name = {"lowering": "gate copy against the patched reference", "alert_off": "patched against frozen"}[job]
try:
    report = json.load(open(path))
except (OSError, ValueError):
    print(f"alert_off: {name}: no report")
    sys.exit()
counted = report.get("counted", {})
stores = counted.get("stores", ["?", "?"])
print(f"alert_off: {name}: {report['verdict']} (exit {report['exit_code']}) in {seconds} s, "
      f"{counted.get('outputs_compared', 0)} outputs and {counted.get('box_pins_compared', 0)} memory pins, "
      f"register bits {stores[0]} and {stores[1]}")
for reason in report.get("reasons", []):
    print(f"alert_off: {name}: {reason['code']}: {reason['detail']}")
PY
}

cd "$work"
eqcheck --config lowering.yaml > lowering.log 2>&1
lowering_status=$?
lowered=$(date +%s)
summary lowering $((lowered - references))
[ $lowering_status -eq 0 ] || { tail -3 lowering.log; fail "the gate copy is not proved equal to the patched reference"; }

EQCHECK_VERBOSE=1 eqcheck --config alert_off.yaml > alert_off.log 2>&1
status=$?
proved=$(date +%s)
summary alert_off $((proved - lowered))
grep -E '^classes at' alert_off.log | tail -1 | sed 's/^/alert_off: relation: /'
echo "alert_off: references and gate copy $((references - start)) s, whole check $((proved - start)) s"
if [ $status -eq 0 ]; then
    exit 0
fi

# no proof: the registers that the pairing by name shows apart, by their names in the frozen RTL
eqcheck open --config open.yaml open.txt > open.log 2>&1
python3 - in/base.v open.log <<'PY'
import re, sys
names = {}
cell = None
for line in open(sys.argv[1]):
    found = re.match(r"\s*\) (\S+) \($", line)
    if found:
        cell = found.group(1)
    found = re.match(r"\s*\.Q\((\S+)\s*\)", line)
    if found and cell:
        names[cell] = found.group(1).lstrip("\\")
        cell = None
points = []
for line in open(sys.argv[2]):
    if "false under this relation:" in line:
        for point in re.findall(r"next A:(\S+?)(\[\d+\])?(?:,|$)", line.split(":", 1)[1].strip()):
            points.append(names.get(point[0], point[0]) + point[1])
print("alert_off: differs under the pairing by name: " + (", ".join(points) if points else "no point named"))
PY
exit $status
