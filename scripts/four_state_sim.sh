#!/bin/bash
set -u

mode=${1:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FOUR STATE FAIL $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# SOURCES
# The RTL is read as design.json lists it, the netlist on its own, each with the kit's cell and SRAM models.
case "$mode" in
    rtl)
        source_root=$(cd "${2:-$root}" && pwd) || fail "no folder '${2:-}'"
        work=${3:-$root/build/dft/four_state_rtl}
        [ -s "$source_root/design.json" ] || fail "missing $source_root/design.json"
        sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
            "$source_root/design.json" "$source_root") || fail "unreadable design.json"
        ;;
    netlist)
        sources=${2:-}
        [ -n "$sources" ] || fail "no netlist given"
        work=${3:-$root/build/dft/four_state_netlist}
        ;;
    *)
        fail "usage: four_state_sim.sh rtl [ROOT] [WORK_FOLDER] | netlist NETLIST [WORK_FOLDER]"
        ;;
esac
for file in $sources; do
    [ -s "$file" ] || fail "missing input '$file'"
done
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json") \
    || fail "unreadable macro list"
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
    [ -s "$sram/$macro.v" ] || fail "missing model of $macro"
    models="$models $sram/$macro.v"
done
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# BUILD
# Icarus skips the RTL's concurrent assertions, which the main bench runs.
build() {
    iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$work/four_state.vvp" -s four_state_tb \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" $models "$@" "$root/tests/cases/four_state_tb.sv" \
        > "$work/build.log" 2>&1
}

# Icarus rejects a conditional between two enum values (the next state of the TAP and of both sides of the register
# crossing) without a cast. A file that it rejects for that alone is read by slang in Yosys and comes in as one flat
# module of processes, with its bitwise multiplexers mapped to plain ones, which Icarus reads.
if ! build $sources; then
    rejected=$(grep "requires an explicit cast" "$work/build.log" | cut -d: -f1 | sort -u)
    others=$(grep -i "error" "$work/build.log" | grep -v "requires an explicit cast" | grep -v "error(s) during elaboration")
    [ "$mode" = rtl ] && [ -n "$rejected" ] && [ -z "$others" ] || { tail -20 "$work/build.log"; fail "build"; }
    libraries="read_liberty -lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib;"
    for library in $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_bm_bist_slow_1p08V_125C.lib; do
        libraries="$libraries read_liberty -lib $library;"
    done
    kept=""
    for file in $sources; do
        if echo "$rejected" | grep -qx "$file"; then
            module=$(basename "$file" .sv)
            echo "$module comes in through Yosys"
            yosys -q -l "$work/$module.log" -p "$libraries read_slang --top $module $sources; hierarchy -top $module; \
                proc; flatten; bwmuxmap; write_verilog -noattr $work/$module.v" || fail "conversion of $module"
            kept="$kept $work/$module.v"
        else
            kept="$kept $file"
        fi
    done
    build $kept || { tail -20 "$work/build.log"; fail "build"; }
fi
built=$(date +%s)

# RUN
vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
finish=$(date +%s)
grep -v "^VCD\|^WARNING" "$work/run.log" | tail -15
echo "build $((built - start)) s, run $((finish - built)) s"
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q "FOUR STATE FAIL" "$work/run.log" && exit 1
grep -q "^FOUR STATE PASS" "$work/run.log" || fail "no verdict from the testbench"
