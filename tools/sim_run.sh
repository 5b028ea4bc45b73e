#!/bin/bash
set -euo pipefail

log=$1
design=$2
top=$3
shift 3

# the kit's cell, pad and memory models, then a netlist or the RTL
models=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=(
    "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$models/sg13g2_io/verilog/sg13g2_io.v"
    "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
# the memories' sizes from the make include; a derivative adds its own
for size in ${MEMORY_SIZES:-256x48 256x64 64x64}; do
    sources+=("$models/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
if [ "$design" = rtl ]; then
    sources+=(-f rtl/files.f)
elif [ "${design%.f}" != "$design" ]; then
    sources+=(-f "$design")
else
    sources+=("$design")
fi

# file lists among the sources
for argument in "$@"; do
    case $argument in
        *.f) sources+=(-f "$argument") ;;
        *) sources+=("$argument") ;;
    esac
done

mkdir -p "$(dirname "$log")"
poppy sim --threads 4 --build-threads 4 -nospecify --top "$top" "${sources[@]}" > "$log" 2>&1
