#!/bin/sh
# Stream buffer testbench, then the same cases on copies of the cursor with planted faults
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

seed=1
count=40
plants="room busy order"
while [ $# -gt 0 ]; do
    case "$1" in
        --seed) seed=$2; shift ;;
        --random) count=$2; shift ;;
        --plants) plants=$2; shift ;;
        *) echo "usage: tb/cursor/run.sh [--seed N] [--random N] [--plants 'room busy order']" >&2
           exit 2 ;;
    esac
    shift
done

build=${BUILD:-build}/tb_cursor
mkdir -p "$build"
passed=0
failed=0

# Builds the testbench around copies of cursor.sv and cursor_buffer.sv
build_with() {
    objects=$build/obj_$1
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
        ${COVERAGE_OPTIONS:-} --top-module tb_cursor -Mdir "$objects" -o tb_cursor \
        rtl/common/ram_distributed.sv rtl/common/fifo_distributed.sv "$2" "$3" \
        tb/cursor/tb_cursor.sv > "$build/build_$1.log" 2>&1
}

if ! build_with design rtl/lane/cursor.sv rtl/lane/cursor_buffer.sv; then
    grep -A 3 '^%Error' "$build/build_design.log" | head -n 20
    echo "0 passed, 1 failed"
    exit 1
fi
"$build/obj_design/tb_cursor" +seed="$seed" +random="$count" +verilator+quiet \
    ${COVERAGE_OPTIONS:+"+verilator+coverage+file+$build/coverage.dat"} > "$build/run.log" 2>&1
grep -e '^PASS' -e '^FAIL' -e '^note' -e '^  error' "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
    echo "FAIL stream_buffer: the run did not reach its count line"
    failed=$((failed + 1))
else
    passed=$((passed + ${summary%% passed*}))
    rest=${summary#*passed, }
    failed=$((failed + ${rest%% failed}))
fi

# Planted faults: each copy must fail at least one case
#   room   a region asks again below 100 reserved words instead of 64, so it overwrites unread words
#   busy   a one-chunk port wins a new chunk before its last one is taken
#   order  the two halves of an arriving word are written the wrong way round
for plant in $plants; do
    directory=$build/planted_$plant
    mkdir -p "$directory"
    cp rtl/lane/cursor.sv rtl/lane/cursor_buffer.sv "$directory/"
    case "$plant" in
        room)  original=rtl/lane/cursor.sv
               sed "s/request_count\[region\] - read_count\[region\] < 7'd64;/request_count[region] - read_count[region] < 7'd100;/" "$original" > "$directory/cursor.sv" ;;
        busy)  original=rtl/lane/cursor.sv
               sed "s/assign port_room\[port\]   = !busy;/assign port_room[port]   = 1'b1;/" "$original" > "$directory/cursor.sv" ;;
        order) original=rtl/lane/cursor_buffer.sv
               sed -e "s/1'b0}\] <= write_data\[63:0\]/1'b0}] <= write_data[127:64]/" \
                   -e "s/1'b1}\] <= write_data\[127:64\]/1'b1}] <= write_data[63:0]/" "$original" > "$directory/cursor_buffer.sv" ;;
        *) echo "FAIL planted_$plant: no such plant"; failed=$((failed + 1)); continue ;;
    esac
    if cmp -s "$directory/$(basename "$original")" "$original"; then
        echo "FAIL planted_$plant: the plant's line was not found in $original"
        failed=$((failed + 1))
        continue
    fi
    if ! build_with "$plant" "$directory/cursor.sv" "$directory/cursor_buffer.sv"; then
        echo "FAIL planted_$plant: the planted copy did not build"
        failed=$((failed + 1))
        continue
    fi
    timeout 600 "$build/obj_$plant/tb_cursor" +seed="$seed" +random="$count" +verilator+quiet \
        ${COVERAGE_OPTIONS:+"+verilator+coverage+file+$build/planted_$plant/coverage.dat"} \
        > "$build/run_$plant.log" 2>&1
    caught=$(grep -c '^FAIL' "$build/run_$plant.log")
    if [ "$caught" -gt 0 ]; then
        echo "PASS planted_$plant: caught by $caught cases, first $(grep -m 1 '^FAIL' "$build/run_$plant.log" | cut -d' ' -f2 | tr -d :)"
        passed=$((passed + 1))
    else
        echo "FAIL planted_$plant: no case failed"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
