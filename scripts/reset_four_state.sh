#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=""
work=$root/build/reset_four_state
replacements=()
netlist=""
block=""
edit=""

absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd) || rtl_dir=/nonexistent; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --block) block=$(absolute "$2"); shift 2 ;;
    --edit) edit=$(absolute "$2"); shift 2 ;;
    *) replacements+=("$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"); shift ;;
  esac
done

fail() {
  echo "reset_four_state: FAIL $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
work=$(mkdir -p "$work" && cd "$work" && pwd) || fail "cannot make $work"
cd "$root" || fail "no project root"

# FILE LIST
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/l3d_slice.json'))['files']))")
[ ${#files[@]} -gt 0 ] || fail "no RTL files in designs/l3d_slice.json"
if [ -n "$rtl_dir" ]; then
  for index in "${!files[@]}"; do
    files[$index]=$rtl_dir/$(basename "${files[$index]}")
  done
fi

# A replacement file stands in for the RTL file of the module that it declares.
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$replacement" | head -1)
  found=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$module.sv" ]; then
      files[$index]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || fail "$replacement declares $module, which is not in the design"
done

for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
models=(tests/cases/icg_model.sv)
run_limit=900

# ROUTED NETLISTS
# The top's netlist and the bank's stand in for the RTL, on the kit's cell models. The kit models
# only its RVT cells, so the simulated copies name the RVT cell of the same function. An edit (a sed
# script, for the bad case) must change the copies.
if [ -n "$netlist" ]; then
  [ -n "$block" ] || fail "--netlist needs the bank's netlist as --block"
  for file in "$netlist" "$block" ${edit:+"$edit"}; do
    [ -f "$file" ] || fail "no file $file"
  done
  grep -qE '^module l3d_slice\b' "$netlist" || fail "$netlist holds no module l3d_slice"
  grep -qE '^module l3d_bank\b' "$block" || fail "$block holds no module l3d_bank"
  sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work/sim_l3d_slice.v" || fail "cannot copy $netlist"
  sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$block" > "$work/sim_l3d_bank.v" || fail "cannot copy $block"
  if [ -n "$edit" ]; then
    cat "$work/sim_l3d_slice.v" "$work/sim_l3d_bank.v" | md5sum > "$work/unedited.md5"
    sed -i -f "$edit" "$work/sim_l3d_slice.v" "$work/sim_l3d_bank.v" || fail "cannot apply $edit"
    cat "$work/sim_l3d_slice.v" "$work/sim_l3d_bank.v" | md5sum | cmp -s - "$work/unedited.md5" \
      && fail "$edit changes nothing in the netlists"
  fi
  files=("$work/sim_l3d_slice.v" "$work/sim_l3d_bank.v")
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  models=()
  for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
              asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
    [ -f "$cells/$file" ] || fail "no cell models $cells/$file"
    models+=(-l "$cells/$file")
  done
  run_limit=3600
elif [ -n "$block$edit" ]; then
  fail "--block and --edit need --netlist"
fi

# BUILD AND RUN
# The fault package comes first because the SRAM model reads it.
sources=(tb/l3d_fault_pkg.sv "${files[@]}" tb/fakeram_256x64.sv "${models[@]}" tb/l3d_reset_x_tb.sv)
printf '%s\n' "${sources[@]}" > "$work/sources.txt"
start=$(date +%s)
timeout 1200 iverilog -g2012 -o "$work/reset_x.vvp" -s l3d_reset_x_tb "${sources[@]}" > "$work/compile.log" 2>&1 \
  || fail "compile failed, see $work/compile.log"
timeout "$run_limit" vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status = 0 ] || fail "simulation exited with $status, see $work/run.log"

# VERDICT
verdict=$(grep -E '^RESET (PASS|FAIL)' "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/run.log"
grep '^UNKNOWN' "$work/run.log" | head -5
case $verdict in
  "RESET PASS"*) echo "reset_four_state: PASS ${verdict#RESET PASS } (${seconds} s)" ;;
  *) fail "${verdict#RESET FAIL } (${seconds} s, $work/run.log)" ;;
esac
