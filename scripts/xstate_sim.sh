#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xstate_sim.sh  Four-state Icarus run of the RTL through reset
# ----------------------------------------------------------------------------
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
file_list="$root/rtl/files.f"
work="$root/build/checks/xstate"
defines=()

while getopts "f:w:D:" option; do
    case "$option" in
        f) file_list="$(realpath "$OPTARG")" ;;
        w) work="$OPTARG" ;;
        D) defines+=("-D$OPTARG") ;;
        *) echo "usage: $0 [-f FILE_LIST] [-w WORK_DIR] [-D DEFINE]"; exit 2 ;;
    esac
done

fail() {
    echo "XSTATE FAIL: $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$file_list" ] || fail "$file_list not found"

# The clock-gate cell's model is read in place from the kit.
cell_models="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_models" ] || fail "ASAP7 cell models not found (FLOW_HOME)"

mkdir -p "$work"
sources=()
while read -r entry _; do
    entry="${entry%%//*}"
    entry="${entry%%#*}"
    case "$entry" in
        "")         ;;
        +incdir+*)  sources+=("-I$root/${entry#+incdir+}") ;;
        +define+*)  sources+=("-D${entry#+define+}") ;;
        -*)         sources+=("$entry") ;;
        /*)         sources+=("$entry") ;;
        *)          sources+=("$root/$entry") ;;
    esac
done < "$file_list"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The kit's models carry timing paths that Icarus reports as unsupported.
# They play no part in a zero-delay run, so those lines are dropped.
iverilog -g2012 "${defines[@]}" -s xstate_tb -o "$work/xstate.vvp" \
    "$root/tests/xstate/xstate_tb.sv" "${sources[@]}" \
    "$root/tb/fakeram7_256x256.sv" "$cell_models" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | grep -E ": error" | head -5
[ $status -eq 0 ] || fail "iverilog could not compile the RTL, see $work/compile.log"

timeout 600 vvp -n "$work/xstate.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation ran past 600 s"
grep -v "^XSTATE" "$work/sim.log" | grep -E "ps: |error|Error" | head -10

summary="$(grep -E "^XSTATE (PASS|FAIL)" "$work/sim.log" | tail -1)"
[ -n "$summary" ] || fail "simulation ended without a result (exit $status), see $work/sim.log"
echo "$summary"
[[ "$summary" == "XSTATE PASS"* ]]
