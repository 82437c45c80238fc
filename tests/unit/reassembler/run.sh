#!/bin/sh
# reassembler unit testbench: build once, run every test (the argument or BUILD_DIR names the build folder, RTL_DIR the RTL folder)
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD_DIR:-${1:-$ROOT/build/unit/reassembler}}
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS="random errors resource timeout abort reset sweep_abort rate"
SEEDS="1 2"

mkdir -p "$BUILD"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module tb_reassembler -Mdir "$BUILD/obj" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$RTL/sram_1p.v" "$RTL/crc32_64.v" "$RTL/reassembler.v" \
    "$HERE/tb_reassembler.sv" > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -m 20 "%Error" "$BUILD/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
for test in $TESTS; do
    for seed in $SEEDS; do
        log="$BUILD/$test.$seed.log"
        timeout 300 "$BUILD/obj/Vtb_reassembler" +test=$test +verilator+seed+$seed > "$log" 2>&1
        if grep -q "^TEST PASS" "$log"; then
            passed=$((passed + 1))
            echo "PASS $test seed $seed"
        else
            failed=$((failed + 1))
            echo "FAIL $test seed $seed"
            grep -m 5 "ERROR" "$log"
        fi
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
