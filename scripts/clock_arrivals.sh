#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
corners="SS FF"

fail() {
  echo "FAIL clock arrivals: $*"
  exit 1
}

usage="usage: $0 measure OUT TOP.v BANK.v | $0 check OUT TARGETS.tsv"
[ $# -ge 1 ] || fail "$usage"
command -v sta > /dev/null || fail "sta not found"
export CLOCK_CORNERS=$corners
export L3D_CONSTRAINTS=$root/flow/constraints

# CHECK
# The figures of the last measure into OUT against a targets file.
if [ "$1" = check ]; then
  [ $# -eq 3 ] || fail "$usage"
  [ -d "$2" ] || fail "no figures in $2"
  [ -f "$3" ] || fail "no targets file $3"
  CLOCK_LEVEL=check CLOCK_RESULTS=$2 CLOCK_TARGETS=$3 sta -no_init -no_splash -exit "$root/scripts/clock_arrivals.tcl"
  exit
fi
[ "$1" = measure ] && [ $# -eq 4 ] || fail "$usage"
out=$2
export TOP_NETLIST=$3 TOP_SPEF=${3%.v}.spef BANK_NETLIST=$4 BANK_SPEF=${4%.v}.spef
views=$(dirname "$4")
for file in "$TOP_NETLIST" "$TOP_SPEF" "$BANK_NETLIST" "$BANK_SPEF" "$views/l3d_bank_slow.lib" "$views/l3d_bank_fast.lib"; do
  [ -s "$file" ] || fail "missing $file"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out" || fail "cannot write $out"
rm -f "$out"/*.figures

# LIBRARIES
corner_libraries() {
  make -s -f - print PLATFORM_DIR="$FLOW_HOME/platforms/asap7" LIB_MODEL=NLDM ASAP7_USE_VT="LVT RVT SLVT" \
    LIST="$1_NLDM_LIB_FILES" <<'EOF'
include $(PLATFORM_DIR)/config.mk
print:
	@echo $($(LIST))
EOF
}
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
[ -f "$sram_lib" ] || fail "missing $sram_lib"
for corner in $corners; do
  case $corner in
    SS) list=WC view=slow ;;
    FF) list=BC view=fast ;;
  esac
  libraries=$(corner_libraries $list) || fail "cannot read the $list library list"
  [ -n "$libraries" ] || fail "empty $list library list"
  echo "$libraries $sram_lib" > "$out/$corner.libs"
  echo "$views/l3d_bank_$view.lib" > "$out/$corner.view"
done

# SESSIONS
# One level and one corner a session, two at a time, the flat ones first since they take longest.
run_session() {
  local level=$1 corner=$2
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_RESULTS=$out CLOCK_LIBS="$(cat "$out/$corner.libs")" \
    BANK_LIB="$(cat "$out/$corner.view")" \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/clock_arrivals.tcl" > "$out/${level}_$corner.log" 2>&1
  echo "$level $corner exit $? $(grep '^CLOCK ' "$out/${level}_$corner.log")"
}
export -f run_session
export out root
for level in flat bank top; do
  for corner in $corners; do
    echo "$level $corner"
  done
done | xargs -P 2 -L 1 bash -c 'run_session "$0" "$1"'

missing=0
for level in flat bank top; do
  for corner in $corners; do
    if [ ! -s "$out/${level}_$corner.figures" ]; then
      echo "no figures from the $level session at $corner: $(grep -E '^Error' "$out/${level}_$corner.log" | tail -1)"
      missing=1
    fi
  done
done
[ $missing -eq 0 ] || fail "sessions without figures, see $out/*.log"
