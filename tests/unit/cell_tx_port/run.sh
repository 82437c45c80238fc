#!/bin/bash
# cell_tx_port bench with the frame-in FIFO.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${1:-/tmp/cell_tx_port}
mkdir -p "$out"
export TMPDIR=/tmp

if ! verilator --binary --timing -j 2 -Wno-fatal --top-module tb_cell_tx_port -Mdir "$out/obj" -o sim \
    "$here/tb_cell_tx_port.sv" "$rtl/cell_tx_port.v" "$rtl/stage_fifo.v" "$rtl/sync_2ff.v" "$rtl/sync_word.v" \
    "$rtl/clock_gate.v" "$root/tb/cells/sg13g2_slgcp_1.v" >"$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
timeout 600 "$out/obj/sim" | tee "$out/sim.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
if [ -z "$line" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$line"
[[ "$line" =~ \ 0\ failed$ ]]
