"""Wire RC of every routed net against its placement estimate, from the files of scripts/net_views.tcl.

usage: net_fit.py VIEWS_DIR SPEF

Prints the capacitance and resistance per um of Steiner and of routed length, by class of net, and a fit per
layer, and writes detour_factors.txt (every net) and detour_factors_crossing.txt (nets across a macro): the
routed length over the Steiner length of each net that differs by more than 10%, for path_views.tcl.
The Steiner length is the estimated wire capacitance over the kit's signal or clock value.
"""

import sys
from pathlib import Path

import numpy

from path_table import spef_resistance, tcl_list

SIGNAL_CAPACITANCE = 1.73072e-4  # pF/um, setRC.tcl
CLOCK_CAPACITANCE = 1.44812e-4


def read_nets(views_dir):
    macros = []
    for line in (views_dir / "macros.txt").read_text().splitlines():
        name, *box = tcl_list(line)
        macros.append((name, *map(float, box)))
    nets = []
    for line in (views_dir / "nets_all.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = tcl_list(line)
        name = fields[0].replace("\\", "")
        lengths = [float(value) for value in fields[10:15]]
        if sum(lengths) <= 0:
            continue
        net = {"name": name, "kind": fields[1], "loads": int(fields[2]), "pin_cap": float(fields[3]),
               "estimated": float(fields[4]), "extracted": float(fields[5]),
               "box": tuple(map(float, fields[6:10])), "lengths": lengths, "routed": sum(lengths)}
        per_um = SIGNAL_CAPACITANCE if net["kind"] == "signal" else CLOCK_CAPACITANCE
        net["steiner"] = net["estimated"] / per_um
        net["macro"] = crossed_macro(net["box"], macros)
        if net["steiner"] > 0:
            nets.append(net)
    return nets


def crossed_macro(box, macros):
    """The macro that lies between the pins, with every pin within its span, as flow/estimate_rc.tcl has it."""
    x_low, y_low, x_high, y_high = box
    for name, left, bottom, right, top in macros:
        if x_low < left and x_high > right and y_low >= bottom and y_high <= top:
            return name
        if y_low < bottom and y_high > top and x_low >= left and x_high <= right:
            return name
    return None


def summary_row(label, nets):
    steiner = sum(net["steiner"] for net in nets)
    routed = sum(net["routed"] for net in nets)
    capacitance = sum(net["extracted"] for net in nets)
    resistance = sum(net["resistance"] for net in nets)
    extra = numpy.array([net["routed"] - net["steiner"] for net in nets])
    return [label, str(len(nets)), f"{steiner / 1e3:.1f}", f"{routed / steiner:.2f}", f"{numpy.median(extra):.0f}",
            f"{extra.mean():.0f}", f"{capacitance / steiner * 1e3:.3f}", f"{capacitance / routed * 1e3:.3f}",
            f"{resistance / steiner:.2f}", f"{resistance / routed:.2f}"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    views_dir = Path(sys.argv[1])
    nets = read_nets(views_dir)
    resistance = spef_resistance(sys.argv[2], [net["name"] for net in nets])
    nets = [net for net in nets if net["name"] in resistance]
    for net in nets:
        net["resistance"] = resistance[net["name"]]

    signal = [net for net in nets if net["kind"] == "signal"]
    clock = [net for net in nets if net["kind"] == "clock"]
    rows = [summary_row("signal", signal), summary_row("clock", clock)]
    for low, high in ((0, 50), (50, 200), (200, 400), (400, 1e9)):
        selected = [net for net in signal if low <= net["steiner"] < high and not net["macro"]]
        label = f"signal, Steiner {low}-{high:.0f} um" if high < 1e9 else f"signal, Steiner over {low} um"
        rows.append(summary_row(label + ", not across a macro", selected))
    rows.append(summary_row("signal, not across a macro", [net for net in signal if not net["macro"]]))
    rows.append(summary_row("signal, across a macro", [net for net in signal if net["macro"]]))
    for macro in sorted({net["macro"] for net in signal if net["macro"]}):
        rows.append(summary_row(f"across {macro.split('.')[1]}", [net for net in signal if net["macro"] == macro]))
    header = ["nets", "count", "Steiner mm", "routed / Steiner", "median extra um", "mean extra um",
              "C fF/um Steiner", "C fF/um routed", "R ohm/um Steiner", "R ohm/um routed"]
    print("Extraction at slow against the placement estimate's Steiner length (run b4, route.odb)")
    print()
    print_table(header, rows)

    print()
    print("Least-squares fit of the extraction at slow over nets routed over 300 um")
    print()
    long = [net for net in signal if net["routed"] > 300]
    lengths = numpy.array([net["lengths"][1:] for net in long])
    pins = numpy.array([net["loads"] + 1 for net in long])
    capacitance = numpy.array([net["extracted"] for net in long])
    resistance = numpy.array([net["resistance"] for net in long])
    fit_capacitance = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    fit_resistance = numpy.linalg.lstsq(numpy.c_[lengths.sum(1), pins], resistance, rcond=None)[0]
    rows = [[layer, f"{share:.2f}", f"{value * 1e3:.3f}"]
            for layer, share, value in zip(("Metal2", "Metal3", "Metal4", "Metal5"),
                                           lengths.sum(0) / lengths.sum(), fit_capacitance)]
    print_table(["layer", "share of length", "C fF/um"], rows)
    print()
    print(f"signal R = {fit_resistance[0]:.3f} ohm/um of routed length + {fit_resistance[1]:.1f} ohm per pin")
    long = [net for net in clock if net["routed"] > 300]
    lengths = numpy.array([net["routed"] for net in long])
    pins = numpy.array([net["loads"] + 1 for net in long])
    resistance = numpy.array([net["resistance"] for net in long])
    fit_resistance = numpy.linalg.lstsq(numpy.c_[lengths, pins], resistance, rcond=None)[0]
    print(f"clock R = {fit_resistance[0]:.3f} ohm/um of routed length + {fit_resistance[1]:.1f} ohm per pin")

    for name, selected in (("detour_factors.txt", signal),
                           ("detour_factors_crossing.txt", [net for net in signal if net["macro"]])):
        with open(views_dir / name, "w") as out:
            for net in selected:
                factor = net["routed"] / net["steiner"]
                if net["routed"] > 20 and abs(factor - 1) > 0.1:
                    out.write(f"{net['name']} {factor:.3f}\n")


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
