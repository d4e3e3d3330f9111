#!/bin/sh
# Top-level testbench: scenario programs from the reference model, Verilator, then the post-run checker
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
    echo "usage: tb/top/run.sh [--ci | --release | --loopback | --scenario NAME[:SEED] ...] [--seed N]" \
         "[--icarus] [--netlist FILE] [--init zero|ones|random] [--wall SECONDS] [--plusarg +NAME=VALUE]" \
         "[--stripe-mib N]" >&2
    exit 2
}

# Start-up seeds whose random start values have provoked faults
start_seeds="start_random:2 start_random:5 start_random:7 start_random:15 start_random:22 start_random:28
    start_random:38 start_random:39"
ci_list="ci sdram_begun sdram_waiting ingress_resume abort_in_load board_reset_credits board_reset_sdram egress_reset_burst
    reset_held_frames ingress_stop_status board_reset_long_row board_reset_after_write ingress_drop_fence close_copy_in_merge
    close_copy_core_reset resync_close_copy $start_seeds"
release="smoke early_sdram standard turnaround clock_stops credits resets ingress_reset sdram_reset core_reset ingress_faults
    lane_faults drift sdram_begun sdram_waiting ingress_resume abort_in_load board_reset_credits board_reset_sdram
    egress_reset_burst reset_held_frames ingress_stop_status board_reset_long_row board_reset_after_write ingress_drop_fence
    close_copy_in_merge close_copy_core_reset resync_close_copy $start_seeds"
plants="payload sequence sdram silent status early_status eye ready unknown"
scenarios=""
mode=design
seed=1
simulator=verilator
wall=1200
extra=""
stripe_mib=48
reset_values=2
while [ $# -gt 0 ]; do
    case "$1" in
        --ci) scenarios="$scenarios $ci_list" ;;
        --release) scenarios="$scenarios $release" ;;
        --loopback) mode=loopback ;;
        --netlist) [ $# -ge 2 ] || usage; mode=netlist; netlist=$2; shift ;;
        --scenario) [ $# -ge 2 ] || usage; scenarios="$scenarios $2"; shift ;;
        --seed) [ $# -ge 2 ] || usage; seed=$2; shift ;;
        --icarus) simulator=icarus ;;
        --wall) [ $# -ge 2 ] || usage; wall=$2; shift ;;
        --plusarg) [ $# -ge 2 ] || usage; extra="$extra $2"; shift ;;
        --stripe-mib) [ $# -ge 2 ] || usage; stripe_mib=$2; shift ;;
        --init)
            [ $# -ge 2 ] || usage
            case "$2" in zero) reset_values=0 ;; ones) reset_values=1 ;; random) reset_values=2 ;; *) usage ;; esac
            shift ;;
        *) usage ;;
    esac
    shift
done
[ -n "$scenarios" ] || scenarios=$ci_list

build=${BUILD:-build}/tb_top
mkdir -p "$build"
export PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1

testbench="tb/top/tb_top_pkg.sv tb/sdram_model/sdram_model.sv tb/top/tb_link_receiver.sv
    tb/top/tb_ingress_sender.sv tb/top/tb_query_node.sv tb/top/tb_return_monitor.sv tb/top/tb_bit_recorder.sv"
if [ "$mode" = loopback ]; then
    design="tb/top/tb_loopback_dut.sv"
    options=-DDUT_MODULE=tb_loopback_dut
elif [ "$mode" = netlist ]; then
    # Yosys's cell models without its I/O buffers, which tb/ecp5 has, and
    # without its DP16KD, which is only a blackbox. Verilator gets leaner
    # two-state models of the logic cells, and compiles its output in many
    # small units at low optimisation, which takes minutes instead of hours.
    cells=$(yosys-config --datdir)/ecp5
    if [ "$simulator" = verilator ]; then
        design="tb/ecp5/*.v tb/netlist/DP16KD.v tb/netlist/ecp5_logic.v $cells/ccu2c_sim.vh $netlist"
        options="--output-groups 40 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0"
    else
        design="tb/ecp5/*.v tb/netlist/DP16KD.v $cells/common_sim.vh $cells/ccu2c_sim.vh $netlist"
        options=-DNO_INCLUDES
    fi
else
    design="tb/ecp5/*.v ${EXTRA_SOURCES:-} $(find rtl -name '*_pkg.sv' | sort) $(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
        tb/top/tb_close_probe.sv"
    options=""
fi

passed=0
failed=0
report() {
    echo "$1"
    case "$1" in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
}

# Build
build_with() {
    objects=$build/obj_${mode}_$1
    mkdir -p "$objects"
    if [ "$1" = verilator ]; then
        # shellcheck disable=SC2086
        verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 $options \
            ${COVERAGE_OPTIONS:-} \
            --x-assign unique --x-initial unique \
            --top-module tb_top -Mdir "$objects" -o tb_top $testbench $design tb/top/tb_top.sv \
            > "$objects/build.log" 2>&1 || { grep -m 20 '%Error' "$objects/build.log"; return 1; }
        # Every run starts its flops from random values, the nearest a two-state simulator comes to X
        program="$objects/tb_top +verilator+rand+reset+$reset_values"
        seed_plusarg=+verilator+seed+
    else
        # shellcheck disable=SC2086
        iverilog -g2012 -o "$objects/tb_top.vvp" -s tb_top $options $testbench $design tb/top/tb_top.sv \
            > "$objects/build.log" 2>&1 || { grep -m 20 -i 'error' "$objects/build.log"; return 1; }
        program="vvp -n $objects/tb_top.vvp"
        seed_plusarg=""
    fi
}

built=yes
if [ "$mode" = design ] && [ ! -f rtl/top/penacova_top.sv ]; then
    echo "rtl/top/penacova_top.sv does not exist, so there is no design to build"
    built=no
elif [ "$mode" = netlist ] && [ ! -s "$netlist" ]; then
    echo "netlist $netlist does not exist"
    built=no
else
    build_with "$simulator" || built=no
fi
if [ "$built" = no ]; then
    if [ "$mode" = loopback ]; then scenarios="loopback"; fi
    for scenario in $scenarios; do report "FAIL $(echo "$scenario" | sed 's/:/_seed/'): testbench not built"; done
    echo "$passed passed, $failed failed"
    exit 1
fi

# Run one scenario and check it; the expected fault, if any, must be reported
run_case() {
    name=$1
    directory=$2
    plant=$3
    expect=$4
    case_seed=${5:-$seed}
    label=$name${5:+_seed$5}
    rm -rf "$directory"
    if ! python3 tb/top/gen_scenario.py "$name" "$directory" --seed "$case_seed" --stripe-mib "$stripe_mib" \
        ${plant:+--plant "$plant"} \
        > "$directory.gen.log" 2>&1; then
        tail -n 3 "$directory.gen.log"
        report "FAIL $label${plant:+ ($plant planted)}: scenario not generated"
        return
    fi
    start=$(date +%s)
    # shellcheck disable=SC2046
    timeout "$wall" $program ${seed_plusarg:+$seed_plusarg$case_seed} $extra $(cat "$directory/plusargs.txt") \
        +verilator+quiet ${COVERAGE_OPTIONS:+"+verilator+coverage+file+$directory/coverage.dat"} \
        > "$directory/run.log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    python3 tb/top/check_run.py "$directory" > "$directory/check.log" 2>&1
    checked=$?
    grep -v "^- " "$directory/check.log" | sed "s/^/    /" | head -n 40
    if [ -z "$plant" ]; then
        if [ "$status" -eq 0 ] && [ "$checked" -eq 0 ]; then
            report "PASS $label in ${seconds}s"
        else
            [ "$status" -eq 124 ] && echo "    wall-clock limit of ${wall}s reached"
            report "FAIL $label in ${seconds}s (simulator exit $status, checker exit $checked)"
        fi
    elif [ "$checked" -ne 0 ] && grep -q -e "$expect" "$directory/run.log" "$directory/check.log"; then
        report "PASS $name with $plant planted: caught ($expect)"
    else
        report "FAIL $name with $plant planted: not caught as '$expect'"
    fi
}

if [ "$mode" = loopback ]; then
    run_case loopback "$build/loopback" "" ""
    for plant in $plants; do
        expect=$(python3 -c "import sys; sys.path.insert(0, 'tb/top'); import gen_scenario; print(gen_scenario.PLANTS['$plant'])")
        # Verilator has no unknown value, so this one plant runs in Icarus
        if [ "$plant" = unknown ] && [ "$simulator" = verilator ]; then
            two_state=$program
            two_state_seed=$seed_plusarg
            if build_with icarus; then
                run_case loopback "$build/loopback_$plant" "$plant" "$expect"
            else
                report "FAIL loopback with $plant planted: Icarus build failed"
            fi
            program=$two_state
            seed_plusarg=$two_state_seed
            continue
        fi
        run_case loopback "$build/loopback_$plant" "$plant" "$expect"
    done
else
    # NAME:SEED runs a scenario on its own seed
    for entry in $scenarios; do
        name=${entry%%:*}
        if [ "$name" = "$entry" ]; then
            run_case "$name" "$build/$name" "" ""
        else
            run_case "$name" "$build/${name}_seed${entry#*:}" "" "" "${entry#*:}"
        fi
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
