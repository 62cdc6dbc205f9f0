"""Signal wires that pass over each macro of a routed database, and how much of the crossing layer the supply
grid covers there.

usage: openroad -python -no_splash scripts/macro_crossings.py ROUTED_ODB

A tall macro is crossed east-west on Metal5 along its vertical centre line, a wide one north-south along its
horizontal centre line, on any signal layer. The grid cover is the share of the macro's span in which a
special Metal5 shape (strap or via landing) lies over a tall macro. No signal layer runs north-south over a
wide macro, since it blocks Metal1 to Metal4 and Metal5 runs east-west.
"""

import sys

import odb


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    crossings = {inst.getName(): set() for inst in macros}
    boxes = {}
    for inst in macros:
        box = inst.getBBox()
        boxes[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                wire = shape.shape
                if wire.isVia():
                    continue
                x_low, y_low, x_high, y_high = wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()
                for name, (left, bottom, right, top) in boxes.items():
                    if top - bottom > right - left:
                        centre = (left + right) // 2
                        if (x_low <= centre <= x_high and bottom <= y_low and y_high <= top
                                and x_high - x_low > y_high - y_low):
                            crossings[name].add(net.getName())
                    else:
                        centre = (bottom + top) // 2
                        if (y_low <= centre <= y_high and left <= x_low and x_high <= right
                                and y_high - y_low > x_high - x_low):
                            crossings[name].add(net.getName())

    print(f"{'macro':48s} {'orient':7s} {'size um':>15s} {'nets over':>9s} {'Metal5 grid cover':>17s}")
    dbu = block.getDbUnitsPerMicron()
    for inst in macros:
        name = inst.getName()
        left, bottom, right, top = boxes[name]
        tall = top - bottom > right - left
        spans = []
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not on_metal5(sbox):
                        continue
                    if sbox.xMax() < left or sbox.xMin() > right or sbox.yMax() < bottom or sbox.yMin() > top:
                        continue
                    if tall:
                        spans.append((max(sbox.yMin(), bottom), min(sbox.yMax(), top)))
                    else:
                        spans.append((max(sbox.xMin(), left), min(sbox.xMax(), right)))
        covered = f"{union_length(spans) / (top - bottom):.2f}" if tall else "n/a"
        size = f"{(right - left) / dbu:.0f} x {(top - bottom) / dbu:.0f}"
        print(f"{name:48s} {inst.getOrient():7s} {size:>15s} {len(crossings[name]):9d} {covered:>17s}")


def on_metal5(sbox):
    if sbox.isVia():
        via = sbox.getTechVia() or sbox.getBlockVia()
        return via is not None and "Metal5" in (via.getTopLayer().getName(), via.getBottomLayer().getName())
    return sbox.getTechLayer().getName() == "Metal5"


def union_length(spans):
    total = 0
    end = None
    start = None
    for low, high in sorted(spans):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


if __name__ == "__main__":
    main()
