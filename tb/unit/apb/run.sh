#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh                                       Builds and runs the top_apb bench
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT:-${BUILD:-build}/apb_rtl/bench}
log=${LOG:-$out/run.log}
mkdir -p "$out"

verilator --binary --timing --assert -j 2 -Wno-fatal --top-module top_apb_tb \
    --Mdir "$out" -o top_apb_tb \
    tb/unit/apb/top_apb_tb.sv rtl/top/top_apb.sv \
    rtl/lib/sfl_sync.sv rtl/lib/sfl_rst_sync.sv > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    exit 1
}

"$out/top_apb_tb" "$@" | tee "$log"
grep -qx "BENCH PASS" "$log"
! grep -q "BENCH FAIL" "$log"
