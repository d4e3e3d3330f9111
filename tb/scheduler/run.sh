#!/bin/sh
# Scheduler unit testbench: cases from the reference model, then Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

set_name=ci
seed=1
plant=""
only=""
verbose=""
waves=""
while [ $# -gt 0 ]; do
    case "$1" in
        --long) set_name=long ;;
        --seed) seed=$2; shift ;;
        --plant) plant=$2; shift ;;
        --only) only=$2; shift ;;
        --verbose) verbose=+verbose ;;
        --waves) waves=yes ;;
        *) echo "usage: tb/scheduler/run.sh [--long] [--seed N] [--plant NAME] [--only TEXT]" \
                "[--verbose] [--waves]" >&2
           exit 2 ;;
    esac
    shift
done

build=${BUILD:-build}/tb_scheduler
scheduler_rtl=${SCHEDULER_RTL:-rtl/scheduler}
cases=$build/$set_name
if [ -n "$plant" ]; then
    cases=$build/planted_$plant
fi
rm -rf "$cases"
mkdir -p "$build"

# Cases
PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 python3 tb/scheduler/gen_cases.py "$cases" --set "$set_name" \
    --seed "$seed" ${plant:+--plant "$plant"} ${only:+--only "$only"} || {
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
if [ "$scheduler_rtl" != rtl/scheduler ]; then
    objects=${objects}_$(echo "$scheduler_rtl" | tr -c 'A-Za-z0-9\n' _)
fi
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 $options \
    ${COVERAGE_OPTIONS:-} --top-module tb_scheduler -Mdir "$objects" -o tb_scheduler \
    rtl/common/penacova_pkg.sv $(ls rtl/common/*.sv | grep -v penacova_pkg.sv) "$scheduler_rtl"/*.sv \
    tb/scheduler/tb_scheduler.sv > "$build/verilator.log" 2>&1 || {
    grep -A 3 '^%Error' "$build/verilator.log"
    echo "0 passed, 1 failed"
    exit 1
}

# Run. Verilator's own closing lines are dropped so that the count comes last.
status=0
"$objects/tb_scheduler" +cases="$cases/cases.txt" +seed="$seed" $verbose $waves +verilator+quiet \
    ${COVERAGE_OPTIONS:+"+verilator+coverage+file+$cases/coverage.dat"} \
    > "$build/run.log" 2>&1 || status=$?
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
