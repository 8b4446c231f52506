#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh                                       Builds and runs the top_apb bench
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT:-build/apb_rtl/bench}
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal --top-module top_apb_tb \
    --Mdir "$out" -o top_apb_tb \
    tb/unit/apb/top_apb_tb.sv rtl/top/top_apb.sv \
    rtl/lib/sfl_sync.sv rtl/lib/sfl_rst_sync.sv > "$out/build.log"

"$out/top_apb_tb" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
! grep -q "BENCH FAIL" "$out/run.log"
