#!/bin/bash
# Wide cases against lane copies that each drop the 2^32 flag in one place
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${BUILD:-build}/tb_lane_mutants
status=0

mutate() {
    name=$1 file=$2 from=$3 to=$4
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/lane/*.sv "$dir/rtl/"

    # The edit must match exactly once, so a changed lane stops the run
    python3 - "$dir/rtl/$file" "$from" "$to" <<'PY' || { echo "mutant $name: edit not found in $file"; status=1; return; }
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY

    LANE_RTL=$dir/rtl BUILD=$dir/build bash tb/lane/run.sh --only wide > "$dir/run.log" 2>&1
    caught=$(grep -c '^FAIL' "$dir/run.log")
    total=$(grep -cE '^(PASS|FAIL)' "$dir/run.log")
    echo "mutant $name: caught by $caught of $total cases"
    [ "$total" -gt 0 ] && [ "$caught" -gt 0 ] || status=1
}

# Flag forming in the RLE v2 decoder
mutate no_flag rle_v2.sv "assign formed_wide = (result_form" "assign formed_wide = 1'b0;
  wire unused_formed_wide = (result_form"
mutate no_field_big rle_v2.sv "|| result_big || field_big" "|| result_big"
mutate no_carry rle_v2.sv "|| (carry_out != result_negative);" ";"
mutate no_result_big rle_v2.sv "previous_wide) || result_big ||" "previous_wide) ||"
mutate no_previous rle_v2.sv "(result_form != FORM_BASE && previous_wide) || " ""

# Flag checks in the gather
mutate length_ignores_wide gather.sv "        MODE_DIRECT:
          if (s4_wide || s4_value[31]) begin" "        MODE_DIRECT:
          if (s4_value[31]) begin"
mutate code_ignores_wide gather.sv "s2_bad_code <= s1_wide || s1_value >= dictionary_size" \
    "s2_bad_code <= s1_value >= dictionary_size"
mutate load_ignores_wide gather.sv "load_fail  = value_wide || value[31];" "load_fail  = value[31];"

exit $status
