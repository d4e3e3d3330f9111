#!/usr/bin/env bash
# Builds the SDRAM model testbench in Verilator and Icarus and runs every case in both
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/sdram_model
mkdir -p "$out"
sources=("$root/tb/sdram_model/sdram_model.sv" "$root/tb/sdram/tb_sdram_model.sv")

# Case and the rule its model message must name
cases=(
  "good:"
  "power_up:power-up"
  "init_order:initialisation"
  "init_active:initialisation"
  "mode_value:mode register"
  "tmrd:tMRD"
  "trcd:tRCD"
  "trp:tRP"
  "tras:tRAS"
  "tras_max:tRAS max"
  "trc:tRC"
  "trrd:tRRD"
  "twr:tWR"
  "trfc:tRFC"
  "refresh:refresh"
  "active_open:bank state"
  "refresh_open:bank state"
  "read_closed:row not open"
  "turnaround:bus turnaround"
  "auto_precharge:auto precharge"
  "clock_enable:clock enable"
  "reset_command:controller reset"
  "unknown_pins:unknown command"
)

# Verilator has no unknown value, so that check can only fire in Icarus
two_state_cases=" unknown_pins "

passed=0
failed=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sdram_model \
  --Mdir "$out/verilator" -o tb_sdram_model "${sources[@]}" > "$out/verilator-build.log" 2>&1
verilator_built=$?
iverilog -g2012 -o "$out/tb_sdram_model.vvp" "${sources[@]}" > "$out/icarus-build.log" 2>&1
icarus_built=$?

for simulator in verilator icarus; do
  if [ "$simulator" = verilator ]; then
    built=$verilator_built
    run=("$out/verilator/tb_sdram_model")
  else
    built=$icarus_built
    run=(vvp -n "$out/tb_sdram_model.vvp")
  fi

  for entry in "${cases[@]}"; do
    name=${entry%%:*}
    rule=${entry#*:}
    log=$out/$simulator-$name.log

    if [ "$simulator" = verilator ] && [[ "$two_state_cases" == *" $name "* ]]; then
      echo "skip $simulator $name: two-state simulator"
      continue
    fi

    if [ "$built" -ne 0 ]; then
      echo "FAIL $simulator $name: build failed, see $out/$simulator-build.log"
      failed=$((failed + 1))
      continue
    fi

    timeout 300 "${run[@]}" "+case=$name" > "$log" 2>&1
    status=$?
    messages=$(grep -c "sdram_model: [0-9.]* ns: " "$log")

    if [ -z "$rule" ]; then
      if [ $status -eq 0 ] && grep -q "^PASS good" "$log" && [ "$messages" -eq 0 ]; then
        echo "pass $simulator $name"
        passed=$((passed + 1))
      else
        echo "FAIL $simulator $name: exit $status, see $log"
        failed=$((failed + 1))
      fi
    elif [ $status -ne 0 ] && [ "$messages" -eq 1 ] && grep -q "sdram_model: [0-9.]* ns: $rule: " "$log"; then
      echo "pass $simulator $name: $(grep -o "sdram_model: [0-9.]* ns: $rule: .*" "$log" | head -1)"
      passed=$((passed + 1))
    else
      echo "FAIL $simulator $name: expected the $rule check to stop the run, exit $status, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
