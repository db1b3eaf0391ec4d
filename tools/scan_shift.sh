#!/bin/bash
# Scan shift simulation of a stitched netlist in the Poppy simulator:
# tools/scan_shift.sh OUT_FOLDER NETLIST.v [CHAIN_LENGTH]
set -euo pipefail
out=$1
netlist=$2
length=${3:-0}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
{
    echo "$netlist"
    echo "tests/scan_shift/tpe_scan_shift_tb.sv"
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
        echo "-v $kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"
poppy sim -f "$out/files.f" --top tpe_scan_shift_tb -nospecify +define+FUNCTIONAL "+length=$length" \
    > "$out/scan_shift.log" 2>&1 || true
grep -E '^chain|^SCAN' "$out/scan_shift.log" || tail -5 "$out/scan_shift.log"
grep -q '^SCAN SHIFT PASS' "$out/scan_shift.log"
