#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

import numpy as np

try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError as error:
    sys.exit(f"IR MAP FAIL: KLayout's Python module is missing ({error}); run with $PYTHON_EXE")

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 8.0
LEVELS = 24
POWER_MARGIN = 1.25  # the limit holds at 1.25 times each workload's power
LIMIT_PCT = 2.0
IMAGE_SIZE = (960, 620)

# Dark blue through green and yellow to dark red
ANCHORS = [(0.00, (48, 18, 59)), (0.15, (70, 107, 227)), (0.35, (40, 188, 235)), (0.50, (50, 241, 152)),
           (0.65, (164, 252, 60)), (0.80, (251, 185, 56)), (0.92, (228, 70, 10)), (1.00, (122, 4, 3))]


class InputError(Exception):
    pass


# INPUTS

def read_text(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path.read_text()


def read_die(def_path):
    units = die = None
    if not def_path.is_file():
        raise InputError(f"{def_path} is missing")
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found:
                die = [int(value) for value in found.groups()]
            if line.startswith(("COMPONENTS", "ROW")) and units and die:
                break
    if not units or not die:
        raise InputError(f"{def_path} has no UNITS or DIEAREA line before its rows")
    return [value / units for value in die], units


def read_script(tcl_path, units):
    text = read_text(tcl_path)
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not volts or not sources:
        raise InputError(f"{tcl_path} has no supply voltage or no sources line")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes or len(boxes) != sources.group(1).count("[list") // 2:
        raise InputError(f"{tcl_path}: the sources line does not parse")
    taps = [(layer, [int(value) / units for value in box]) for layer, *box in boxes]
    return float(volts.group(1)), taps


def read_log(log_path):
    text = read_text(log_path)
    figures = {}
    for key, label in (("power", "Total power"), ("worst", "Worstcase IR drop")):
        found = re.search(rf"^{label}\s*:\s*([0-9.eE+-]+) [WV]$", text, re.M)
        if not found:
            raise InputError(f"{log_path} has no '{label}' line")
        figures[key] = float(found.group(1))
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{log_path} does not end with SCRIPT FINISHED")
    return figures


def read_voltages(csv_path):
    if not csv_path.is_file():
        raise InputError(f"{csv_path} is missing")
    names, points, volts = [], [], []
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{csv_path}: header is {header}, expected {VOLTAGE_HEADER}")
        for row in reader:
            if len(row) != len(VOLTAGE_HEADER):
                raise InputError(f"{csv_path} line {reader.line_num}: {len(row)} fields")
            try:
                point = (float(row[3]), float(row[4]))
                volt = float(row[5])
            except ValueError:
                raise InputError(f"{csv_path} line {reader.line_num}: not a number in {row}")
            if not all(math.isfinite(value) for value in (*point, volt)):
                raise InputError(f"{csv_path} line {reader.line_num}: not a finite number in {row}")
            names.append(row[0])
            points.append(point)
            volts.append(volt)
    if not volts:
        raise InputError(f"{csv_path} holds no node")
    return names, np.array(points), np.array(volts)


def read_rail(folder, rail, units):
    supply, taps = read_script(folder / "ir" / f"{rail}.tcl", units)
    log = read_log(folder / "ir" / f"{rail}.log")
    names, points, volts = read_voltages(folder / "ir" / f"{rail}.voltage.csv")
    drops = supply - volts if rail == "VDD" else volts
    worst = int(np.argmax(drops))

    # The log rounds to three digits. A larger gap means that the table and the log are not of one run.
    if abs(drops[worst] - log["worst"]) > 0.006 * log["worst"] + 1e-6:
        raise InputError(f"{folder}/ir/{rail}: worst drop {drops[worst] * 1e3:.3f} mV in the table, "
                         f"{log['worst'] * 1e3:.3f} mV in the log")
    return {"supply": supply, "taps": taps, "power": log["power"], "points": points, "drops": drops,
            "worst": worst, "instance": names[worst]}


# PICTURE

def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(ANCHORS, ANCHORS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
            return rgb[0] << 16 | rgb[1] << 8 | rgb[2]
    return colour(1.0)


def add_text(shapes, text, x, y, size):
    label = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
    label.size = size
    shapes.insert(label)


def draw(rail_data, rail, workload, folder, die, scale_mv, out_path):
    width, height = die[2] - die[0], die[3] - die[1]
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    level_layers = [layout.layer(level + 1, 0) for level in range(LEVELS)]
    ink = layout.layer(100, 0)
    outline = layout.layer(101, 0)
    empty = layout.layer(102, 0)
    words = layout.layer(103, 0)

    # Worst drop of each bin
    columns, rows = math.ceil(width / BIN_UM), math.ceil(height / BIN_UM)
    grid = np.full(rows * columns, -np.inf)
    column = np.clip(((rail_data["points"][:, 0] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((rail_data["points"][:, 1] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    np.maximum.at(grid, row * columns + column, rail_data["drops"] * 1e3)
    grid = grid.reshape(rows, columns)
    filled = np.isfinite(grid)
    levels = np.full(grid.shape, -1)
    levels[filled] = np.clip((grid[filled] / scale_mv * LEVELS).astype(int), 0, LEVELS - 1)

    # Bins of one level merged along each row
    for y in range(rows):
        start = 0
        for x in range(1, columns + 1):
            if x == columns or levels[y, x] != levels[y, start]:
                if levels[y, start] >= 0:
                    top.shapes(level_layers[levels[y, start]]).insert(kdb.DBox(
                        die[0] + start * BIN_UM, die[1] + y * BIN_UM,
                        die[0] + min(x * BIN_UM, width), die[1] + min((y + 1) * BIN_UM, height)))
                start = x
    top.shapes(empty).insert(kdb.DBox(*die))
    top.shapes(outline).insert(kdb.DBox(*die))

    # Supply taps
    for _, box in rail_data["taps"]:
        centre = (box[0] + box[2]) / 2
        top.shapes(ink).insert(kdb.DBox(*box))
        if box[1] <= die[1] + 1:
            points = [(centre, die[1]), (centre - 40, die[1] - 70), (centre + 40, die[1] - 70)]
        else:
            points = [(centre, die[3]), (centre - 40, die[3] + 70), (centre + 40, die[3] + 70)]
        top.shapes(ink).insert(kdb.DPolygon([kdb.DPoint(*point) for point in points]))

    # Worst point
    worst_x, worst_y = rail_data["points"][rail_data["worst"]]
    ring = kdb.Region(kdb.DPolygon.ellipse(kdb.DBox(worst_x - 30, worst_y - 30, worst_x + 30, worst_y + 30), 48)
                      .to_itype(0.001))
    ring -= kdb.Region(kdb.DPolygon.ellipse(kdb.DBox(worst_x - 22, worst_y - 22, worst_x + 22, worst_y + 22), 48)
                       .to_itype(0.001))
    top.shapes(ink).insert(ring)
    worst_mv = rail_data["drops"][rail_data["worst"]] * 1e3
    label_x = worst_x + 40 if worst_x < die[2] - 500 else worst_x - 480
    add_text(top.shapes(words), f"worst {worst_mv:.2f} mV", label_x, worst_y - 15, 34)

    # Colour scale
    bar_x = die[2] + 90
    for level in range(LEVELS):
        top.shapes(level_layers[level]).insert(kdb.DBox(bar_x, height * level / LEVELS, bar_x + 70,
                                                        height * (level + 1) / LEVELS))
    top.shapes(outline).insert(kdb.DBox(bar_x, 0, bar_x + 70, height))
    step = next(step for step in (0.2, 0.5, 1, 2, 5, 10, 20, 50) if scale_mv / step <= 8)
    for index in range(int(scale_mv / step + 1e-9) + 1):
        mark_y = height * index * step / scale_mv
        top.shapes(ink).insert(kdb.DBox(bar_x + 70, mark_y - 2, bar_x + 90, mark_y + 2))
        add_text(top.shapes(words), f"{index * step:g}", bar_x + 100, mark_y - 15, 30)
    add_text(top.shapes(words), "mV", bar_x + 100, height + 30, 30)

    # Captions
    percent = worst_mv / 1e3 / rail_data["supply"] * 100
    add_text(top.shapes(words), f"{rail} static drop, {workload} workload, {rail_data['power'] * 1e3:.1f} mW: "
             f"worst {worst_mv:.2f} mV ({percent:.2f}%)", die[0], die[3] + 110, 46)
    add_text(top.shapes(words), f"Triangles: the {len(rail_data['taps'])} supply taps on TopMetal1. "
             f"Worst node of each {BIN_UM:g} um bin, grey where no cell is.", die[0], die[1] - 150, 34)
    add_text(top.shapes(words), f"scripts/ir_map.py from {folder}", die[0], die[1] - 215, 34)

    view = klay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("text-color", "#000000"), ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    add_layer(view, "102/0", 0xd8d8d8, 0xd8d8d8, 0)
    for number in range(LEVELS):
        fill = colour((number + 0.5) / LEVELS)
        add_layer(view, f"{number + 1}/0", fill, fill, 0)
    add_layer(view, "100/0", 0x000000, 0x000000, 0)
    add_layer(view, "101/0", 0x000000, 0x000000, 1)

    # A text's origin is drawn in its layer's frame colour, so that is the background's
    add_layer(view, "103/0", 0xffffff, 0xffffff, 1)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 60, die[1] - 260, die[2] + 320, die[3] + 200))
    view.save_image(str(out_path), *IMAGE_SIZE)
    if not out_path.is_file():
        raise InputError(f"{out_path} was not written")


def add_layer(view, source, fill, frame, dither):
    properties = klay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    properties.text_color = 0x000000
    view.insert_layer(view.end_layers(), properties)


# TABLE

def table_lines(results, folders):
    lines = [f"Written by scripts/ir_map.py from {', '.join(str(folder) for folder in folders.values())}.",
             f"Drop at the workload's power. Limit: {LIMIT_PCT:g}% at {POWER_MARGIN:g} times that power, "
             f"so {LIMIT_PCT / POWER_MARGIN:g}% at it.",
             ""]
    header = ("Rail", "Workload", "Power mW", "Drop mV", "Drop %", f"At {POWER_MARGIN:g}x %", "x um", "y um",
              "Node")
    rows = []
    for (workload, rail), data in results.items():
        drop = data["drops"][data["worst"]]
        x, y = data["points"][data["worst"]]
        rows.append((rail, workload, f"{data['power'] * 1e3:.1f}", f"{drop * 1e3:.2f}",
                     f"{drop / data['supply'] * 100:.3f}", f"{drop * POWER_MARGIN / data['supply'] * 100:.3f}",
                     f"{x:.1f}", f"{y:.1f}", data["instance"]))
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Static IR maps from sign-off output folders")
    parser.add_argument("workloads", nargs="+", metavar="NAME=FOLDER",
                        help="a workload's name and its sign-off output folder")
    parser.add_argument("--out", type=Path, required=True, help="folder for the pictures and the table")
    arguments = parser.parse_args()

    folders = {}
    for item in arguments.workloads:
        name, separator, folder = item.partition("=")
        if not separator or not name or not folder:
            parser.error(f"{item} is not NAME=FOLDER")
        folders[name] = Path(folder)

    try:
        results, dies = {}, {}
        for workload, folder in folders.items():
            if not folder.is_dir():
                raise InputError(f"{folder} is not a folder")
            dies[workload], units = read_die(folder / "layout" / "final.def")
            for rail in RAILS:
                results[workload, rail] = read_rail(folder, rail, units)

        # One colour scale for every picture, so that the workloads compare
        worst_mv = max(data["drops"][data["worst"]] * 1e3 for data in results.values())
        scale_mv = max(1.0, math.ceil(worst_mv))
        arguments.out.mkdir(parents=True, exist_ok=True)
        for (workload, rail), data in results.items():
            out_path = arguments.out / f"ir_{workload}_{rail.lower()}.png"
            draw(data, rail, workload, folders[workload], dies[workload], scale_mv, out_path)
            print(f"wrote {out_path} ({out_path.stat().st_size} bytes)")
        lines = table_lines(results, folders)
        (arguments.out / "ir_maps.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
    except InputError as error:
        print(f"IR MAP FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
