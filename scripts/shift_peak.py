#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

GROUPS = 4
GATE = "u_clkrst.u_group_gate{}.u_cell"
TCK = "tck"
BACKGROUND_CLOCKS = ("clk", "hclk")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SHIFT_DUTY = 0.999
GATE_NAMES = {GATE.format(group): group for group in range(GROUPS)}


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path


# LIBERTY

def read_liberty(paths):
    cells, voltage = {}, None
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S)
        text = text.replace("\\\n", " ")
        stack, cell, pins = [], None, []
        for match in token.finditer(text):
            group, argument, close, key, value = match.groups()
            if group:
                stack.append(group)
                names = [name.strip().strip('"') for name in argument.split(",")]
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(names[0], {"direction": {}, "clock": set(), "sequential": False,
                                                       "gate": False})
                elif cell and group in ("pin", "bus") and len(stack) == 3:
                    pins = names
                elif cell and group in ("ff", "latch", "memory", "statetable") and len(stack) == 3:
                    cell["sequential"] = True
            elif close:
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell" and len(stack) == 1:
                    cell = None
                elif closed in ("pin", "bus") and len(stack) == 2:
                    pins = []
            elif key:
                value = value.strip('"')
                if key == "nom_voltage" and len(stack) == 1 and voltage is None:
                    voltage = float(value)
                elif cell and key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["gate"] = True
                elif cell and pins and len(stack) == 3 and key == "direction":
                    for pin in pins:
                        cell["direction"][pin] = value
                elif cell and pins and len(stack) == 3 and key == "clock" and value == "true":
                    cell["clock"].update(pins)
        if stack:
            raise InputError(f"{path}: {len(stack)} groups left open")
    if voltage is None:
        raise InputError("no nom_voltage in the first Liberty file")
    return cells, voltage


# NETLIST

def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, cells):
    text = need(path).read_text()
    module = re.search(r"^module (\w+) \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise InputError(f"{path}: no module")
    body = module.group(3)
    inputs = set()
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if direction == "input":
                inputs.update(bits)

    instances, drivers, sinks = {}, {}, defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s,]*)\s*\)")
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        if master not in cells:
            raise InputError(f"{path}: cell {master} of {net_name(name)} is in no Liberty file")
        name = net_name(name)
        direction = cells[master]["direction"]
        connected = {}
        for pin, value in connection.findall(pins):
            nets = [net_name(part) for part in value.strip("{}").split(",")] if value.startswith("{") else [
                net_name(value)]
            nets = [net for net in nets if net and not re.match(r"\d+'[bh]", net)]
            if pin not in direction:
                raise InputError(f"{path}: {master} has no pin {pin} ({name})")
            connected[pin] = nets
            for net in nets:
                if direction[pin] == "output":
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
        instances[name] = {"master": master, "pins": connected}
    if not instances:
        raise InputError(f"{path}: no instance parsed")
    return instances, inputs, drivers, sinks


# SIGN-OFF FIGURES

def read_power(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"{path}: header is {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                raise InputError(f"{path} line {number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:6])
            except ValueError:
                raise InputError(f"{path} line {number}: not a number in {fields[2:6]}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise InputError(f"{path} line {number}: the parts do not add up to the total")
            power[fields[0]] = (internal, switching, leakage)
    if not power:
        raise InputError(f"{path} holds no instance")
    return power


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        found = line_form.match(line)
        if not found:
            raise InputError(f"{path} line {number} does not parse")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_libraries(path):
    found = re.search(r"^set ::so::libs \[list (.*)\]$", need(path).read_text(), re.M)
    if not found:
        raise InputError(f"{path} names no Liberty files")
    return [Path(name) for name in re.findall(r'"([^"]+)"', found.group(1))]


# CLOCK NETWORK

def trace_clock(label, start_nets, instances, cells, sinks, owner, sequential_owner):
    queue = deque(start_nets)
    seen = set(start_nets)
    while queue:
        net = queue.popleft()
        for name, pin in sinks.get(net, []):
            if name in owner or name in sequential_owner:
                continue
            cell = cells[instances[name]["master"]]
            if cell["gate"] and (name in GATE_NAMES or pin not in cell["clock"]):
                continue
            if cell["sequential"] and not cell["gate"]:
                if pin in cell["clock"]:
                    sequential_owner[name] = label
                continue
            owner[name] = label
            for out_pin, nets in instances[name]["pins"].items():
                if cell["direction"].get(out_pin) == "output":
                    for out in nets:
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)


# DATA FAN-OUT

def trace_data(label, start_nets, instances, cells, sinks, stopped, reach):
    queue = deque(start_nets)
    seen = set(start_nets)
    while queue:
        net = queue.popleft()
        for name, _ in sinks.get(net, []):
            cell = cells[instances[name]["master"]]
            if name in stopped or cell["sequential"] or label in reach[name]:
                continue
            reach[name].add(label)
            for out_pin, nets in instances[name]["pins"].items():
                if cell["direction"].get(out_pin) == "output":
                    for out in nets:
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)


def output_nets(instance, cell):
    return [net for pin, nets in instance["pins"].items() if cell["direction"].get(pin) == "output" for net in nets]


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Supply charge per shift edge of each scan group")
    parser.add_argument("run", type=Path, help="sign-off output folder of a power run windowed on the shift")
    parser.add_argument("--out", type=Path, help="file for the table")
    arguments = parser.parse_args()
    run = arguments.run

    try:
        report = json.loads(need(run / "report.json").read_text())
        try:
            window_s = float(report["figures"]["workload_ns"]) * 1e-9
            total_w = float(report["figures"]["power_mw"]) * 1e-3
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{run}/report.json has no workload_ns or power_mw figure")
        activity = read_activity(run / "activity" / "activity.tcl")

        # The window must hold shift cycles alone
        for port in ("test_mode", "scan_en"):
            if port not in activity:
                raise InputError(f"no activity for port {port}")
            if activity[port][1] < SHIFT_DUTY:
                raise InputError(f"{port} is high in {activity[port][1] * 100:.1f}% of the power run, so its "
                                 f"figures are not of shift alone; window the run on the shift cycles")

        cells, volts = read_liberty(read_libraries(run / "power" / "power.tcl"))
        instances, inputs, drivers, sinks = read_netlist(run / "layout" / "final.v", cells)
        power = read_power(run / "power" / "instances.tsv")
        missing = [name for name in instances if name not in power]
        if missing:
            raise InputError(f"{len(missing)} instances have no power figure, first {missing[0]}")
        listed_w = sum(sum(figures) for figures in power.values())
        if abs(listed_w - total_w) > 1e-3 * total_w:
            raise InputError(f"instances.tsv adds up to {listed_w * 1e3:.3f} mW against {total_w * 1e3:.3f} mW")

        # Clock networks: the group trees first, then tck's own, then the functional clock ports up to their muxes
        owner, sequential_owner = {}, {}
        gate_out = {}
        for name, group in GATE_NAMES.items():
            if name not in instances:
                raise InputError(f"no group gate {name} in the netlist")
            gate = instances[name]
            gate_out[group] = output_nets(gate, cells[gate["master"]])
            trace_clock(f"group {group}", gate_out[group], instances, cells, sinks, owner, sequential_owner)
        for port in (TCK, *BACKGROUND_CLOCKS):
            if port not in inputs:
                raise InputError(f"no input port {port}")
            trace_clock(TCK if port == TCK else "clk and hclk", [port], instances, cells, sinks, owner, sequential_owner)

        # Data fan-out of each register and of the input ports, up to the next register
        stopped = set(owner) | set(GATE_NAMES)
        reach = defaultdict(set)
        sources = defaultdict(list)
        for name, label in sequential_owner.items():
            sources[label] += output_nets(instances[name], cells[instances[name]["master"]])
        for port in inputs:
            if port in (TCK, *BACKGROUND_CLOCKS):
                continue
            sources["scan_in" if port.startswith("scan_in") else "other ports"].append(port)
        for label, nets in sources.items():
            trace_data(label, nets, instances, cells, sinks, stopped, reach)

        # Dynamic energy by label over the window
        energy = defaultdict(float)
        kinds = defaultdict(float)
        leakage = 0.0
        unreached = []
        for name, (internal, switching, leak) in power.items():
            leakage += leak
            if name not in instances:
                if internal + switching > 0:
                    unreached.append((internal + switching, name))
            elif name in GATE_NAMES:
                energy[TCK] += internal * window_s
                energy[f"group {GATE_NAMES[name]}"] += switching * window_s
                kinds[TCK, "tree"] += internal * window_s
                kinds[f"group {GATE_NAMES[name]}", "tree"] += switching * window_s
            elif name in owner:
                energy[owner[name]] += (internal + switching) * window_s
                kinds[owner[name], "tree"] += (internal + switching) * window_s
            elif name in sequential_owner:
                energy[sequential_owner[name]] += (internal + switching) * window_s
                kinds[sequential_owner[name], "registers"] += (internal + switching) * window_s
            elif reach[name]:
                for label in reach[name]:
                    energy[label] += (internal + switching) * window_s / len(reach[name])
                    kinds[label, "logic"] += (internal + switching) * window_s / len(reach[name])
            elif internal + switching > 0:
                unreached.append((internal + switching, name))
        unreached_j = sum(watts for watts, _ in unreached) * window_s

        # Edges in the window, from the activity of the gate outputs and of tck
        cycles = activity[TCK][0] * window_s / 2
        edges = {}
        for name, group in GATE_NAMES.items():
            pin = f"{name}.GCLK"
            if pin not in activity:
                raise InputError(f"no activity for {pin}")
            edges[group] = activity[pin][0] * window_s / 2
            if edges[group] < 1:
                raise InputError(f"group {group} is never clocked in the window")
    except InputError as error:
        print(f"SHIFT PEAK FAIL: {error}", file=sys.stderr)
        return 1

    # TABLE
    flops = defaultdict(int)
    tree = defaultdict(int)
    for label in sequential_owner.values():
        flops[label] += 1
    for label in owner.values():
        tree[label] += 1
    tck_edge = energy[TCK] / cycles
    group_edge = {group: energy[f"group {group}"] / edges[group] for group in range(GROUPS)}
    staggered = {group: tck_edge + group_edge[group] for group in range(GROUPS)}
    together = tck_edge + sum(group_edge.values())
    worst = max(staggered, key=staggered.get)

    def charge(joules):
        return joules / volts * 1e12

    lines = [f"Written by scripts/shift_peak.py from {run}.",
             f"Window {window_s * 1e9:.1f} ns, {cycles:.0f} tck cycles, supply {volts:g} V, "
             f"power {total_w * 1e3:.3f} mW. Charge per edge is energy per edge over the supply voltage, "
             f"and 1 pC drawn in 1 ns is 1 mA.",
             ""]
    def split(label, count):
        return [f"{kinds[label, kind] / count * 1e12:.1f}" for kind in ("tree", "registers", "logic")]

    rows = [("Part", "Registers", "Tree cells", "Edges", "Tree pJ", "Registers pJ", "Logic pJ", "Energy/edge pJ",
             "Charge/edge pC")]
    for group in range(GROUPS):
        label = f"group {group}"
        rows.append((label, str(flops[label]), str(tree[label]), f"{edges[group]:.0f}", *split(label, edges[group]),
                     f"{group_edge[group] * 1e12:.1f}", f"{charge(group_edge[group]):.1f}"))
    rows.append(("tck root, TAP, ring", str(flops[TCK]), str(tree[TCK]), f"{cycles:.0f}", *split(TCK, cycles),
                 f"{tck_edge * 1e12:.1f}", f"{charge(tck_edge):.1f}"))
    rows.append((f"staggered, worst (group {worst})", "", "", "", "", "", "", f"{staggered[worst] * 1e12:.1f}",
                 f"{charge(staggered[worst]):.1f}"))
    rows.append(("all four groups on one edge", "", "", "", "", "", "", f"{together * 1e12:.1f}",
                 f"{charge(together):.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines += [rule, ""]
    lines.append(f"All four on one edge draw {together / staggered[worst]:.2f} times the worst staggered edge.")
    others = [(label, joules) for label, joules in sorted(energy.items())
              if label not in (TCK, *(f"group {group}" for group in range(GROUPS)))]
    for label, joules in others:
        lines.append(f"Not tied to the shift edges: {label}, {joules / window_s * 1e3:.3f} mW "
                     f"({joules / window_s / volts * 1e3:.3f} mA mean).")
    lines.append(f"Leakage {leakage * 1e3:.4f} mW. Cells with dynamic power that no register or port reaches: "
                 f"{len(unreached)}, {unreached_j / window_s * 1e3:.4f} mW"
                 + (f", most in {max(unreached)[1]}." if unreached else "."))
    print("\n".join(lines))
    if arguments.out:
        arguments.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
