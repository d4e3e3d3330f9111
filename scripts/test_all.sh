#!/usr/bin/env bash
# Every CI check in one run. Synthesis of the whole design takes longest, so it
# starts first and runs beside the simulations.
set -uo pipefail
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
mkdir -p build/ci

passed=0
failed=0
failures=()
suite() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Synthesis, in the background
bash flow/synth.sh "$(pwd -P)/build/ci/synth" > build/ci/synth.log 2>&1 &
synthesis=$!

suite model      "$python" -m pytest -q tests/model
suite docs       "$python" scripts/check_docs.py doc/*.rst
suite lint       bash scripts/lint.sh
suite lane       "$python" scripts/run_suite.py lane -- bash tb/lane/run.sh
suite cursor     "$python" scripts/run_suite.py cursor -- bash tb/cursor/run.sh
suite ingress    "$python" scripts/run_suite.py ingress -- bash tb/ingress/run.sh
suite sdram      "$python" scripts/run_suite.py sdram -- bash tb/sdram/run.sh
suite sdram_unit "$python" scripts/run_suite.py sdram_unit -- bash tb/sdram_unit/run.sh
suite scheduler  "$python" scripts/run_suite.py scheduler -- bash tb/scheduler/run.sh
suite egress     "$python" scripts/run_suite.py egress -- sh tb/egress/run.sh
suite top        "$python" scripts/run_suite.py top -- bash tb/top/run.sh
suite planted    "$python" scripts/plant_bugs.py run

echo "== synthesis"
if wait $synthesis; then
  grep -A30 'Number of cells\|cells$' build/ci/synth/utilisation.txt | grep -E 'LUT4|CCU2C|TRELLIS_FF|DP16KD' | head
  suite pack "$python" scripts/run_suite.py pack -- bash scripts/check_pack.sh build/ci/synth/penacova_top.json
else
  tail -20 build/ci/synth.log
  failed=$((failed + 1))
  failures+=("synthesis")
fi

[ ${#failures[@]} -eq 0 ] || echo "failed suites: ${failures[*]}"
echo "suites: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
