#!/bin/bash
set -u

netlist=${1:-}
work=${2:-build/mbist/fault_netlist}
shift $(( $# < 2 ? $# : 2 ))
threads=${THREADS:-2}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "MBIST FAULT FAIL $*"
    exit 1
}

# Fault cases as macro, address, bit, stuck value and mask, as on the RTL. A sixth field names the macro that
# carries the fault when it is not the one that the bench expects, or "none" for no fault at all. Only the fault
# test of the check uses it.
cases=${*:-"7,90,3,1,7FF 6,451,12,0,7FF 5,511,15,0,7FF 10,255,31,1,7FF 3,128,63,0,7FF 8,0,0,1,7FF 0,17,5,1,7FF 6,451,12,0,3BF"}

# Macro instances by index, as the specification's Memory BIST section numbers them
instances=(u_ana_lattice.u_ana_work u_ana_lattice.u_ana_state u_ana_mod.u_cos_ana u_eq.u_eq_coef u_eq.u_eq_state
    u_regroup.u_rg_buf0 u_regroup.u_rg_buf1 u_regroup.u_route u_syn_mod.u_cos_syn u_syn_lattice.u_syn_state
    u_syn_lattice.u_syn_work)

# INPUTS
for tool in yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "$netlist" ] && [ -s "$netlist" ] || fail "missing netlist '$netlist' (usage: mbist_fault_netlist.sh NETLIST [WORK_FOLDER] [CASES])"
grep -q "^module squall_chn\b" "$netlist" || fail "$netlist holds no module squall_chn"
for instance in "${instances[@]}"; do
    grep -qF "\\$instance.g_macro.u_macro " "$netlist" || fail "$netlist has no macro $instance"
done
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json") \
    || fail "unreadable macro list"
models=""
for macro in $macros; do
    models="$models $sram/$macro.v"
done
for file in $models $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib "$root/scripts/scan_sim_cells.v" \
    "$root/tb/tap_driver.sv" "$root/tests/mbist_fault_tb.sv" "$root/tests/faults/sram_stuck_bit.py"; do
    [ -s "$file" ] || fail "missing input '$file'"
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$(date +%s)

# CELL MODELS
# Cells come from their Liberty functions, with flops that update at the end of the time step, so a register behind
# a deeper branch of the clock tree still takes the old value of its driver. The clock gates, which the Liberty
# reader leaves out, come from scan_sim_cells.v.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
    write_verilog -noattr $work/cells.v" || fail "cell models"

# SRAM MODELS WITH A STUCK BIT
python3 "$root/tests/faults/sram_stuck_bit.py" "$sram" "$work" > "$work/models.log" 2>&1 \
    || { cat "$work/models.log"; fail "SRAM models"; }

# BUILD
# The runs take seconds, so the C++ is compiled without optimization.
verilator --binary --timing -j "$threads" --threads 1 -DFUNCTIONAL --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module mbist_fault_tb -Mdir "$work/obj" -o mbist_fault \
    "$work/cells.v" "$root/scripts/scan_sim_cells.v" "$work/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$work/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $models "$netlist" "$root/tb/tap_driver.sv" \
    "$root/tests/mbist_fault_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build"; }
built=$(date +%s)
echo "build $((built - start)) s"

# RUNS
# A run passes when the bench prints its verdict and the model has placed the expected number of faults.
failed=0
run() {
    name=$1
    expected_faults=$2
    shift 2
    timeout 600 "$work/obj/mbist_fault" "$@" > "$work/$name.log" 2>&1
    status=$?
    placed=$(grep -c "^stuck-at fault in" "$work/$name.log")
    grep "^MBIST_STAT\|^MBIST FAULT\|^stuck-at" "$work/$name.log" | sed "s/^/$name: /"
    if [ $status -ne 0 ] || [ "$placed" -ne "$expected_faults" ] || grep -q "MBIST FAULT FAIL\|%Error" "$work/$name.log" \
        || ! grep -q "^MBIST FAULT PASS" "$work/$name.log"; then
        echo "$name: failed (exit $status, $placed faults placed, $expected_faults expected)"
        failed=$((failed + 1))
    fi
}

run control 0 +mask=7FF
for fault in $cases; do
    IFS=, read -r macro address bit value mask placed_macro <<< "$fault"
    [ -n "${instances[$macro]:-}" ] || fail "no macro $macro"
    name="macro${macro}_address${address}_mask${mask}"
    placed_macro=${placed_macro:-$macro}
    if [ "$placed_macro" = none ]; then
        run "${name}_no_fault" 0 +fault_macro=$macro +fault_address=$address +mask=$mask
        continue
    fi
    [ -n "${instances[$placed_macro]:-}" ] || fail "no macro $placed_macro"
    [ "$placed_macro" = "$macro" ] || name="${name}_placed_in_macro${placed_macro}"
    run "$name" 1 +fault_macro=$macro +fault_address=$address +mask=$mask \
        +fault_instance=${instances[$placed_macro]} +fault_bit=$bit +fault_value=$value
done
echo "runs $(( $(date +%s) - built )) s"

[ $failed -eq 0 ] || fail "$failed runs"
echo "MBIST FAULT PASS"
