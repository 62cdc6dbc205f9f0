#!/bin/bash
# Builds the bench of a source folder's design.json with Verilator, on the kit's SRAM and cell models, and runs it
# once for each plusargs entry given (one quoted argument each). A run passes when it exits with 0, its last line
# before Verilator's report is BENCH PASS and no line reads BENCH FAIL. The fault twins use it to run the bench on a
# copy of the RTL with a fault.
set -u

source_root=$(cd "${1:-.}" && pwd) || { echo "BENCH SIM FAIL no folder '${1:-}'"; exit 1; }
work=${2:-build/bench_sim}
shift $(( $# < 2 ? $# : 2 ))
threads=${THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "BENCH SIM FAIL $*"
    exit 1
}

# INPUTS
[ $# -gt 0 ] || fail "no run given"
for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$source_root/design.json" ] || fail "missing $source_root/design.json"
sources=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' \
    "$source_root/design.json" "$source_root") || fail "unreadable design.json"
bench=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"]; print(d["top"], " ".join(sys.argv[2] + "/" + f for f in d["files"]))' \
    "$root/design.json" "$root") || fail "unreadable bench in design.json"
top=${bench%% *}
bench_files=${bench#* }
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json") \
    || fail "unreadable macro list"
models=""
for macro in $macros; do
    models="$models $sram/$macro.v"
done
for file in $sources $bench_files $models "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -s "$file" ] || fail "missing input '$file'"
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$(date +%s)

# CELL MODELS
# Verilator skips specify blocks, which drive the delayed copies of a cell's inputs, so each copy is tied to its pin.
sed -E '/^\s*wire\s+delayed_/ s/delayed_([A-Za-z0-9_]+)/delayed_\1 = \1/g' "$cells/sg13g2_stdcell.v" \
    > "$work/sg13g2_stdcell.v" || fail "cell models"

# BUILD
verilator --binary --timing -j "$threads" --threads 1 -DFUNCTIONAL --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP \
    --top-module "$top" -Mdir "$work/obj" -o bench -I"$root/tb" \
    "$cells/sg13g2_udp.v" "$work/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $models $sources $bench_files \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build"; }
built=$(date +%s)
echo "build $((built - start)) s"

# RUNS
# The bench reads its data files from the project's root.
failed=0
index=0
for plusargs in "$@"; do
    index=$((index + 1))
    log="$work/run$index.log"
    # shellcheck disable=SC2086
    (cd "$root" && timeout 120 "$work/obj/bench" $plusargs) > "$log" 2>&1
    status=$?
    # Verilator's closing report lines begin with '- '
    last=$(grep -v "^- " "$log" | tail -1)
    grep "BENCH FAIL\|%Error" "$log" | head -5 | sed "s/^/run $index ($plusargs): /"
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
        echo "run $index ($plusargs): failed (exit $status, last line '$last')"
        failed=$((failed + 1))
    else
        echo "run $index ($plusargs): passed"
    fi
done
echo "runs $(( $(date +%s) - built )) s"

[ $failed -eq 0 ] || fail "$failed of $# runs"
echo "BENCH SIM PASS"
