#!/bin/sh
# proves a netlist of the flow equal to the RTL in two steps, with scan held off and its outputs left out:
# the RTL against the stitched netlist, which holds the RTL's own clock gates, then that netlist against the
# placed one, whose registers pair by name and take copies of the gates
set -e
build=$1
netlist=${2:-$build/place.v}
stitched=${3:-$build/stitched.v}
platform=$FLOW_HOME/platforms/ihp-sg13g2
window=${WINDOW:-4}

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath "$build")/equiv
rm -rf "$work"
mkdir -p "$work/in"
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for memory in 256x48 256x64 64x64; do
    libs="$libs $platform/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib"
done
lib_flags=$(for lib in $libs $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; do printf -- '--lib %s ' "$lib"; done)

# signal pads as plain wires on both sides, so that holding the scan_en port reaches the scan muxes
cp tools/pad_models.v "$work/in/pads.v"
gatesyn ref --top hinnoya_chip $lib_flags -G WINDOW=$window --remove-port scan_out \
    --threads 8 --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
    tools/pad_models.v $(cat "${RTL_LIST:-rtl/files.f}")  # rtl/, or a patched copy

# the copies lose the scan_out port and its pads, as the reference does
for pair in "$stitched stitched" "$netlist net"; do
    set -- $pair
    sed -e '/^module hinnoya_chip *(/,/);/{/^ *scan_out,$/d;s/ scan_out,//}' \
        -e 's/^ *output \[3:0\] scan_out;/  wire [3:0] scan_out;/' \
        -e '/^ *sg13g2_IOPadOut16mA u_pad_scan_out_[0-9] /,/;$/d' \
        "$1" > "$work/in/$2.v"
done

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']
  - ['in/stitched.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: 'hinnoya_chip'
verilog_design2_top: 'hinnoya_chip'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'trace_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 900
threads: 8
report_json: 'rtl.json'
JOB
cat > "$work/copies.yaml" <<JOB
input_paths:
  - ['in/stitched.v', 'in/pads.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: 'hinnoya_chip'
verilog_design2_top: 'hinnoya_chip'
liberty_files: [${lib_list%, }]
registers: paired
cloned_gates: allow
clock: ['clk', 'trace_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 900
threads: 8
report_json: 'copies.json'
JOB
cd "$work"
echo "== the RTL against the stitched netlist"
eqcheck --config rtl.yaml
echo "== the stitched netlist against the placed netlist"
eqcheck --config copies.yaml
