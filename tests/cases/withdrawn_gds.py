# ==============================================================================
# withdrawn_gds.py -- small GDS files with and without the withdrawn shape
# ==============================================================================

import sys

import klayout.db as db


def write(path, macro):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("store_bank")
    cell = layout.create_cell(macro)
    cell.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 16720, 42000))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(5000, 5000))))
    layout.write(path)


write(sys.argv[1] + "/withdrawn_bad.gds", "fakeram_256x128")
write(sys.argv[1] + "/withdrawn_good.gds", "fakeram_256x64")
