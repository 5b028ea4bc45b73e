#!/bin/sh
# proves a netlist of the flow equal to the RTL, with scan held off and its outputs left out
set -e
build=$1
netlist=${2:-$build/place.v}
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
    tools/pad_models.v $(cat rtl/files.f)

# the copy loses the scan_out port and its pads, as the reference does
sed -e '/^module hinnoya_chip *(/,/);/{/^ *scan_out,$/d;s/ scan_out,//}' \
    -e 's/^ *output \[3:0\] scan_out;/  wire [3:0] scan_out;/' \
    -e '/^ *sg13g2_IOPadOut16mA u_pad_scan_out_[0-9] /,/;$/d' \
    "$netlist" > "$work/in/net.v"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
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
report_json: 'report.json'
JOB
cd "$work"
eqcheck --config job.yaml
