#!/usr/bin/env bash
# Synthesis of penacova_top for the LFE5U-85F
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/top}
mkdir -p "$out"
cd "$root"

# Every RTL source must be listed, so a new file cannot drop out of the build
unlisted=$(comm -23 <(find rtl -name '*.sv' | sort) <(grep -v '^#' flow/files.f | sort))
if [ -n "$unlisted" ]; then
  echo "synth: not in flow/files.f:" $unlisted >&2
  exit 1
fi

# BB and the other I/O buffers are Yosys techmap cells, read as Verilog. The
# blackboxes with parameters go through slang, which then checks every
# parameter an instance sets. synth_ecp5 runs in two halves around the step
# in lone_resets.py, which turns the resets of small flip-flop groups into
# logic before the flip-flops are mapped.
CELLS=$(yosys-config --datdir)/ecp5 FILES=flow/files.f OUT=$out LANES=${LANES:-8} \
  yosys -q -l "$out/yosys.log" -y flow/lone_resets.py
grep -q "lone_resets:" "$out/yosys.log" || { echo "synth: lone_resets.py left no summary" >&2; exit 1; }
