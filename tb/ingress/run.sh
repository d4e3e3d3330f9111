#!/bin/sh
# Ingress unit testbench: sender scripts from the reference model, Verilator, then the checker
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

set_name=ci
seed=1
seeds=3
only=""
plant=""
jobs=3
while [ $# -gt 0 ]; do
    case "$1" in
        --long) set_name=long ;;
        --seed) seed=$2; shift ;;
        --seeds) seeds=$2; shift ;;
        --only) only=$2; shift ;;
        --plant) plant=$2; shift ;;
        --jobs) jobs=$2; shift ;;
        *) echo "usage: tb/ingress/run.sh [--long] [--seed N] [--seeds N] [--only TEXT]" \
                "[--plant model|fence|word|ready|late_ready|token|counter|reset_word|fresh_word|buffer|aligned|ready_reset|link_down|fence_word] [--jobs N]" >&2
           exit 2 ;;
    esac
    shift
done

build=build/tb_ingress
cases=$build/$set_name${plant:+_planted_$plant}
rm -rf "$cases"
mkdir -p "$build"

# Cases
PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 python3 tb/ingress/gen_cases.py "$cases" --set "$set_name" \
    --seed "$seed" --seeds "$seeds" ${only:+--only "$only"} || {
    echo "0 passed, 1 failed"
    exit 1
}

# Simulator. A planted fault in the unit goes through a wrapper with the same ports.
objects=$build/obj
options=""
case "$plant" in
    word|ready|late_ready|token|counter|reset_word|fresh_word|buffer|aligned|ready_reset|link_down|fence_word)
        objects=$build/obj_planted
        options="-DINGRESS_TOP=ingress_planted -DSTRIPE_FIFO=ingress.inner.stripe_fifo tb/ingress/ingress_planted.sv" ;;
esac
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs "$jobs" \
    -O2 --top-module tb_ingress -Mdir "$objects" -o tb_ingress $options ${COVERAGE_OPTIONS:-} \
    rtl/common/penacova_pkg.sv $(ls rtl/common/*.sv | grep -v penacova_pkg.sv) rtl/cdc/*.sv \
    rtl/ingress/ingress_pkg.sv $(ls rtl/ingress/*.sv | grep -v ingress_pkg.sv) \
    tb/ecp5/ECLKSYNCB.v tb/ecp5/CLKDIVF.v tb/ecp5/DELAYG.v tb/ecp5/IDDRX2F.v \
    tb/ingress/tb_ingress.sv > "$build/verilator.log" 2>&1 || {
    grep -A 3 '^%Error' "$build/verilator.log" | head -40
    echo "0 passed, 1 failed"
    exit 1
}

# Runs, a few at a time
plusargs=""
case "$plant" in
    word) plusargs="+plant_word=40" ;;
    ready) plusargs="+plant_ready=30" ;;
    token) plusargs="+plant_token=1" ;;
    late_ready) plusargs="+plant_ready=200" ;;
    counter) plusargs="+plant_counter=1" ;;
    reset_word) plusargs="+plant_reset_word=1" ;;
    fresh_word) plusargs="+plant_reset_word=2" ;;
    buffer) plusargs="+plant_buffer=1" ;;
    ready_reset) plusargs="+plant_ready_reset=1" ;;
    link_down) plusargs="+plant_link_down=1" ;;
    aligned) plusargs="+plant_aligned=1" ;;
    fence_word) plusargs="+plant_fence=1" ;;
esac
xargs -P "$jobs" -I NAME sh -c \
    "'$objects/tb_ingress' +script='$cases/NAME.txt' +log='$cases/NAME.log' $plusargs +verilator+quiet \
        ${COVERAGE_OPTIONS:++verilator+coverage+file+$cases/NAME.dat} \
        > '$cases/NAME.out' 2>&1 || true" < "$cases/cases.txt"

# Checks. The checker prints the count line last, and a checker that dies
# before it still counts as a failure.
status=0
PYTHONPATH=model:tb/ingress PYTHONDONTWRITEBYTECODE=1 python3 tb/ingress/check.py "$cases" \
    ${plant:+--plant "$plant"} > "$cases/check.txt" 2>&1 || status=$?
cat "$cases/check.txt"
if ! tail -n 1 "$cases/check.txt" | grep -qE '^[0-9]+ passed, [0-9]+ failed$'; then
    echo "0 passed, 1 failed"
    exit 1
fi
exit "$status"
