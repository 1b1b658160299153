#!/usr/bin/env bash
# Every testbench run in Poppy, one line a run
#
# Usage: tools/poppy_bench.sh [NAME ...]
# NAME is a case (workload) or a run (test=workload). Logs go to
# $BENCH_OUT, by default build/bench/poppy.

set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench/poppy}
threads=${BENCH_THREADS:-1}
mkdir -p "$out/cells"

# Files, top and runs
python3 - "$out" <<'EOF' || exit 2
import glob
import json
import os
import re
import sys

out = sys.argv[1]
if os.path.exists("design.json"):
    design = json.load(open("design.json"))
else:
    cases = sorted(os.path.dirname(path) for path in glob.glob("tests/cases/*/case.hex"))
    design = {
        "files": sorted(glob.glob("rtl/*.sv")),
        "platform": "asap7",
        "clocks": [{}],
        "bench": {
            "top": "bachata_knn_tb",
            "files": sorted(glob.glob("tb/*.sv")),
            "plusargs": ["+test=" + os.path.basename(case) for case in cases],
        },
    }
bench = design["bench"]

options = []
for folder in design.get("inc", []) + bench.get("inc", []):
    options.append("+incdir+" + folder)
for source in (design.get("defines") or [], bench.get("defines") or []):
    if isinstance(source, dict):
        source = ["%s=%s" % item for item in source.items()]
    options += ["+define+" + define for define in source]

# The kit ships behavioural models of its RVT cells only. Cells of other
# threshold flavours that the RTL instantiates get renamed copies, with
# their primitives renamed too so that two flavours can coexist.
libraries = []
if design.get("platform") == "asap7":
    text = "".join(open(path).read() for path in design["files"])
    flavours = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL|SRAM)\b", text)))
    models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    for flavour in flavours:
        for model in sorted(glob.glob(models + "/asap7sc7p5t_*_RVT_*.v")):
            if flavour == "R":
                libraries.append("-v " + model)
                continue
            body = open(model).read()
            body = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, body)
            body = re.sub(r"\baltos_", "altos_%s_" % flavour.lower(), body)
            copy = os.path.join(out, "cells", flavour + "_" + os.path.basename(model))
            open(copy, "w").write(body)
            libraries.append("-v " + copy)
    if flavours and not libraries:
        sys.exit("no cell models under " + models + " (is FLOW_HOME set?)")

files = design["files"] + sorted(glob.glob("models/*.v")) + bench["files"]
with open(out + "/files.f", "w") as handle:
    handle.write("\n".join(options + libraries + files) + "\n")

period = design["clocks"][0].get("period_ns")
suffix = " +period_ns=%s" % period if period else ""
with open(out + "/runs.txt", "w") as handle:
    for plusargs in bench["plusargs"]:
        handle.write(plusargs + suffix + "\n")
with open(out + "/settings.txt", "w") as handle:
    handle.write("%s %s\n" % (bench["top"], bench.get("timescale", "1ns/1ps")))
EOF
read -r top timescale < "$out/settings.txt"

# Selection
names=("$@")
selected() {
    local run=$1
    [ ${#names[@]} -eq 0 ] && return 0
    for name in "${names[@]}"; do
        case "$name" in
            *=*) [ "$run" = "$name" ] && return 0 ;;
            *) [ "$run" = "test=$name" ] && return 0 ;;
        esac
    done
    return 1
}

# Runs
passed=0
failed=0
while read -r line; do
    [ -z "$line" ] && continue
    run=$(echo "$line" | tr ' ' '\n' | grep -v '^+period_ns=' | sed 's/^+//' | paste -sd, -)
    selected "$run" || continue

    log="$out/$(echo "$run" | tr '/=,' '___').log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    poppy sim -f "$out/files.f" --top "$top" --timescale "$timescale" \
        --cache "$out/cache" --threads "$threads" $line > "$log" 2>&1
    status=$?
    tenths=$((($(date +%s%N) - start) / 100000000))
    seconds="$((tenths / 10)).$((tenths % 10))"

    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    figure=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd' ' -)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-22s %6s s  %s\n' "$run" "$seconds" "$figure"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 -E '^ERROR|[Ee]rror' "$log")
        printf 'FAIL  %-22s %6s s  exit %d  %s\n' "$run" "$seconds" "$status" "${reason:-$last}"
    fi
done < "$out/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
