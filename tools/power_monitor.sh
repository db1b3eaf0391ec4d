#!/bin/bash
# Workload run of the bench in the Poppy simulator with the power monitor beside it:
# tools/power_monitor.sh OUT_FOLDER
set -euo pipefail
out=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
{
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
    echo "tb/tpe_tb.sv"
    echo "scripts/power_monitor.sv"
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
        echo "-v $kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"
poppy sim -f "$out/files.f" --top tpe_tb --top power_monitor -nospecify +define+FUNCTIONAL \
    +test=workload +period_ns=8.333 > "$out/monitor.log" 2>&1 || true
tail -3 "$out/monitor.log"
grep -q '^BENCH PASS' "$out/monitor.log"
grep -q '^MONITOR window' "$out/monitor.log"
