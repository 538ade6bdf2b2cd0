#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check="flat timing"
session_script=$root/scripts/flat_timing.tcl
modes=${FLAT_MODES:-func mbist shift capture}
corners=${FLAT_CORNERS:-SS FF}
# The scan enable check runs shift with scan_en free, at both corners.
if [ "${1:-}" = --scan-enable ]; then
  check="scan_en timing"
  session_script=$root/scripts/scan_enable_timing.tcl
  modes=shift
  corners="SS FF"
  shift
fi
# The SRAM pin check runs func and capture at SS.
if [ "${1:-}" = --sram-pins ]; then
  check="SRAM pin slack"
  session_script=$root/scripts/sram_pin_slack.tcl
  modes=${FLAT_MODES:-func capture}
  corners=SS
  shift
fi

fail() {
  echo "FAIL $check: $*"
  exit 1
}

# A netlist X.v comes with its extracted X.spef beside it. A database X.odb is written out to OUT
# first, with parasitics estimated from placement.
[ $# -eq 3 ] || fail "usage: $0 [--sram-pins | --scan-enable] OUT TOP.v|TOP.odb BANK.v|BANK.odb"
out=$1
top=$2
bank=$3
limits=$root/signoff/l3d_slice.limits.toml
export FLAT_CLOCKS=${FLAT_CLOCKS:-propagated}
case $FLAT_CLOCKS in
  propagated | ideal) ;;
  *) fail "FLAT_CLOCKS is propagated or ideal, not $FLAT_CLOCKS" ;;
esac
export FLAT_EXTRA_SDC=${FLAT_EXTRA_SDC:-}
export L3D_CONSTRAINTS=$root/flow/constraints

for tool in sta make /usr/bin/python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$limits" ] || fail "no limits file $limits"
mkdir -p "$out" || fail "cannot write $out"

# NETLISTS AND PARASITICS
export_database() {
  local database=$1 name=$2
  [ -f "$database" ] || fail "no database $database"
  command -v openroad > /dev/null || fail "openroad not found"
  openroad -threads 1 -exit -no_init > "$out/$name.export.log" 2>&1 <<EOF || fail "export of $database failed, see $out/$name.export.log"
foreach vt {LVT RVT SLVT} {
  foreach library [glob $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_\${vt}_SS_nldm_2*.lib*] {
    read_liberty \$library
  }
}
read_liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_db $database
source $FLOW_HOME/platforms/asap7/setRC.tcl
write_verilog $out/$name.v
estimate_parasitics -placement -spef_file $out/$name.spef
EOF
  [ -s "$out/$name.spef" ] || fail "no parasitics written for $database"
}

if [ "${top##*.}" = odb ]; then
  export_database "$top" top
  top=$out/top.v
fi
if [ "${bank##*.}" = odb ]; then
  export_database "$bank" bank
  bank=$out/bank.v
fi
export TOP_NETLIST=$top TOP_SPEF=${top%.v}.spef BANK_NETLIST=$bank BANK_SPEF=${bank%.v}.spef
for file in "$TOP_NETLIST" "$TOP_SPEF" "$BANK_NETLIST" "$BANK_SPEF"; do
  [ -s "$file" ] || fail "missing $file"
done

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
for corner in $corners; do
  case $corner in
    SS) list=WC ;;
    FF) list=BC ;;
    *) fail "unknown corner $corner" ;;
  esac
  libraries=$(corner_libraries $list) || fail "cannot read the $list library list"
  [ -n "$libraries" ] || fail "empty $list library list"
  echo "$libraries $sram_lib" > "$out/$corner.libs"
done

# SESSIONS
# One corner a session, so that no view takes another corner's delays. Two run at a time.
run_session() {
  local mode=$1 corner=$2 folder=$out/$1_$2
  mkdir -p "$folder"
  SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$folder FLAT_LIBS="$(cat "$out/$corner.libs")" \
    sta -no_init -no_splash -threads 1 -exit "$session_script" > "$folder/sta.log" 2>&1
}
export -f run_session
export out session_script
start=$(date +%s)
for corner in $corners; do
  for mode in $modes; do
    echo "$mode $corner"
  done
done | xargs -P 2 -L 1 bash -c 'run_session "$0" "$1"'

# VERDICT
if [ "$check" = "SRAM pin slack" ]; then
  failed=0
  for mode in $modes; do
    log=$out/${mode}_SS/sta.log
    grep -q "SRAM pin slack in $mode:" "$log" || fail "no result in $mode, see $log"
    sed -n '/^worst SRAM pins/,$p' "$log"
    grep -q "^PASS SRAM pin slack in $mode:" "$log" || failed=1
  done
  [ "$modes" = "func capture" ] || { echo "PARTIAL SRAM pin slack: modes $modes only"; exit 1; }
  exit $failed
fi
if [ "$check" = "scan_en timing" ]; then
  failed=0
  for corner in $corners; do
    log=$out/shift_$corner/sta.log
    grep -q "scan_en timing level=flat corner=$corner " "$log" || fail "no result at $corner, see $log"
    grep "scan_en timing level=flat" "$log"
    grep -q "^PASS scan_en timing" "$log" || failed=1
  done
  exit $failed
fi
/usr/bin/python3 - "$out" "$limits" "$modes" "$corners" "$FLAT_CLOCKS" "$(( $(date +%s) - start ))" <<'EOF'
import fnmatch, pathlib, re, sys, tomllib

out, limits_path, modes, corners, clocks_kind, seconds = sys.argv[1:]
limits = tomllib.loads(pathlib.Path(limits_path).read_text())
clocks = limits.get("timing", {}).get("clock", [])


def longest_period(mode):
    for entry in clocks:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatch("clk", name) for name in names) and mode in entry.get("modes", [mode]):
            return entry["period_ns"] * 1000.0
    return None


problems = []
rows = []
worst = {"setup": float("inf"), "hold": float("inf")}
for corner in corners.split():
    for mode in modes.split():
        log = pathlib.Path(out, f"{mode}_{corner}", "sta.log")
        text = log.read_text(errors="replace") if log.exists() else ""
        match = re.search(r"^FLAT (.*)$", text, re.M)
        if not match:
            errors = [line for line in text.splitlines() if line.startswith("Error")]
            problems.append(f"{mode} {corner}: no result ({errors[-1] if errors else 'see ' + str(log)})")
            continue
        figures = dict(item.split("=") for item in match.group(1).split())
        setup, hold = float(figures["setup_wns"]), float(figures["hold_wns"])
        worst["setup"] = min(worst["setup"], setup)
        worst["hold"] = min(worst["hold"], hold)
        rows.append(f"{mode:8} {corner:3} {setup:10.1f} {float(figures['setup_tns']):12.1f} "
                    f"{hold:10.1f} {float(figures['hold_tns']):12.1f} {figures['srams']:>6} {figures['seconds']:>7}")
        limit = longest_period(mode)
        if limit is None:
            problems.append(f"{mode}: the limits give clk no period")
        elif float(figures["period"]) > limit + 1e-3:
            problems.append(f"{mode}: SDC period {figures['period']} ps is longer than the specified {limit:.0f}")
        if figures["unannotated"] != "0" or figures["partial"] != "0":
            problems.append(f"{mode} {corner}: {figures['unannotated']} driven nets without parasitics, "
                            f"{figures['partial']} in part")
        if figures["srams"] != "72":
            problems.append(f"{mode} {corner}: {figures['srams']} SRAMs linked, 72 expected")
        if setup < 0:
            problems.append(f"{mode} {corner}: setup WNS {setup:.1f} ps")
        if hold < 0:
            problems.append(f"{mode} {corner}: hold WNS {hold:.1f} ps")

print(f"{'mode':8} {'':3} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} {'SRAMs':>6} {'seconds':>7}")
print("\n".join(rows))
for problem in problems:
    print(f"miss: {problem}")
# A run of some modes or corners alone can fail, never pass.
verdict = "FAIL" if problems else "PASS" if len(rows) == 8 else "PARTIAL"
print(f"{verdict} flat timing: {len(rows)} of 8 sessions with {clocks_kind} clocks, setup WNS {worst['setup']:.1f} ps, "
      f"hold WNS {worst['hold']:.1f} ps, {len(problems)} misses, {seconds} s")
sys.exit(0 if verdict == "PASS" else 1)
EOF
