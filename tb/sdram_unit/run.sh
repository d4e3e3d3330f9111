#!/usr/bin/env bash
# sdram unit testbench: build, run a set of tests, print the count
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

set_name=ci
only=""
jobs=3
while [ $# -gt 0 ]; do
    case "$1" in
        --long) set_name=long ;;
        --faults) set_name=faults ;;
        --only) only=$2; shift ;;
        --jobs) jobs=$2; shift ;;
        *) echo "usage: tb/sdram_unit/run.sh [--long | --faults] [--only TEXT] [--jobs N]" >&2
           exit 2 ;;
    esac
    shift
done

build=${BUILD:-build}/tb_sdram_unit
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log "$build"/logs/*.result

sources=(
    rtl/common/penacova_pkg.sv rtl/cdc/*.sv rtl/common/fifo_distributed.sv rtl/common/ram_block.sv
    rtl/common/ram_distributed.sv rtl/sdram/*.sv rtl/control/event_gray_sync.sv tb/sdram_model/sdram_model.sv
    tb/sdram_unit/tb_sdram_unit_pkg.sv tb/sdram_unit/tb_ingress_side.sv tb/sdram_unit/tb_core_side.sv
)

# Runs: name, then simulator arguments. Fault runs name the fault and the
# message that must stop them.
case "$set_name" in
    ci)
        runs=(
            "basic_1|+test=basic +seed=1"
            "basic_2|+test=basic +seed=2 +read_delay_ns=6.5"
            "drops_1|+test=drops +seed=1"
            "freeze_1|+test=freeze +seed=1"
            "freeze_2|+test=freeze +seed=2 +read_delay_ns=6.5"
            "core_reset_1|+test=core_reset +seed=1"
            "sdram_reset_1|+test=sdram_reset +seed=1"
            "open_row_reset_1|+test=open_row_reset +seed=1"
            "open_row_two_resets_1|+test=open_row_two_resets +seed=1"
            "cut_write_1|+test=cut_write +seed=1"
            "cut_read_1|+test=cut_read +seed=1 +read_delay_ns=6.5"
            "mixed_1|+test=mixed +seed=1"
            "mixed_2|+test=mixed +seed=2 +read_delay_ns=6.5"
            "random_1|+test=random +seed=1"
            "random_2|+test=random +seed=2 +read_delay_ns=6.5"
            "random_3|+test=random +seed=3"
            "random_4|+test=random +seed=4 +read_delay_ns=6.5"
        )
        ;;
    long)
        runs=()
        for seed in 1 2 3; do
            runs+=("basic_long_$seed|+test=basic +seed=$seed +scale=8")
            runs+=("drops_$seed|+test=drops +seed=$seed")
            runs+=("core_reset_$seed|+test=core_reset +seed=$seed")
            runs+=("sdram_reset_$seed|+test=sdram_reset +seed=$seed +read_delay_ns=6.5")
        done
        for seed in 1 2 3 4 5; do
            runs+=("freeze_$seed|+test=freeze +seed=$seed +read_delay_ns=$([ $((seed % 2)) -eq 0 ] && echo 6.5 || echo 10.4)")
        done
        runs+=("large_1|+test=large +seed=1 +watchdog_us=2000000")
        runs+=("mixed_long_1|+test=mixed +seed=1 +window_us=2000 +watchdog_us=40000")
        runs+=("mixed_long_2|+test=mixed +seed=2 +window_us=2000 +watchdog_us=40000 +read_delay_ns=6.5")
        for seed in $(seq 1 20); do
            runs+=("random_long_$seed|+test=random +seed=$seed +scale=4 +watchdog_us=200000 +read_delay_ns=$([ $((seed % 2)) -eq 0 ] && echo 6.5 || echo 10.4)")
        done
        ;;
    faults)
        runs=(
            "read_word|+test=basic +seed=1 +fault=read_word|read of stripe"
            "event_lost|+test=basic +seed=1 +fault=event_lost|was never reported"
            "token_twice|+test=basic +seed=1 +fault=token_twice|handed out while"
            "refresh|+test=basic +seed=1 +fault=refresh|sdram_model: [0-9.]* ns: refresh:"
            "drop_cause|+test=freeze +seed=1 +fault=drop_cause|dropped with cause 11, expected"
            "accept_in_reset|+test=core_reset +seed=1 +fault=accept_in_reset|request_ready high in [0-9]* of [0-9]* core cycles while the core"
            "memory_lost|+test=sdram_reset +seed=1 +fault=memory_lost|memory_lost low"
            "early_token|+test=basic +seed=1 +fault=early_token|token handed out before the controller"
            "read_last|+test=basic +seed=1 +fault=read_last|has last"
            "buffer_state|+test=basic +seed=1 +fault=buffer_state|buffer_state shows 0"
            "busy_count|+test=mixed +seed=1 +fault=busy_count|SDRAM_BUSY_CYCLES advanced"
            "efficiency_floor|+test=mixed +seed=1 +efficiency_floor=99|SDRAM efficiency"
            "share_floor|+test=mixed +seed=1 +share_floor=51|shares under a saturated mixed load"
            "watchdog|+test=basic +seed=1 +watchdog_us=50|watchdog"
            "command_in_reset|+test=cut_write +seed=1 +fault=command_in_reset|sdram_model: [0-9.]* ns: controller reset:"
        )
        ;;
esac

# Build
objects=$build/obj
top=()
if [ "$set_name" = faults ]; then
    objects=$build/obj_faults
    top=(-DSDRAM_TOP=sdram_faults tb/sdram_unit/sdram_faults.sv)
fi
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
        --build-jobs "$jobs" ${COVERAGE_OPTIONS:-} --top-module tb_sdram_unit -Mdir "$objects" -o tb_sdram_unit \
        -Itb/sdram_unit \
        "${sources[@]}" "${top[@]}" tb/sdram_unit/tb_sdram_unit.sv > "$build/verilator-$set_name.log" 2>&1; then
    grep -A 3 '^%Error' "$build/verilator-$set_name.log" | head -20
    echo "FAIL build: see $build/verilator-$set_name.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Wall-clock limit of one run, in seconds
limit=600
[ "$set_name" = long ] && limit=1800

# One run: a test passes on its own result line with a zero exit and no
# model message. A fault run passes when the named check stops it.
run_one() {
    local entry=$1 name arguments expected log status
    IFS='|' read -r name arguments expected <<< "$entry"
    log=$build/logs/$name.log
    timeout "$limit" "$objects/tb_sdram_unit" $arguments +verilator+quiet \
        ${COVERAGE_OPTIONS:+"+verilator+coverage+file+${log%.log}.dat"} > "$log" 2>&1
    status=$?
    if [ -z "$expected" ]; then
        if [ $status -eq 0 ] && grep -q "^RESULT .*: pass$" "$log" && ! grep -q "sdram_model: [0-9.]* ns: " "$log"; then
            echo "pass $name: $(grep -h '^measure: efficiency' "$log" | sed 's/^measure: //')" | sed 's/: $//'
        else
            echo "FAIL $name: $( (grep -m1 -o 'sdram_model: [0-9.]* ns: .*' "$log"; grep -m1 '^RESULT' "$log"; \
                                  [ $status -eq 124 ] && echo "timed out") | head -1), see $log"
        fi
    elif grep -q -e "$expected" "$log" && ! grep -q "^RESULT .*: pass$" "$log"; then
        echo "pass $name: caught ($(grep -m1 -o -e "$expected.*" "$log" | cut -c1-120))"
    else
        echo "FAIL $name: the planted fault was not caught by '$expected', see $log"
    fi
}

running=0
for entry in "${runs[@]}"; do
    name=${entry%%|*}
    if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then continue; fi
    run_one "$entry" > "$build/logs/$name.result" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

passed=0
failed=0
for entry in "${runs[@]}"; do
    name=${entry%%|*}
    result=$build/logs/$name.result
    [ -f "$result" ] || continue
    if [ ! -s "$result" ]; then
        echo "FAIL $name: no result"
        failed=$((failed + 1))
        continue
    fi
    cat "$result"
    case "$(head -c 4 "$result")" in
        pass) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
