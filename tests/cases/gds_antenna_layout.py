"""Writes the bad input of the GDS antenna check: three sky130_fd_sc_hd__buf_1 inputs, each on a
250 um met2 wire (side-area ratio about 890 against 400 without diffusion).

  case 1 (y = 0):  the wire alone: over the rule on met2
  case 2 (y = 20): a diode_2 joined to the input on met1: within the rule
  case 3 (y = 40): another buf_1 drives the wire, joined only on met3: over the rule on met2, since a
                   driver counts only from the layer that joins it

The kit's cells are read from its GDS at run time, and the layout is written to the given path.

  python3 tests/cases/gds_antenna_layout.py CELLS_GDS OUT_GDS
"""

import sys

import klayout.db as db

LAYERS = {"li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via1": (68, 44), "met2": (69, 20),
          "via2": (69, 44), "met3": (70, 20)}


def main(cells_gds, out_gds):
    layout = db.Layout()
    layout.read(cells_gds)
    layout.dbu = 0.001
    top = layout.create_cell("gds_antenna_case")
    for name in ("sky130_fd_sc_hd__buf_1", "sky130_fd_sc_hd__diode_2"):
        if layout.cell(name) is None:
            raise SystemExit(f"gds_antenna_layout: {name} not in {cells_gds}")
    buf = layout.cell("sky130_fd_sc_hd__buf_1").cell_index()
    diode = layout.cell("sky130_fd_sc_hd__diode_2").cell_index()

    def place(cell, x, y):
        top.insert(db.CellInstArray(cell, db.Trans(db.Point(round(x * 1000), round(y * 1000)))))

    def rect(layer, x0, y0, x1, y1):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))

    def long_wire(y):
        # input A (li1 0.105..0.445 x 0.985..1.355) up to a 250 um met2 wire
        rect("mcon", 0.19, y + 1.085, 0.36, y + 1.255)
        rect("met1", 0.10, y + 1.00, 0.45, y + 1.34)
        rect("via1", 0.20, y + 1.10, 0.35, y + 1.25)
        rect("met2", 0.12, y + 1.04, 250.0, y + 1.31)

    # case 1
    place(buf, 0, 0)
    long_wire(0)

    # case 2: diode_2 beside it, its li1 pin (0.085..0.835) joined on met1
    place(buf, 0, 20)
    long_wire(20)
    place(diode, 2.0, 20)
    rect("mcon", 2.30, 21.10, 2.47, 21.27)
    rect("met1", 0.10, 21.00, 2.60, 21.34)

    # case 3: a driver at x = 260, its output X (li1 1.115..1.295 x 0.76..1.56) up to met3, and met3 back
    # down onto the end of the wire
    place(buf, 0, 40)
    long_wire(40)
    place(buf, 260, 40)
    rect("mcon", 261.12, 41.10, 261.29, 41.27)
    rect("met1", 261.05, 41.00, 261.50, 41.40)
    rect("via1", 261.15, 41.12, 261.30, 41.27)
    rect("met2", 260.90, 41.00, 261.50, 41.60)
    rect("via2", 261.20, 41.20, 261.40, 41.40)
    rect("met3", 249.50, 41.00, 261.50, 41.60)
    rect("via2", 249.60, 41.08, 249.80, 41.28)

    top_index = top.cell_index()
    layout.write(out_gds, db.SaveLayoutOptions())
    return top_index


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
