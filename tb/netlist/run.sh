#!/bin/sh
# Top-level testbench on the synthesized netlist: the smoke test in Verilator, the four-state run in Icarus
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
    echo "usage: tb/netlist/run.sh smoke|four-state [--seed N] [--wall SECONDS]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
run=$1
shift
case "$run" in smoke|four-state) ;; *) usage ;; esac
seed=1
wall=7200
while [ $# -gt 0 ]; do
    case "$1" in
        --seed) [ $# -ge 2 ] || usage; seed=$2; shift ;;
        --wall) [ $# -ge 2 ] || usage; wall=$2; shift ;;
        *) usage ;;
    esac
    shift
done

build=${BUILD:-build}
top=$build/top
out=$build/netlist
mkdir -p "$top" "$out"
export TMPDIR=${TMPDIR:-/tmp}

passed=0
failed=0
report() {
    echo "$1"
    case "$1" in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# Synthesis, unless the netlist was built here from the same sources and
# the same Yosys. The stamp is written only after synthesis succeeds.
sources=$(cd "$root" && { yosys -V; cat flow/synth.sh flow/lone_resets.py flow/files.f;
                          grep -v '^#' flow/files.f | xargs cat; } | sha256sum | cut -d' ' -f1)
if [ ! -s "$top/penacova_top.json" ] || [ "$(cat "$top/sources.sha256" 2>/dev/null)" != "$sources" ]; then
    echo "synthesizing, because $top/penacova_top.json is missing or was built from other sources"
    rm -f "$top/sources.sha256"
    start=$(date +%s)
    if ! LANES=8 bash flow/synth.sh "$root/$top"; then
        report "FAIL $run: synthesis failed"
        finish
    fi
    echo "$sources" > "$top/sources.sha256"
    echo "synthesis took $(($(date +%s) - start)) s"
fi

# Verilog netlist. Synthesis turns the BB pads of sd_dq into TRELLIS_IO
# cells, whose Yosys model Verilator cannot build at the top level, so they
# go back to BB and the model in tb/ecp5. Yosys leaves the contents of the
# distributed RAMs undefined (INITVAL of x), where a configured device holds
# defined bits, so they are written as zero.
netlist=$out/penacova_top.v
write_netlist() {
    yosys -q -l "$out/write.log" -p "read_json $top/penacova_top.json; cd penacova_top; $1; cd ..;
        select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d; chtype -map TRELLIS_IO BB t:TRELLIS_IO;
        setparam -unset DIR t:BB; write_verilog -noattr $2.raw" &&
        sed '/^ *\.INITVAL(/ s/x/0/g' "$2.raw" > "$2" && rm "$2.raw"
}
if ! write_netlist "" "$netlist"; then
    report "FAIL $run: netlist not written"
    finish
fi
grep -o '^ *[A-Za-z_0-9]* ' "$netlist" | sort | uniq -c | sort -rn > "$out/cells.txt"

# Scenario on one netlist, in its own build folder. A planted run must fail
# with the given message.
run_netlist() {
    label=$1
    file=$2
    scenario=$3
    expect=$4
    shift 4
    folder=$out/$label
    start=$(date +%s)
    BUILD=$folder bash tb/top/run.sh --netlist "$file" --scenario "$scenario" --seed "$seed" --wall "$wall" "$@" \
        > "$folder.log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    grep -v '^PASS\|^FAIL\|passed, .* failed$' "$folder.log" | head -n 40
    log=$folder/tb_top/$scenario/run.log
    if [ -z "$expect" ]; then
        if [ "$status" -eq 0 ]; then
            report "PASS $label in ${seconds}s with the build"
        else
            report "FAIL $label in ${seconds}s with the build: $(grep -m 1 '^FAIL' "$folder.log")"
        fi
    elif [ "$status" -ne 0 ] && grep -q -e "$expect" "$log" 2>/dev/null; then
        report "PASS $label: caught ($(grep -m 1 -e "$expect" "$log"))"
    else
        report "FAIL $label: not caught as '$expect'"
    fi
}

if [ "$run" = smoke ]; then
    run_netlist smoke "$netlist" smoke ""
    finish
fi

# Four-state run, and beside it the same run with flash_cs_n left
# undriven, which the unknown-output check must catch. Icarus takes hours to
# elaborate a module of 130,000 cell instances, and as long for one of
# 440,000 nets, so Yosys flattens its own models of the logic cells into the
# netlist and splits it into a module per unit, named by the first part of
# the cell names. Yosys's blackboxes give the port directions of the other
# cells.
cells=$(yosys-config --datdir)/ecp5
flatten() {
    {
        echo "read_verilog -lib $cells/cells_sim.v $cells/cells_bb.v"
        echo "read_verilog $1"
        echo "read_verilog -DNO_INCLUDES $cells/common_sim.vh $cells/ccu2c_sim.vh"
        echo "hierarchy -top penacova_top"
        echo "proc"
        echo "opt_clean"
        grep -o '^  ) \\[A-Za-z_]*\(\[[0-9]*\]\)\?\.' "$1" | sed 's/^  ) \\//; s/\.$//' | sort | uniq -c |
            awk '$1 >= 100 { name = $2; gsub(/[][]/, "", name); pattern = $2; gsub(/[][]/, "?", pattern)
                             printf "setattr -set submod \"%s\" c:%s.*\n", name, pattern }'
        echo "submod"
        echo "setattr -mod -set keep_hierarchy 1 penacova_top_*"
        echo "setattr -set keep 1 t:USRMCLK"
        echo "flatten -noscopeinfo"
        echo "rename -hide w:* c:*"
        echo "opt_clean -purge"
        echo "write_verilog -noattr $2"
    } > "$2.ys"
    yosys -q -l "$2.log" -s "$2.ys"
}
planted=$out/penacova_top_undriven.v
if ! write_netlist "connect -unset flash_cs_n" "$planted"; then
    report "FAIL four-state: planted netlist not written"
    finish
fi
if ! flatten "$netlist" "$out/flat.v" || ! flatten "$planted" "$out/flat_undriven.v"; then
    report "FAIL four-state: netlist not flattened"
    finish
fi
run_netlist four_state "$out/flat.v" startup "" --icarus > "$out/four_state.result" &
run_netlist four_state_undriven "$out/flat_undriven.v" startup "flash_cs_n is unknown" --icarus \
    > "$out/four_state_undriven.result" &
wait
for result in four_state four_state_undriven; do
    cat "$out/$result.result"
    case "$(tail -n 1 "$out/$result.result")" in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done
finish
