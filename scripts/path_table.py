"""Tables of the worst setup paths in several parasitic views, from the files of scripts/path_views.tcl.

usage: path_table.py VIEWS_DIR VIEW [VIEW ...] [--spef SPEF] [--nets N] [--steiner VIEW] [--steps VIEW ...]

The first view is the reference: paths are ordered by its slack, and the nets listed are the ones with the
largest load in it. With --spef, their resistance is read from the reference's extraction.
With --steps, the gap between the first step's slack and the reference's is split into the change from each
step to the next and what is left after the last, with the part of it that is clock skew.
"""

import argparse
import re
import sys
from pathlib import Path

KIT_SIGNAL_CAPACITANCE = 1.73072e-4  # pF/um, the signal wire of setRC.tcl
PIN_LINE = re.compile(r"^\s*(?P<numbers>(?:-?[\d.]+\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*?)\s*$")


def read_path(file):
    """Pins of the data path with their figures, and the clock and check terms."""
    pins = []
    terms = {}
    section = "launch"
    for line in Path(file).read_text().splitlines():
        if "data arrival time" in line:
            section = "capture"
            continue
        if "slack (" in line:
            terms["slack"] = float(line.split()[0])
            break
        match = PIN_LINE.match(line)
        if match and section == "launch":
            numbers = [float(value) for value in match["numbers"].split()]
            if len(numbers) == 5:
                fanout, cap, slew, delay, time = numbers
                driver = True
            else:
                slew, delay, time = numbers[-3:]
                fanout, cap, driver = 0, 0.0, False
            pins.append({"pin": match["pin"], "cell": match["cell"], "edge": match["edge"], "fanout": int(fanout),
                         "cap": cap, "slew": slew, "delay": delay, "time": time, "driver": driver})
            continue
        match = VALUE_LINE.match(line)
        if not match:
            continue
        text = match[3]
        if text.startswith("clock network delay"):
            terms["launch_latency" if section == "launch" else "capture_latency"] = float(match[1])
        elif text.endswith("input external delay"):
            terms["input_delay"] = float(match[1])
        elif text == "clock reconvergence pessimism":
            terms["crpr"] = float(match[1])
        elif text.startswith("library setup time") or text.startswith("library recovery time"):
            terms["setup"] = -float(match[1])
    if not pins or "slack" not in terms:
        raise ValueError(f"{file}: no path read")
    # The driver line of an input port carries the driving cell's delay, which counts as a cell delay.
    terms["cell"] = sum(pin["delay"] for pin in pins if pin["driver"])
    terms["net"] = sum(pin["delay"] for pin in pins if not pin["driver"])
    terms["arrival"] = pins[-1]["time"]
    terms["cells"] = sum(1 for pin in pins if pin["driver"])
    terms["buffers"] = sum(1 for pin in pins if pin["driver"] and re.match(r"sg13g2_buf_", pin["cell"]))
    terms["skew"] = terms.get("capture_latency", 0.0) + terms.get("crpr", 0.0) - terms.get("launch_latency", 0.0)
    return pins, terms


def read_nets(file):
    nets = {}
    for line in Path(file).read_text().splitlines():
        fields = line.split(" ", 1)
        if fields[0] != "net":
            continue
        items = tcl_list(line)
        _, name, driver, loads, pin_cap, wire_cap, hpwl, global_lengths, routed_lengths = items
        nets[driver] = {"name": name, "loads": int(loads), "pin_cap": float(pin_cap), "wire_cap": float(wire_cap),
                        "hpwl": float(hpwl), "global": numbers(global_lengths), "routed": numbers(routed_lengths)}
    return nets


def numbers(text):
    items = tcl_list(text)
    if len(items) == 1 and " " in items[0]:
        items = tcl_list(items[0])
    return [float(value) for value in items if value]


def tcl_list(text):
    """Splits a Tcl list whose elements are plain words or braced lists."""
    items = []
    depth = 0
    word = ""
    for char in text.strip():
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char == " " and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def spef_resistance(spef, names):
    """Total resistance of each named net in a SPEF file, in ohms."""
    wanted = set(names)
    name_map = {}
    totals = {}
    current = None
    section = None
    scale = 1.0
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()[:2]
                name_map[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                section = "net"
                key = line.split()[1]
                name = name_map.get(key, key).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    totals[current] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif current and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[current] += float(fields[3]) * scale
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views_dir")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--spef", help="extraction of the reference view, for the nets' resistance")
    parser.add_argument("--nets", type=int, default=12, help="largest nets listed")
    parser.add_argument("--steiner", help="view with the kit's placement estimate, for the nets' Steiner length")
    parser.add_argument("--steps", nargs="+", default=[], help="views whose slack differences split the gap")
    arguments = parser.parse_args()
    root = Path(arguments.views_dir)
    reference = arguments.views[0]
    count = len(list((root / reference).glob("path_*.txt")))
    if not count:
        sys.exit(f"no paths in {root / reference}")
    views = list(dict.fromkeys(arguments.views + arguments.steps + ([arguments.steiner] if arguments.steiner else [])))
    paths = {}
    nets = {}
    for view in views:
        nets[view] = read_nets(root / view / "nets.txt")
        for index in range(count):
            file = root / view / f"path_{index}.txt"
            paths[view, index] = read_path(file) if file.exists() else None
    order = sorted(range(count), key=lambda index: paths[reference, index][1]["slack"])
    if arguments.steps:
        print_steps(paths, order, reference, arguments.steps)
        return

    print(f"Slack (ns); the error is a view's slack less the {reference} slack")
    print()
    header = ["#", "endpoint"] + arguments.views
    rows = []
    for rank, index in enumerate(order):
        row = [str(rank + 1), paths[reference, index][0][-1]["pin"]]
        for view in arguments.views:
            path = paths[view, index]
            row.append(f"{path[1]['slack']:.3f}" if path else "n/a")
        rows.append(row)
    errors = {view: [paths[view, index][1]["slack"] - paths[reference, index][1]["slack"] for index in order
                     if paths[view, index]] for view in arguments.views}
    rows.append(["all", "mean error"] + [f"{sum(values) / len(values):.3f}" for values in errors.values()])
    rows.append(["all", "largest error"] + [f"{max(values, key=abs):.3f}" for values in errors.values()])
    rows.append(["all", "within 0.3 ns"] +
                [str(sum(1 for value in values if abs(value) <= 0.3)) for values in errors.values()])
    print_table(header, rows)

    print()
    print("Cell and net delay of the data path (ns)")
    print()
    header = ["#"] + [f"{view} cell / net" for view in arguments.views]
    rows = []
    for rank, index in enumerate(order):
        row = [str(rank + 1)]
        for view in arguments.views:
            path = paths[view, index]
            row.append(f"{path[1]['cell']:.3f} / {path[1]['net']:.3f}" if path else "n/a")
        rows.append(row)
    print_table(header, rows)

    print()
    print("Clock skew (ns) and buffers on the data path")
    print()
    header = ["#"] + [f"{view} skew / buffers" for view in arguments.views]
    rows = []
    for rank, index in enumerate(order):
        row = [str(rank + 1)]
        for view in arguments.views:
            path = paths[view, index]
            row.append(f"{path[1]['skew']:.3f} / {path[1]['buffers']}" if path else "n/a")
        rows.append(row)
    print_table(header, rows)

    print()
    print("Largest nets on the paths by the reference's load: load (pF), lengths (um), resistance (ohm)")
    print()
    drivers = {}
    for rank, index in enumerate(order):
        for pin in paths[reference, index][0][:-1]:
            if pin["driver"] and pin["pin"] in nets[reference]:
                drivers.setdefault(pin["pin"], {"cap": pin["cap"], "paths": []})["paths"].append(rank + 1)
    listed = sorted(drivers, key=lambda driver: -drivers[driver]["cap"])[:arguments.nets]
    resistance = {}
    if arguments.spef:
        resistance = spef_resistance(arguments.spef, [nets[reference][driver]["name"] for driver in listed])
    header = ["driver", "paths", "loads", "hpwl"] + (["Steiner"] if arguments.steiner else [])
    header += ["global", "routed", "Metal2/3/4/5"] + [f"{view} load" for view in arguments.views] + ["extracted R"]
    rows = []
    for driver in listed:
        net = nets[reference][driver]
        on_paths = drivers[driver]["paths"]
        row = [driver, f"{len(on_paths)} ({on_paths[0]})", str(net["loads"]), f"{net['hpwl']:.0f}"]
        if arguments.steiner:
            estimate = nets[arguments.steiner].get(driver)
            row.append(f"{estimate['wire_cap'] / KIT_SIGNAL_CAPACITANCE:.0f}" if estimate else "n/a")
        global_lengths = next((nets[view][driver]["global"] for view in views
                               if driver in nets[view] and nets[view][driver]["global"]), [])
        routed = net["routed"]
        row.append(f"{sum(global_lengths):.0f}" if global_lengths else "n/a")
        row.append(f"{sum(routed):.0f}" if routed else "n/a")
        row.append("/".join(f"{value:.0f}" for value in routed[1:]) if routed else "n/a")
        for view in arguments.views:
            other = nets[view].get(driver)
            row.append(f"{other['pin_cap'] + other['wire_cap']:.3f}" if other else "n/a")
        row.append(f"{resistance[net['name']]:.0f}" if net["name"] in resistance else "n/a")
        rows.append(row)
    print_table(header, rows)


def print_steps(paths, order, reference, steps):
    print(f"Gap of {steps[0]} to {reference} in slack (ns), split by view")
    print()
    header = ["#", "gap"] + [f"{steps[step]} to {steps[step + 1]}" for step in range(len(steps) - 1)]
    header += [f"{steps[-1]} to {reference}", "of which skew"]
    rows = []
    totals = [0.0] * (len(header) - 1)
    for rank, index in enumerate(order):
        slack = {view: paths[view, index][1]["slack"] for view in steps + [reference]}
        values = [slack[steps[0]] - slack[reference]]
        values += [slack[steps[step]] - slack[steps[step + 1]] for step in range(len(steps) - 1)]
        values.append(slack[steps[-1]] - slack[reference])
        values.append(paths[reference, index][1]["skew"] - paths[steps[-1], index][1]["skew"])
        values = [-value if column == len(values) - 1 else value for column, value in enumerate(values)]
        totals = [total + value for total, value in zip(totals, values)]
        rows.append([str(rank + 1)] + [f"{value:.3f}" for value in values])
    rows.append(["mean"] + [f"{total / len(order):.3f}" for total in totals])
    print_table(header, rows)


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
