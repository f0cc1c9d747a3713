#!/bin/bash
# Workload power of a database with activity from its own gate-level simulation
set -u

fail() {
    echo "power-gate: FAIL $*"
    exit 1
}

[ $# -ge 3 ] || fail "usage: power_gate_sim.sh DATABASE SPEF WORK_DIR [SAIF]"
database=$1
spef=$2
work=$3
given_saif=${4:-}
threads=${GATE_THREADS:-4}

# The sign-off run's workload clock
period_ns=8.696

# Inputs and tools
cell_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
scripts=$(cd "$(dirname "$0")" && pwd)
bench=tb/mooring_qp_tb.sv
for file in "$database" "$spef" $cell_lib $sram_models $bench tests/cases/workload.hex \
    tests/cases/workload.trace.hex "$scripts/sg13g2_slgcp_1.sv" "$scripts/power_gate_dump.sv" $given_saif; do
    [ -f "$file" ] || fail "$file not found"
done
for tool in openroad yosys verilator timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
times=$work/times.txt
: > "$times"

step_start() {
    start=$(date +%s)
}

step_end() {
    printf "%-18s %5d s\n" "$1" $(($(date +%s) - start)) >> "$times"
}

if [ -z "$given_saif" ]; then
    # Netlist
    step_start
    GATE_PHASE=netlist GATE_DB=$database GATE_WORK=$work \
        timeout 600 openroad -no_init -no_splash -threads 1 -exit "$scripts/power_gate.tcl" > "$work/netlist.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$work/netlist.v" ]; then
        reason=$(grep '^power-gate: FAIL' "$work/netlist.log" | tail -n 1)
        [ -n "$reason" ] && { echo "$reason"; exit 1; }
        tail -n 20 "$work/netlist.log"
        fail "OpenROAD stopped writing the netlist of $database (status $status), log in $work/netlist.log"
    fi
    grep '^power-gate:' "$work/netlist.log"

    # Cell models
    # Yosys builds the cells from their Liberty functions and leaves out the clock gate, whose model is ours.
    timeout 600 yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib" \
        -p "write_verilog -noattr $work/cells.v" > /dev/null 2>&1 ||
        fail "Yosys could not write the cell models, log in $work/cells.log"
    step_end netlist

    # Testbench
    # Cell instances named like _31938_ are traced only with --trace-underscore.
    step_start
    timeout 3600 verilator --binary --timing -j "$threads" --timescale 1ns/1ps --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP +define+FUNCTIONAL --trace-saif --trace-underscore \
        --top-module mooring_qp_tb -Mdir "$work/obj" -o bench \
        "$work/cells.v" "$scripts/sg13g2_slgcp_1.sv" $sram_models "$work/netlist.v" \
        "$scripts/power_gate_dump.sv" $bench > "$work/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
        grep '%Error' "$work/build.log" | head -n 20
        fail "Verilator build failed (status $status), log in $work/build.log"
    fi
    step_end build

    # Workload
    # A run passes on a last line of BENCH PASS, not counting the simulator's own lines that start with '- '.
    step_start
    saif=$work/workload.saif
    timeout 3600 "$work/obj/bench" +test=workload +period_ns=$period_ns +saif="$saif" > "$work/workload.log" 2>&1
    status=$?
    last=$(grep -v -e '^\s*$' -e '^- ' "$work/workload.log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$work/workload.log"; then
        grep -m 3 -E 'ERROR|BENCH FAIL' "$work/workload.log"
        fail "the workload on the netlist of $database did not end in BENCH PASS (status $status), log in $work/workload.log"
    fi
    [ -s "$saif" ] || fail "the workload wrote no $saif"
    grep -E '^note: [0-9]+ cycles' "$work/workload.log"
    step_end workload
else
    saif=$given_saif
fi

# Power
step_start
GATE_PHASE=power GATE_DB=$database GATE_SPEF=$spef GATE_SAIF=$saif GATE_WORK=$work \
    GATE_REPORT=$work/power_gate.txt FLOW_BUILD=$work \
    timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit "$scripts/power_gate.tcl" \
    > "$work/power.log" 2>&1
status=$?
reason=$(grep '^power-gate: FAIL' "$work/power.log" | tail -n 1)
[ -n "$reason" ] && { echo "$reason"; exit 1; }
if [ $status -ne 0 ]; then
    tail -n 20 "$work/power.log"
    fail "OpenROAD stopped in the power analysis (status $status), log in $work/power.log"
fi
step_end power

# Report
total=$(awk '$1 == "total" && NF == 5 { print $5 }' "$work/power_gate.txt" 2>/dev/null)
annotated=$(grep -c '^annotated ' "$work/power_gate.txt" 2>/dev/null)
if [[ ! $total =~ ^[0-9]+\.[0-9]+$ ]] || [ "$annotated" != 1 ]; then
    fail "$work/power_gate.txt has no total or annotation line"
fi
{ echo; echo "run time"; cat "$times"; } >> "$work/power_gate.txt"
cat "$work/power_gate.txt"
echo "power-gate: PASS $total mW on $database"
