#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# RTL AT 4 LANES
build=${LANES4_BUILD:-build/lanes4}
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
sed -i -E 's/(localparam int DECODE_LANES = )8;/\14;/' "$build/rtl/l3d_pkg.sv"
if ! grep -q 'localparam int DECODE_LANES = 4;' "$build/rtl/l3d_pkg.sv"; then
  echo "lanes4: DECODE_LANES was not set to 4 in l3d_pkg.sv" >&2
  exit 1
fi

# BUILD
# Design files, then the SRAM and clock gate models, then the bench, in the design description's order.
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/l3d_slice.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/l3d_slice.json"))["bench"]["files"]))')
rtl_files=""
for file in $design_files; do
  rtl_files="$rtl_files $build/$file"
done

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module l3d_slice_tb --Mdir "$build/obj" -o l3d_slice_tb \
  $rtl_files tb/fakeram_256x64.sv tests/cases/icg_model.sv $bench_files \
  > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log" >&2; exit 1; }

# RUNS
failed=0
for test in races history ecc workload reset config mbist list_full; do
  log="$build/$test.log"
  status=0
  timeout 300 "$build/obj/l3d_slice_tb" +verilator+quiet "+test=$test" +period_ns=1.0 > "$log" 2>&1 || status=$?
  last=$(grep -v -E '^- .*: Verilog \$finish$' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "lanes4 $test: pass"
  else
    echo "lanes4 $test: FAIL (exit $status, last line: $last)"
    failed=1
  fi
done

exit "$failed"
