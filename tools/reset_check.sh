#!/bin/bash
# Four-state reset check in the Poppy simulator: tools/reset_check.sh OUT_FOLDER [NETLIST.v]
# Without a netlist it runs the RTL of design.json; with one, the netlist on the kit's cell models.
set -euo pipefail
out=$1
netlist=${2:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
{
    if [ -n "$netlist" ]; then
        echo "$netlist"
    else
        python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
    fi
    echo "tests/reset_check/tpe_reset_check_tb.sv"
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
        echo "-v $kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"
poppy sim -f "$out/files.f" --top tpe_reset_check_tb -nospecify +define+FUNCTIONAL > "$out/reset_check.log" 2>&1 || true
tail -3 "$out/reset_check.log"
grep -q '^RESET CHECK PASS' "$out/reset_check.log"
