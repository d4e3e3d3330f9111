#!/bin/sh
# Line coverage of rtl/ over the CI top-level scenarios and the unit testbenches
set -u
cd "$(dirname "$0")/.."

jobs=${JOBS:-2}
python=${PYTHON:-python3}
out=build/coverage
rm -rf "$out"
mkdir -p "$out"

# Every testbench builds with line coverage and writes a data file for each run
export COVERAGE_OPTIONS="--coverage-line --build-jobs $jobs"
export BUILD=$out
failed=""
suite() {
    name=$1
    shift
    echo "== $name"
    if ! "$@" > "$out/$name.log" 2>&1; then
        failed="$failed $name"
    fi
    tail -n 1 "$out/$name.log"
}

suite top bash tb/top/run.sh --ci
suite lane bash tb/lane/run.sh
suite ingress bash tb/ingress/run.sh --jobs "$jobs"
suite sdram_unit bash tb/sdram_unit/run.sh --jobs "$jobs"
suite scheduler bash tb/scheduler/run.sh
suite egress sh tb/egress/run.sh --jobs "$jobs"
suite cursor bash tb/cursor/run.sh --plants ""

# The ingress testbench keeps its own build folder. Planted copies are left out, and a suite that
# wrote no data fails, because the total would then leave its units out.
find "$out" build/tb_ingress/ci -name '*.dat' ! -name '*__verFiles.dat' ! -path '*planted*' | sort > "$out/data_files.txt"
for folder in $out/tb_top $out/tb_lane build/tb_ingress/ci $out/tb_sdram_unit $out/tb_scheduler $out/tb_egress \
        $out/tb_cursor; do
    if ! grep -q "^$folder/" "$out/data_files.txt"; then
        echo "no coverage data under $folder"
        failed="$failed $folder"
    fi
done
if [ ! -s "$out/data_files.txt" ]; then
    echo "no coverage data was written"
    exit 1
fi
# shellcheck disable=SC2046
verilator_coverage --write "$out/merged.dat" --write-info "$out/merged.info" $(cat "$out/data_files.txt") \
    > "$out/verilator_coverage.log" 2>&1 || { cat "$out/verilator_coverage.log"; exit 1; }
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" >> "$out/verilator_coverage.log" 2>&1

status=0
"$python" scripts/coverage_report.py "$out/merged.info" --minimum 90 | tee "$out/summary.txt" || status=1
if [ -n "$failed" ]; then
    echo "suites that failed:$failed"
    status=1
fi
exit $status
