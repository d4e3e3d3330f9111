#!/bin/sh
# Egress and control testbench: frames from the reference model, Verilator, link checker
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

set_name=ci
seed=1
plant=""
only=""
jobs=3
while [ $# -gt 0 ]; do
    case "$1" in
        --long) set_name=long ;;
        --seed) seed=$2; shift ;;
        --plant) plant=$2; shift ;;
        --only) only=$2; shift ;;
        --jobs) jobs=$2; shift ;;
        *) echo "usage: tb/egress/run.sh [--long] [--seed N] [--plant credit|status|pin|ready|eye|return]" \
                "[--only NAME] [--jobs N]" >&2
           exit 2 ;;
    esac
    shift
done

build=${BUILD:-build}/tb_egress
python=${PYTHON:-python3}
mkdir -p "$build"

# Scenario, seed offset, simulated time limit in us, extra simulator options
if [ "$set_name" = ci ]; then
    runs="traffic:0:1500: credits:0:2500: resets:0:2500: empty_frames:0:800: drain:0:800:"
else
    runs="traffic_long:0:9000: traffic_long:1:9000:+drift_swap traffic_junk:0:1500: credits_long:0:5000:
          credits_long:2:5000:+drift_swap resets_long:0:5000: resets_long:3:5000:+drift_swap"
fi

# A planted fault sits on the unit boundary and must make its scenario fail
case "$plant" in
    "") ;;
    credit|status|pin|return) runs="credits:0:2500:" ;;
    ready) runs="resets:0:2500:" ;;
    eye) runs="traffic:0:1500:" ;;
    *) echo "unknown planted fault $plant" >&2; exit 2 ;;
esac

passed=0
failed=0

# Checker self-test
if [ -z "$plant" ] && [ -z "$only" ]; then
    if PYTHONPATH=model:tb/egress PYTHONDONTWRITEBYTECODE=1 "$python" tb/egress/test_checker.py \
            > "$build/checker_selftest.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS checker self-test"
    else
        failed=$((failed + 1))
        tail -n 20 "$build/checker_selftest.log"
        echo "FAIL checker self-test"
    fi
fi

# Simulator
objects=$build/obj
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs "$jobs" \
    ${COVERAGE_OPTIONS:-} \
    --top-module tb_egress -Mdir "$objects" -o tb_egress -Itb/egress \
    rtl/common/penacova_pkg.sv rtl/common/ram_block.sv rtl/common/ram_distributed.sv \
    rtl/common/fifo_distributed.sv rtl/cdc/*.sv rtl/egress/*.sv rtl/control/*.sv \
    tb/ecp5/ECLKSYNCB.v tb/ecp5/CLKDIVF.v tb/ecp5/ODDRX2F.v tb/ecp5/IDDRX2F.v tb/ecp5/DELAYG.v tb/ecp5/USRMCLK.v \
    tb/egress/tb_egress_clock.sv tb/egress/tb_egress_receiver.sv tb/egress/tb_egress_flash.sv \
    tb/egress/tb_egress.sv > "$build/verilator.log" 2>&1 || {
    grep -A 3 '^%Error' "$build/verilator.log" | head -n 30
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# One scenario: generate, simulate under a watchdog, check
run_one() {
    scenario=$1 offset=$2 limit=$3 extra=$4
    run_seed=$((seed + offset))
    out=$build/$set_name/${scenario}_$run_seed${plant:+_$plant}
    rm -rf "$out"
    mkdir -p "$out"
    {
        PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 "$python" tb/egress/gen_frames.py "$out" \
            --scenario "$scenario" --seed "$run_seed" || exit 1
        timeout $((limit / 10 + 120)) "$objects/tb_egress" +scenario="$scenario" +seed="$run_seed" +out="$out" \
            +capture_a="$out/capture_a.txt" +capture_b="$out/capture_b.txt" +limit_us="$limit" \
            ${plant:+"+plant=$plant"} $extra +verilator+seed+"$run_seed" +verilator+quiet \
            ${COVERAGE_OPTIONS:+"+verilator+coverage+file+$out/coverage.dat"}
        echo "simulator exit $?"
        PYTHONPATH=model:tb/egress PYTHONDONTWRITEBYTECODE=1 "$python" tb/egress/check_links.py "$out"
    } > "$out/result.txt" 2>&1
}

pids=""
count=0
for run in $runs; do
    scenario=${run%%:*}
    if [ -n "$only" ] && [ "$scenario" != "$only" ]; then
        continue
    fi
    rest=${run#*:}
    offset=${rest%%:*}
    rest=${rest#*:}
    limit=${rest%%:*}
    extra=${rest#*:}
    run_one "$scenario" "$offset" "$limit" "$extra" &
    pids="$pids $!"
    count=$((count + 1))
    if [ "$count" -ge "$jobs" ]; then
        wait
        count=0
    fi
done
wait

for run in $runs; do
    scenario=${run%%:*}
    if [ -n "$only" ] && [ "$scenario" != "$only" ]; then
        continue
    fi
    rest=${run#*:}
    offset=${rest%%:*}
    out=$build/$set_name/${scenario}_$((seed + offset))${plant:+_$plant}
    verdict=$(grep -E '^(PASS|FAIL) [a-z_]+ seed' "$out/result.txt" | tail -n 1)
    if [ -n "$verdict" ] && grep -q '^simulator exit 0$' "$out/result.txt" && [ "${verdict%% *}" = PASS ]; then
        passed=$((passed + 1))
        echo "$verdict"
    else
        failed=$((failed + 1))
        grep -E '^(FAIL|V |simulator exit)' "$out/result.txt" | grep -v -E '^(PASS|FAIL) [a-z_]+ seed' | head -n 25 \
            | sed 's/^/  /'
        echo "${verdict:-FAIL $scenario seed $((seed + offset)): no verdict (see $out/result.txt)}"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
