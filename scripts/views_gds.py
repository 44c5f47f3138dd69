"""Cells of the GDS that hold no shapes, with their placements (KLayout).

usage: klayout -b -r scripts/views_gds.py -rd gds=GDS -rd out=TXT
"""

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
placed = {}
for instance in top.each_inst():
    placed[instance.cell_index] = placed.get(instance.cell_index, 0) + instance.size()

with open(out, "w") as file:
    file.write(f"{top.name}: {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um, "
               f"{layout.cells()} cells\n")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.bbox().empty():
            file.write(f"{cell.name}: no shapes, {placed.get(cell.cell_index(), 0)} placed in {top.name}\n")
