"""Input pin of a cell's own layout that joins the gate at each point given.

usage: gate_pins.py GDS CELL X,Y [X,Y ...]

The points are in um, in the cell's own coordinates. The cell's layout is read from GDS, its poly, contacts,
metals and vias up to Metal4 are joined as the kit's layer numbers give them, and the net that the poly at each
point belongs to is named by the pin labels on Metal1 to Metal4 that it reaches. One line is printed for each point:
X,Y and the pin's name, with bus brackets as in the LEF (B_ADDR<7> becomes B_ADDR[7]). Exit 1 if a point lies on no
poly or on a net without a label, 2 if the layout or the cell cannot be read.
"""
import re
import sys

import klayout.db as db

# IHP SG13G2 layer numbers (drawing 0, text 25)
LAYERS = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30,
          "Via3": 49, "Metal4": 50}


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    gds, cell_name, points = argv[1], argv[2], argv[3:]
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print("gate_pins: cannot read %s: %s" % (gds, error))
        return 2
    cell = layout.cell(cell_name)
    if cell is None:
        print("gate_pins: no cell %s in %s" % (cell_name, gds))
        return 2
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    layer = {name: l2n.make_layer(layout.layer(number, 0), name) for name, number in LAYERS.items()}
    chain = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
    for name in chain:
        l2n.connect(layer[name])
    for lower, upper in zip(chain, chain[1:]):
        l2n.connect(layer[lower], layer[upper])
    for name in ("Metal1", "Metal2", "Metal3", "Metal4"):
        text = l2n.make_text_layer(layout.layer(LAYERS[name], 25), name + "_text")
        l2n.connect(layer[name], text)
    l2n.extract_netlist()
    failed = 0
    for point in points:
        x, y = (float(value) for value in point.split(","))
        net = l2n.probe_net(layer["GatPoly"], db.DPoint(x, y))
        name = net.name if net is not None else ""
        if not name:
            print("%s none" % point)
            failed += 1
            continue
        print("%s %s" % (point, re.sub(r"<(\d+)>$", r"[\1]", name)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
