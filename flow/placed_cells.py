# nextpnr pre-route script: writes each cell's bel, so the placement is kept if routing never ends
import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        cells[str(name)] = {"attributes": {"NEXTPNR_BEL": str(cell.bel)}}

with open(os.environ["PLACED_CELLS"], "w") as handle:
    json.dump({"modules": {"penacova_top": {"cells": cells}}}, handle)
print("placed_cells: %d cells written to %s" % (len(cells), os.environ["PLACED_CELLS"]))
