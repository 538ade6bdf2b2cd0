#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/mbist_netlist
jobs=3
seed=1
tests=(mbist mbist_fault)
netlists=()
edit=""

while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --test) tests=("$2"); shift 2 ;;
    --edit) edit=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    *) netlists+=("$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"); shift ;;
  esac
done

fail() {
  echo "mbist_netlist: FAIL $*"
  exit 1
}

[ ${#netlists[@]} = 2 ] || fail "give the top's netlist and the bank's netlist"
top_netlist=${netlists[0]}
bank_netlist=${netlists[1]}
for file in "$top_netlist" "$bank_netlist" ${edit:+"$edit"}; do
  [ -f "$file" ] || fail "no file $file"
done
command -v verilator > /dev/null || fail "verilator not found"
work=$(mkdir -p "$work" && cd "$work" && pwd) || fail "cannot make $work"
cd "$root" || fail "no project root"
started=$(date +%s)

# NETLISTS
# Every bank instance must be the routed bank and every macro the SRAM model, so nothing of the RTL
# stands in for either.
banks=$(grep -cE '^\s*l3d_bank\s+\S+\s*\(' "$top_netlist")
macros=$(grep -cE '^\s*fakeram_256x64\s+\S+\s*\(' "$bank_netlist")
grep -qE '^module l3d_slice\b' "$top_netlist" || fail "$top_netlist holds no module l3d_slice"
grep -qE '^module l3d_bank\b' "$bank_netlist" || fail "$bank_netlist holds no module l3d_bank"
[ "$banks" = 8 ] || fail "the top's netlist places $banks banks, not 8"
[ "$macros" = 9 ] || fail "the bank's netlist places $macros SRAM macros, not 9"

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells of the same name have the
# same function, so the simulated copies name the RVT cell.
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$top_netlist" > "$work/sim_l3d_slice.v" || fail "cannot copy $top_netlist"
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$bank_netlist" > "$work/sim_l3d_bank.v" || fail "cannot copy $bank_netlist"

# An edit (a sed script, for the bad case) must change the copies.
if [ -n "$edit" ]; then
  cat "$work/sim_l3d_slice.v" "$work/sim_l3d_bank.v" | md5sum > "$work/unedited.md5"
  sed -i -f "$edit" "$work/sim_l3d_slice.v" "$work/sim_l3d_bank.v" || fail "cannot apply $edit"
  cat "$work/sim_l3d_slice.v" "$work/sim_l3d_bank.v" | md5sum | cmp -s - "$work/unedited.md5" \
    && fail "$edit changes nothing in the netlists"
fi

# CELL MODELS
# The kit's models, read where they lie, serve every combinational cell. Verilator evaluates the kit's
# table-based flop and latch with immediate updates, so a flop could take the new value of another flop
# clocked on the same edge. The sequential cells of the netlists (SDFH in every size, ICGx1) therefore use the
# project's stand-ins, which are read first and take precedence over the kit's definitions.
stand_ins=(tests/cases/sdfh_model.sv tests/cases/icg_model.sv)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=()
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
  [ -f "$cells/$file" ] || fail "no cell models $cells/$file"
  libraries+=(-v "$cells/$file")
done

mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/l3d_slice.json'))['files']))")
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/l3d_slice.json'))['bench']['files']))")
[ ${#rtl_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] || fail "cannot read designs/l3d_slice.json"

# BUILD
# The RTL is built with the same cell models and SRAM model, so that its cycle count is the reference.
# The netlist's model is compiled in 24 units at -O1, and its start-up code at -O0, because the default
# of one unit a job at -Os takes far longer than the runs.
build() {
  local name=$1
  shift
  timeout 7200 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique --output-split 20000 --output-split-cfuncs 1000 --output-groups 24 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module l3d_slice_tb --Mdir "$work/$name" -o bench \
    "$@" tb/fakeram_256x64.sv "${stand_ins[@]}" "${libraries[@]}" "${bench_files[@]}" \
    > "$work/$name.build.log" 2>&1 || fail "$name build failed, see $work/$name.build.log"
}

build rtl "${rtl_files[@]}"
build netlist rtl/l3d_pkg.sv "$work/sim_l3d_slice.v" "$work/sim_l3d_bank.v"
for cell in SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R ICGx1_ASAP7_75t_R; do
  grep -qE "MODDUP: [^ ]*/asap7sc7p5t_SEQ_[^ ]*: Duplicate declaration of module: '$cell'" "$work/netlist.build.log" \
    || fail "the stand-in of $cell did not replace the kit's model, see $work/netlist.build.log"
done
built=$(date +%s)

# RUNS
# Every run starts from random register and memory contents (seed $seed).
cycles_of() {
  sed -n 's/^FIGURE mbist_cycles \([0-9]\+\)$/\1/p' "$1" | head -1
}

run() {
  local name=$1
  local test=$2
  local log=$work/$name.$test.log
  local status=0
  timeout 3600 "$work/$name/bench" +verilator+rand+reset+2 "+verilator+seed+$seed" "+test=$test" "+seed=$seed" \
    +period_ns=1 > "$log" 2>&1 || status=$?
  local last
  last=$(grep -v -E '^- |^$' "$log" | tail -n 1)
  if [ $status != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    grep -m 5 -E 'BENCH FAIL|ERROR|FAIL' "$log"
    return 1
  fi
}

failures=()
for test in "${tests[@]}"; do
  run rtl "$test" || failures+=("$test on the RTL")
  run netlist "$test" || failures+=("$test on the netlist")
  rtl_cycles=$(cycles_of "$work/rtl.$test.log")
  netlist_cycles=$(cycles_of "$work/netlist.$test.log")
  echo "$test: RTL ${rtl_cycles:-none}, netlist ${netlist_cycles:-none} cycles"
  if [ -z "$rtl_cycles" ] || [ "$rtl_cycles" != "$netlist_cycles" ]; then
    failures+=("$test took ${netlist_cycles:-no} cycles on the netlist, ${rtl_cycles:-no} on the RTL")
  fi
done

# VERDICT
finished=$(date +%s)
timing="build $((built - started)) s, runs $((finished - built)) s"
if [ ${#failures[@]} -gt 0 ]; then
  fail "$(IFS=';'; echo "${failures[*]}") ($timing, logs in $work)"
fi
echo "mbist_netlist: PASS ${tests[*]} on the routed top with 8 routed banks, zero delay ($timing)"
