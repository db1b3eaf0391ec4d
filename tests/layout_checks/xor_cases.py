#!/usr/bin/env python3
"""Small GDS pairs for the base-layer XOR: xor_cases.py FOLDER writes base.gds and its changed copies."""
import sys
from pathlib import Path

import klayout.db as kdb

# IHP SG13G2 layer numbers
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, TOPMETAL1 = 1, 5, 6, 8, 19, 10, 126
FILL = 22


def build(change):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("inv")
    shapes = lambda layer, datatype=0: cell.shapes(layout.layer(layer, datatype))
    shapes(ACTIV).insert(kdb.Box(0, 0, 1000, 740))
    gate_x = 460 if change == "gate" else 450
    shapes(GATPOLY).insert(kdb.Box(gate_x, -180, gate_x + 130, 920))
    shapes(CONT).insert(kdb.Box(150, 300, 310, 460))
    shapes(METAL1).insert(kdb.Box(100, 250, 360, 510))

    top = layout.create_cell("block")
    for column in range(10):
        for row in range(10):
            top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(column * 2000, row * 4000)))
    route = lambda layer, datatype=0: top.shapes(layout.layer(layer, datatype))
    route(METAL2).insert(kdb.Box(0, 1000, 20000, 1200))
    route(VIA1).insert(kdb.Box(200, 1000, 390, 1190))
    if change != "fill":
        route(ACTIV, FILL).insert(kdb.Box(30000, 0, 32000, 2000))
    strap_width = 2600 if change == "strap" else 2200
    route(TOPMETAL1).insert(kdb.Box(40000, 0, 40000 + strap_width, 40000))
    if change == "metal":
        # What the ECO may do: a new wire on Metal2 and a via onto it
        route(METAL2).insert(kdb.Box(0, 5000, 12000, 5200))
        route(VIA1).insert(kdb.Box(4200, 5000, 4390, 5190))
    return layout


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for change in ("base", "metal", "gate", "fill", "strap"):
        build(change).write(str(folder / f"{change}.gds"))
        print(folder / f"{change}.gds")


if __name__ == "__main__":
    main()
