#!/bin/sh
# Lane unit testbench: cases from the reference model, then Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

set_name=ci
seed=1
seeds=200
plant=""
only=""
verbose=""
waves=""
fault=""
while [ $# -gt 0 ]; do
    case "$1" in
        --long) set_name=long ;;
        --seed) seed=$2; shift ;;
        --seeds) seeds=$2; shift ;;
        --plant) plant=$2; shift ;;
        --only) only=$2; shift ;;
        --verbose) verbose=+verbose ;;
        --waves) waves=yes ;;
        --fault) fault=$2; shift ;;
        *) echo "usage: tb/lane/run.sh [--long] [--seed N] [--seeds N] [--plant byte|discard|rows|cause]" \
                "[--fault NAME] [--only TEXT] [--verbose] [--waves]" >&2
           exit 2 ;;
    esac
    shift
done

build=${BUILD:-build}/tb_lane
lane_rtl=${LANE_RTL:-rtl/lane}
cases=$build/$set_name
if [ -n "$plant" ]; then
    cases=$build/planted_$plant
fi
rm -rf "$cases"

# Cases
PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 python3 tb/lane/gen_cases.py "$cases" --set "$set_name" \
    --seeds "$seeds" --seed "$seed" ${plant:+--plant "$plant"} ${only:+--only "$only"} || {
    echo "0 passed, 1 failed"
    exit 1
}

# Simulator
objects=$build/obj
options=""
if [ -n "$waves" ]; then
    objects=$build/obj_waves
    options=--trace-fst
    waves=+waves=$build/waves.fst
fi
if [ -n "$fault" ]; then
    objects=$build/obj_faults
    options="-DLANE_TOP=lane_faults tb/lane/lane_faults.sv"
    fault=+fault=$fault
fi
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 $options \
    ${COVERAGE_OPTIONS:-} \
    --top-module tb_lane -Mdir "$objects" -o tb_lane \
    rtl/common/penacova_pkg.sv $(ls rtl/common/*.sv | grep -v penacova_pkg.sv) "$lane_rtl"/*.sv \
    tb/lane/tb_lane.sv > "$build/verilator.log" 2>&1 || {
    grep -A 3 '^%Error' "$build/verilator.log"
    echo "0 passed, 1 failed"
    exit 1
}

# Run. Verilator's own closing lines are dropped so that the count comes last.
status=0
"$objects/tb_lane" +cases="$cases/cases.txt" +seed="$seed" $verbose $waves $fault +verilator+quiet \
    ${COVERAGE_OPTIONS:+"+verilator+coverage+file+$cases/coverage.dat"} > "$build/run.log" 2>&1 || status=$?
grep -v -e '^- ' -e '%Fatal: ' -e '^%Error: .*Verilog \$stop' -e '^Aborting' "$build/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
case "$summary" in
    *" 0 failed") [ "$status" -eq 0 ] || exit "$status" ;;
    *) exit 1 ;;
esac
