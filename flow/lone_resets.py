# Synchronous resets of small flip-flop groups, turned into logic (yosys -y)
#
# nextpnr accepts only flip-flops with one clock and one LSR net in a logic
# tile, so every reset net that reaches a few flip-flops takes a whole tile
# of eight. With over a thousand such nets the full design needs two thirds
# of the tiles for flip-flops alone, and the placer's legaliser never
# finishes. Groups of at most LONE_RESETS_LIMIT flip-flops therefore get
# their reset through the LUT in front of D, and share tiles with the rest.
import os
from collections import defaultdict

from pyosys import libyosys as ys

cells = os.environ["CELLS"]
files = os.environ["FILES"]
lanes = os.environ.get("LANES", "8")
out = os.environ["OUT"]
limit = int(os.environ.get("LONE_RESETS_LIMIT", "16"))

design = ys.Design()
ys.run_pass(f"read_verilog -lib {cells}/cells_sim.v", design)
ys.run_pass(f"read_slang --empty-blackboxes {cells}/cells_bb.v -f {files} --top penacova_top -G LANES={lanes}", design)
ys.run_pass("synth_ecp5 -nowidelut -top penacova_top -run :map_ffs", design)
ys.run_pass("opt_clean", design)

# Flip-flops by clock and reset net
groups = defaultdict(list)
for cell in design.top_module().cells_.values():
    if cell.type.str().startswith(("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")):
        clock = ys.log_signal(cell.getPort(ys.IdString("\\C")))
        reset = ys.log_signal(cell.getPort(ys.IdString("\\R")))
        groups[(clock, reset)].append(cell)

small = [group for group in groups.values() if len(group) <= limit]
for group in small:
    for cell in group:
        cell.set_bool_attribute(ys.IdString("\\lone_reset"), True)

turned = sum(len(group) for group in small)
ys.log(f"lone_resets: {len(groups)} reset groups, {len(small)} of them with at most {limit} "
       f"flip-flops, {turned} flip-flops given their reset in logic\n")
if not groups:
    ys.log_error("lone_resets: no synchronous reset found, so the netlist is not the expected one\n")

ys.run_pass("dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r a:lone_reset", design)
ys.run_pass(f"synth_ecp5 -nowidelut -top penacova_top -run map_ffs: -json {out}/penacova_top.json", design)
ys.run_pass(f"tee -q -o {out}/utilisation.txt stat", design)
