# Bad input for make antenna-strict-fault: a GDS that breaks the kit's
# antenna ratio on one net and keeps it on another.
#
# Two sg13g2_inv_1 cells, read from the kit's cell library at run time. The
# input of inverter bad_ joins a Metal2 plate of 100 um2 by a Via1 (ratio
# about 410 over the cell's 0.2418 um2 of gate, against 200); that of good_
# joins a plate of 5 um2 (about 21). The check must name the first and not
# the second.
#
# klayout -b -r scripts/antenna_fault_gds.py -rd cells=STDCELL_GDS -rd out=FILE.gds
import pya

layout = pya.Layout()
layout.read(cells)  # noqa: F821 (klayout's -rd variable)
dbu = layout.dbu
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_fault")
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)


def box(x1, y1, x2, y2):
    return pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))


for name, x, plate_length in (("bad", 0.0, 100.0), ("good", 150.0, 5.0)):
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(round(x / dbu), 0)))
    # Via1 on pin A (Metal1 0.31..0.625 x 1.52..1.85 in the cell)
    top.shapes(via1).insert(box(x + 0.37, 1.59, x + 0.56, 1.78))
    top.shapes(metal2).insert(box(x + 0.31, 1.535, x + 0.31 + plate_length, 1.835 + 0.7))
    label = pya.Text(name, round((x + 0.46) / dbu), round(1.68 / dbu))
    top.shapes(layout.layer(10, 25)).insert(label)

for cell in list(layout.each_cell()):
    if cell.cell_index() not in (top.cell_index(), inverter.cell_index()) and cell.parent_cells() == 0:
        cell.delete()
layout.write(out)  # noqa: F821
