#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# assert_bench.sh  Testbench runs with the RTL assertions enabled
# ----------------------------------------------------------------------------
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"

fail() {
    echo "ASSERT BENCH FAIL: $1"
    exit 1
}

[ $# -eq 2 ] || { echo "usage: $0 designs/NAME.json WORK_DIR"; exit 2; }
cd "$root" || fail "cannot enter $root"
design="$1"
work="$(realpath -m "$2")"
[ -f "$design" ] || fail "$design not found"

for tool in python3 verilator timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Only the outputs of an earlier run are removed, never the folder itself.
work_base="${work%/}"
case "$root/" in
    "$work_base"/*) fail "work folder $work holds the project" ;;
esac
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work/Vbench" "$work/files.f" "$work/runs.txt" "$work/design.log" "$work/build.log" "$work"/run.*.log

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# Every macro and kit cell that the RTL instantiates takes its model from
# tb/, as in the make bench build, because the kit's views are not sources.
python3 - "$design" "$work" <<'EOF' || fail "cannot read $design, see $work/design.log"
import json
import os
import re
import sys

design_path, work = sys.argv[1], sys.argv[2]
log = open(os.path.join(work, "design.log"), "w")

def stop(message):
    log.write(message + "\n")
    sys.exit(1)

try:
    design = json.load(open(design_path))
    bench = design["bench"]
    rtl = design["files"]
    bench_files = bench["files"]
    runs = bench["plusargs"]
    period = design["clocks"][0]["period_ns"]
    tops = (design["top"], bench["top"])
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    stop(f"{design_path}: {error!r}")

text = ""
for path in rtl:
    if not os.path.isfile(path):
        stop(f"{path} not found")
    text += open(path).read()

cells = set(re.findall(r"^\s*(\w+_ASAP7_\w+)\s+(?:#\s*\(|\w+\s*\()", text, re.M))
models = []
for name in sorted(set(design.get("macros") or []) | cells):
    model = f"tb/{name}.sv"
    if not os.path.isfile(model):
        stop(f"no model {model} for {name}")
    models.append(model)

arguments = [f"--top-module {bench['top']}"]
arguments += [f"--timescale {bench.get('timescale') or '1ns/1ps'}"]
arguments += [f"+define+{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
arguments += [f"-I{path}" for path in (design.get("inc") or []) + (bench.get("inc") or [])]
arguments += models + rtl + bench_files
for path in bench_files:
    if not os.path.isfile(path):
        stop(f"{path} not found")
if not runs:
    stop("no plusargs entries in the bench")

with open(os.path.join(work, "files.f"), "w") as out:
    out.write("\n".join(arguments) + "\n")
with open(os.path.join(work, "runs.txt"), "w") as out:
    for entry in runs:
        out.write(f"{entry} +period_ns={period}\n")
print(f"{tops[1]} on {tops[0]}: {len(models)} models, {len(rtl)} RTL files, {len(runs)} runs")
EOF

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start=$(date +%s.%N)
timeout 1200 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    -j 4 --Mdir "$work/obj" -o ../Vbench -f "$work/files.f" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator build ran past 1200 s, see $work/build.log"
if [ $status -ne 0 ] || [ ! -x "$work/Vbench" ]; then
    grep -m5 "%Error" "$work/build.log"
    fail "Verilator build failed (exit $status), see $work/build.log"
fi
printf '%-34s %6.1f s\n' build "$(awk "BEGIN { print $(date +%s.%N) - $start }")"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Verilator reports a failed assertion, $error and $fatal as %Error.
failed=0
count=0
while read -r -a arguments; do
    name="$(echo "${arguments[*]}" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')"
    log="$work/run.$name.log"
    count=$((count + 1))
    start=$(date +%s.%N)
    timeout 300 "$work/Vbench" +verilator+seed+1 "${arguments[@]}" < /dev/null > "$log" 2>&1
    status=$?
    seconds="$(awk "BEGIN { print $(date +%s.%N) - $start }")"
    last="$(grep -v '^- ' "$log" | tail -1)"
    reason=""
    if [ $status -eq 124 ]; then
        reason="ran past 300 s"
    elif grep -q -E 'BENCH FAIL|Assertion failed|%Error' "$log"; then
        reason="$(grep -m1 -E 'BENCH FAIL|Assertion failed|%Error' "$log")"
    elif [ $status -ne 0 ]; then
        reason="exit status $status"
    elif [ "$last" != "BENCH PASS" ]; then
        reason="last line is not BENCH PASS: ${last:-(empty)}"
    fi
    if [ -z "$reason" ]; then
        printf 'pass  %-28s %6.1f s\n' "$name" "$seconds"
    else
        printf 'FAIL  %-28s %6.1f s  %s\n' "$name" "$seconds" "$reason"
        failed=$((failed + 1))
    fi
done < "$work/runs.txt"

[ $count -gt 0 ] || fail "no run was read from $work/runs.txt"
[ $failed -eq 0 ] || fail "$failed of $count runs of $design failed, logs in $work"
echo "ASSERT BENCH PASS: $count runs of $design"
