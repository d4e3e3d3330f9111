#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of one unit
set -euo pipefail

# The body is one block, so bash reads it whole and an edit during a run cannot break it
{

if [ $# -lt 2 ]; then
  echo "usage: $0 UNIT FILE... (SEEDS, FREQ and OOC_DIR from the environment)" >&2
  exit 2
fi

unit=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_DIR:-$root/build/ooc/$unit}
mkdir -p "$out"

files=()
for file in "$@"; do
  files+=("$(realpath "$file")")
done

# Synthesis
if ! yosys -q -l "$out/yosys.log" \
    -p "read_slang --empty-blackboxes ${files[*]} --top $unit" \
    -p "synth_ecp5 -nowidelut -top $unit -json $out/$unit.json" \
    -p "tee -q -o $out/utilisation.txt stat"; then
  echo "$unit: synthesis failed, see $out/yosys.log" >&2
  exit 1
fi

# Placement and routing, one process per seed
seeds=${SEEDS:-1}
pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/$unit.json" --freq "${FREQ:-100}" --placer static --seed "$seed" \
    --report "$out/report-$seed.json" --log "$out/nextpnr-$seed.log" > /dev/null 2>&1 &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for seed in $seeds; do
  if ! grep -q "Max frequency for clock" "$out/nextpnr-$seed.log"; then
    echo "$unit seed $seed: no Fmax line in nextpnr-$seed.log" >&2
    status=1
    continue
  fi
  echo "$unit seed $seed: $(grep "Max frequency for clock" "$out/nextpnr-$seed.log" | tail -1 | sed 's/^Info: *//')"
done

if [ $status -ne 0 ]; then
  echo "$unit: synthesis or place and route failed, see $out" >&2
fi
exit $status
}
