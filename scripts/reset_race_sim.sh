#!/bin/bash
set -u

# --unmended and --single-copy leave out the parts of the test that name flops which only the mended RTL has.
# --single-copy runs case e alone, on an RTL whose copy of bank and D is one register, and --table-only runs
# case f alone.
unmended=0
single_copy=0
table_only=0
while [ $# -gt 0 ]; do
    case "$1" in
        --unmended) unmended=1 ;;
        --single-copy) single_copy=1 ;;
        --table-only) table_only=1 ;;
        *) break ;;
    esac
    shift
done
source_root=$(cd "${1:-.}" && pwd) || { echo "RESET RACE FAIL no folder '${1:-}'"; exit 1; }
work=${2:-build/reset_race}
threads=${THREADS:-4}
seed=${SEED:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "RESET RACE FAIL $*"
    exit 1
}

# INPUTS
for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$source_root/design.json" ] || fail "missing $source_root/design.json"
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/design.json" "$source_root") || fail "unreadable design.json"
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json") \
    || fail "unreadable macro list"
models=""
for macro in $macros; do
    models="$models $sram/$macro.v"
done
for file in $sources $models "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tb/tap_driver.sv" \
    "$root/tests/reset_race_tb.sv" "$root/tests/faults/sram_stuck_bit.py"; do
    [ -s "$file" ] || fail "missing input '$file'"
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$(date +%s)

# CELL AND SRAM MODELS
# Verilator skips specify blocks, so each delayed copy of a cell input is tied to its pin. The SRAM models carry
# the stuck bit that gives the MBIST case its known failure.
sed -E '/^\s*wire\s+delayed_/ s/delayed_([A-Za-z0-9_]+)/delayed_\1 = \1/g' "$cells/sg13g2_stdcell.v" \
    > "$work/sg13g2_stdcell.v" || fail "cell models"
python3 "$root/tests/faults/sram_stuck_bit.py" "$sram" "$work" > "$work/models.log" 2>&1 \
    || { cat "$work/models.log"; fail "SRAM models"; }

# BUILD
defines=""
cases="a b c d e f bound"
if [ $unmended -eq 1 ]; then
    defines="-DUNMENDED -DSINGLE_COPY"
    cases="a b c d bound"
    echo "unmended RTL: the metastability of u_alive_hclk and u_void_sync is not modelled, and case e does not run"
fi
if [ $single_copy -eq 1 ]; then
    defines="$defines -DSINGLE_COPY"
    cases="e"
    echo "single-copy RTL: only case e runs, and hresetn races only the edge that writes the copy"
fi
if [ $table_only -eq 1 ]; then
    cases="f"
    echo "only case f runs"
fi
verilator --binary --timing -j "$threads" --threads 1 -DFUNCTIONAL $defines --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module reset_race_tb -Mdir "$work/obj" -o reset_race \
    "$cells/sg13g2_udp.v" "$work/sg13g2_stdcell.v" "$work/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$work/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $models $sources "$root/tb/tap_driver.sv" \
    "$root/tests/reset_race_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build"; }
built=$(date +%s)
echo "build $((built - start)) s"

# CASES
# Each case runs on its own and passes only when it prints its own PASS line and no assertion of the RTL fails.
# A failed assertion does not stop the run, so the case still reports its own checks. Case c alone takes a
# stuck bit in the route table (macro 7) at address 90, since case f reads every word of that table.
failed=""
for name in $cases; do
    label=$(echo $name | tr a-z A-Z)
    fault=""
    if [ $name = c ]; then
        fault="+fault_instance=u_regroup.u_route +fault_macro=7 +fault_address=90 +fault_bit=3 +fault_value=1"
    fi
    timeout 900 "$work/obj/reset_race" +case=$name +seed=$seed +verilator+error+limit+1000000 $fault \
        > "$work/case_$name.log" 2>&1
    status=$?
    grep "^case $name:\|^CASE $label " "$work/case_$name.log"
    assertions=$(grep -c "Assertion failed" "$work/case_$name.log")
    if [ "$assertions" -gt 0 ]; then
        echo "case $name: $assertions assertion failures, first: $(grep -m1 "Assertion failed" "$work/case_$name.log" | sed 's/.*Assertion failed in //')"
    fi
    if [ $status -ne 0 ] || grep -q "%Error" "$work/case_$name.log" || ! grep -q "^CASE $label PASS" "$work/case_$name.log"; then
        grep -q "^CASE $label " "$work/case_$name.log" || echo "CASE $label FAIL no verdict (exit $status)"
        failed="$failed $name"
    fi
done
echo "runs $(( $(date +%s) - built )) s"

[ -z "$failed" ] || fail "cases$failed"
echo "RESET RACE PASS"
