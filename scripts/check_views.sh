#!/usr/bin/env bash
# ============================================================================
# check_views.sh                 Hand-off views read back and compared
# ============================================================================

# Usage: DVE_VIEWS=folder DVE_DB=6_final.odb DVE_PARASITICS=folder
#        scripts/check_views.sh [--break]
# Exit status 0 on a pass and 1 on a fail. With --break, a copy of the views
# whose abstract lacks one pin is checked instead: 1 when the check rejects
# it for that pin, and 2 when the self-test itself goes wrong.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
damage=0

fail() {
    echo "$*"
    echo "VIEWS FAIL"
    [ $damage -eq 1 ] && { echo "Self-test did not run to a verdict"; exit 2; }
    exit 1
}

case ${1:-} in
    --break) damage=1 ;;
    "") ;;
    *) fail "unknown option $1" ;;
esac

for name in DVE_VIEWS DVE_DB DVE_PARASITICS PDK_ROOT; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -n "${FLOW_HOME:-}${PLATFORM_DIR:-}" ] || fail "neither FLOW_HOME nor PLATFORM_DIR is set"
views=$(cd "$DVE_VIEWS" 2>/dev/null && pwd) || fail "no views folder $DVE_VIEWS"
cpus=${CPUS:-4-7}

files="dve.gds dve.lef dve.v dve_pwr.v dve_slow.lib dve_fast.lib dve_slow.spef dve_fast.spef
       dve_func.sdc dve_shift.sdc"
for file in $files; do
    [ -s "$views/$file" ] || fail "missing view $views/$file"
done
for file in "$DVE_DB" "$PYTHON_EXE"; do
    [ -e "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------

# Self-test: the abstract loses the pin of mb_valid, and every other view is
# shared by link.
if [ $damage -eq 1 ]; then
    damaged=$views/damaged
    rm -rf "$damaged"
    mkdir -p "$damaged"
    for file in $files; do
        [ "$file" = dve.lef ] || ln -s "$views/$file" "$damaged/$file"
    done
    awk '/^  PIN mb_valid$/ { skip = 1 } !skip { print } /^  END mb_valid$/ { skip = 0 }' \
        "$views/dve.lef" > "$damaged/dve.lef"
    [ "$(grep -c '^  PIN ' "$damaged/dve.lef")" -eq $(( $(grep -c '^  PIN ' "$views/dve.lef") - 1 )) ] \
        || fail "the damaged abstract does not lack exactly one pin"
    views=$damaged
fi

work=$views/check
rm -rf "$work"
mkdir -p "$work"
export DVE_VIEWS=$views DVE_CHECK_WORK=$work

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

eco=$(dirname "$DVE_DB")
cmp -s "$views/dve.gds" "$eco/6_final.gds" || fail "dve.gds is not a copy of $eco/6_final.gds"
cmp -s "$views/dve_slow.spef" "$DVE_PARASITICS/slow_1p08V_125C.spef" || fail "dve_slow.spef is not sign-off's slow extraction"
cmp -s "$views/dve_fast.spef" "$DVE_PARASITICS/fast_1p32V_m40C.spef" || fail "dve_fast.spef is not sign-off's fast extraction"

# Every SRAM of the database must stand in the layout with shapes of its own.
srams=$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$views/dve.v" | sort -u)
[ -n "$srams" ] || fail "dve.v instances no SRAM"
"$PYTHON_EXE" - "$views/dve.gds" $srams <<'PYTHON' || fail "dve.gds lacks an SRAM layout"
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
missing = []
for name in sys.argv[2:]:
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        missing.append(name)
    else:
        print(f"dve.gds: {name} {cell.bbox().width() * layout.dbu:.2f} x {cell.bbox().height() * layout.dbu:.2f} um")
print(f"dve.gds: top cell {top.name}")
sys.exit(1 if missing or top.name != "dve" else 0)
PYTHON

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

# One session a step. A session that fails, or writes an error or a warning
# to its log, fails the check.
run() {
    local tool=$1 step=$2 log
    log=$work/$(echo "$step" | tr ' .' '__').log
    case $tool in
        openroad) command=(taskset -c "$cpus" openroad -exit -no_init -threads 1 "$root/scripts/check_views.tcl") ;;
        sta)      command=(taskset -c "$cpus" sta -no_init -exit "$root/scripts/check_views.tcl") ;;
    esac
    DVE_CHECK_STEP=$step timeout 1200 "${command[@]}" > "$log" 2>&1 \
        || { tail -n 5 "$log"; fail "step $step did not finish"; }
    if grep -Eq '^(Error|Warning)|\[(ERROR|WARNING)' "$log"; then
        grep -E '^(Error|Warning)|\[(ERROR|WARNING)' "$log" | head -n 5
        fail "step $step wrote errors or warnings to $log"
    fi
}

run openroad lef
run openroad "flat slow"
run openroad "flat fast"
run sta "model slow"
run sta "model fast"
run sta "netlist dve.v"
run sta "netlist dve_pwr.v"
run sta "sdc func"
run sta "sdc shift"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

DVE_CHECK_STEP=compare tclsh "$root/scripts/check_views.tcl" | tee "$work/compare.log"
status=$?
if [ $damage -eq 1 ]; then
    [ $status -eq 1 ] || fail "the check passed an abstract without mb_valid"
    grep -q '^FAIL dve.lef has no pin mb_valid$' "$work/compare.log" \
        || fail "the check failed, but not on the missing mb_valid pin"
    echo "check_views rejected the abstract without mb_valid as it should"
    exit 1
fi
exit $status
