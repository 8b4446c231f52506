#!/bin/sh
# Builds and runs the top-level smoke bench from the project root. FILES may
# name another file list, for example one with a stand-in partition.
set -e
out=${OUT:-${BUILD:-build}/top_rtl/smoke}
mkdir -p "$out"
if [ -z "$FILES" ]; then
  FILES=$out/files.f
  printf "%s\n" rtl/port/*_pkg.sv rtl/lib/*.sv tb/models/*.sv rtl/port/*.sv rtl/top/*.sv | awk '!seen[$0]++' > "$FILES"
fi
verilator --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$out" \
  -f "$FILES" tb/unit/top/top_smoke_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}
"$out/Vtop_smoke_tb" "$@"
