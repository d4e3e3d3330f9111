#!/usr/bin/env bash
# Synthesis, placement, routing and bitstream of penacova_top
set -euo pipefail

seed=1
lanes=8
pack_only=0
synthesis=1
while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --lanes) lanes=$2; shift 2 ;;
    --pack-only) pack_only=1; shift ;;
    --no-synth) synthesis=0; shift ;;
    *) echo "usage: $0 [--seed N] [--lanes N] [--pack-only] [--no-synth]" >&2; exit 2 ;;
  esac
done

python=${PYTHON:-python3}
for tool in yosys nextpnr-ecp5 ecppack "$python"; do
  command -v "$tool" > /dev/null || { echo "pnr: missing tool $tool" >&2; exit 1; }
done

# Absolute paths throughout, because build/ is a link out of the tree
root=$(cd "$(dirname "$0")/.." && pwd -P)
out=$(realpath -m "$root/build/top")
lpf=$root/constraints/penacova.lpf

# A build with fewer lanes is a diagnostic one and keeps its files apart
if [ "$lanes" != 8 ]; then
  out=$out/lanes-$lanes
fi

# Further seeds can reuse the netlist of an earlier run
if [ $synthesis -eq 1 ]; then
  LANES=$lanes bash "$root/flow/synth.sh" "$out"
elif [ ! -s "$out/penacova_top.json" ]; then
  echo "pnr: no netlist in $out to reuse" >&2
  exit 1
fi

if [ $pack_only -eq 1 ]; then
  run=$out/pack
  mkdir -p "$run"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$lpf" \
    --json "$out/penacova_top.json" --pre-pack "$root/flow/pin_registers.py" \
    --pack-only \
    --write "$run/penacova_top_packed.json" --log "$run/nextpnr.log" > "$run/nextpnr.out" 2>&1
  "$python" "$root/flow/check_pnr.py" --pack-only --lpf "$lpf" --log "$run/nextpnr.log" \
    --netlist "$run/penacova_top_packed.json"
  exit
fi

run=$out/seed-$seed${PNR_PLACER:+-$PNR_PLACER}${PNR_ROUTER:+-$PNR_ROUTER}
mkdir -p "$run"

# nextpnr reports a missed clock as a non-fatal error and still writes its
# outputs, so the bitstream, the checks and the picture all run before the
# exit status counts. The time limit turns a placer that never converges
# into a failure. router2's overuse on the whole design falls for seven or
# eight iterations and then rises again, so router1, which runs on one
# thread, is the default. It routed seed 2 in about two and a half hours.
status=0
export PLACED_CELLS=$run/placed_cells.json
rm -f "$PLACED_CELLS"
timeout "${PNR_TIME_LIMIT:-330m}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$lpf" \
  --json "$out/penacova_top.json" --pre-pack "$root/flow/pin_registers.py" \
  --pre-place "$root/flow/capacity.py" --placer "${PNR_PLACER:-static}" --seed "$seed" \
  --pre-route "$root/flow/placed_cells.py" --router "${PNR_ROUTER:-router1}" --threads "${PNR_THREADS:-1}" \
  --write "$run/penacova_top_routed.json" --textcfg "$run/penacova_top.config" \
  --report "$run/report.json" --detailed-timing-report --log "$run/nextpnr.log" > "$run/nextpnr.out" 2>&1 || status=$?

if [ -s "$run/penacova_top.config" ]; then
  ecppack --compress --input "$run/penacova_top.config" --bit "$run/penacova_top.bit" || status=1
fi

"$python" "$root/flow/check_pnr.py" --lpf "$lpf" --log "$run/nextpnr.log" \
  --netlist "$run/penacova_top_routed.json" --report "$run/report.json" || status=1

# Crossing bounds
"$python" "$root/scripts/check_crossings.py" --report "$run/report.json" \
  --netlist "$run/penacova_top_routed.json" || status=1

# The placement is drawn from the cells' bels as routing began, so a run
# whose routing never ends still leaves its picture
if [ -s "$PLACED_CELLS" ]; then
  "$python" "$root/flow/plot_placement.py" "$PLACED_CELLS" "$run/placement.png" \
    --title "penacova_top, $lanes lanes, seed $seed" || status=1
else
  status=1
fi

if [ $status -ne 0 ]; then
  echo "pnr: seed $seed failed, see $run" >&2
fi
exit $status
