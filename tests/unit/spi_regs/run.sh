#!/bin/bash
# Unit bench: spi_regs through its pins, with spi_regs and the kit SRAM models
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/units/spi_regs}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
        --top-module tb_spi_regs -Mdir "$out/obj" \
        "$here/tb_spi_regs.sv" \
        "$rtl/spi_regs.v" "$rtl/sync_2ff.v" "$rtl/table_arbiter.v" "$rtl/sram_1p.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >"$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

"$out/obj/Vtb_spi_regs" +verilator+seed+${SEED:-1} | tee "$out/sim.log" | grep -v -e '^- ' -e ' passed, .* failed$'
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
if [ -z "$result" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$result"
[[ "$result" == *" 0 failed" ]]
