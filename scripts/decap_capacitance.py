#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
CONDITIONS = ("mos_tt,1.20,25", "mos_ss,1.08,125", "mos_ff,1.32,-40")
PROCESS_WORDS = {"mos_tt": "typ", "mos_ss": "slow", "mos_ff": "fast"}
REPORT_HZ = 1e7
FLAT_LIMIT = 0.01
SUFFIXES = {"": 1.0, "f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}


def fail(message):
    sys.exit(f"DECAP CAPACITANCE FAIL: {message}")


def spice_number(text):
    match = re.fullmatch(r"([-+0-9.]+(?:e[-+]?\d+)?)([a-z]?)", text.lower())
    if not match or match.group(2) not in SUFFIXES:
        fail(f"cannot read the netlist value {text}")
    return float(match.group(1)) * SUFFIXES[match.group(2)]


def read_devices(netlist, cell):
    match = re.search(rf"^\.subckt {cell} (.*?)^\.ends", netlist, re.S | re.M | re.I)
    if not match:
        fail(f"no subckt {cell} in the kit's netlist")
    devices = []
    for line in match.group(1).splitlines()[1:]:
        fields = line.split()
        if not fields or not fields[0].upper().startswith("X"):
            continue
        values = dict(field.lower().split("=", 1) for field in fields[6:])
        devices.append((fields[0], fields[5], spice_number(values["w"]), spice_number(values["l"]), int(values["ng"])))
    if not devices:
        fail(f"no transistors in subckt {cell}")
    return devices


def liberty_values(path):
    text = path.read_text()
    if 'leakage_power_unit : "1pW"' not in text:
        fail(f"{path.name} does not give leakage in pW")
    values = {}
    for cell in CELLS:
        match = re.search(rf"cell \({cell}\) \{{(.*?)\n  \}}", text, re.S)
        area = match and re.search(r"\barea : ([0-9.]+);", match.group(1))
        leakage = match and re.search(r"cell_leakage_power : ([0-9.eE+-]+);", match.group(1))
        if not area or not leakage:
            fail(f"no area or leakage of {cell} in {path.name}")
        values[cell] = float(area.group(1)), float(leakage.group(1))
    return values


def liberty_path(library, section, volts, celsius):
    if section not in PROCESS_WORDS:
        return None
    voltage = f"{volts:.2f}".replace(".", "p")
    temperature = f"m{-celsius:g}" if celsius < 0 else f"{celsius:g}"
    path = library / f"sg13g2_stdcell_{PROCESS_WORDS[section]}_{voltage}V_{temperature}C.lib"
    return path if path.exists() else None


def simulate(folder, netlist_path, cell, section, volts, celsius):
    deck = folder / f"{cell}_{section}.cir"
    deck.write_text(f"""* {cell} between VDD and VSS, {section}, {volts} V, {celsius} C
.lib cornerMOSlv.lib {section}
.include {netlist_path}
.temp {celsius}
VSUPPLY VDD 0 DC {volts} AC 1
XCELL VDD 0 {cell}
.control
op
let leakage = -i(VSUPPLY)
echo LEAKAGE $&leakage
ac dec 10 1meg 100meg
let capacitance = -imag(i(VSUPPLY)) / (2 * pi * frequency)
echo FREQUENCY $&frequency
echo CAPACITANCE $&capacitance
.endc
.end
""")
    # HOME is the run folder so that no user's own .spiceinit is read beside the kit's copy
    result = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, capture_output=True, text=True,
                            env=dict(os.environ, PDK="ihp-sg13g2", HOME=str(folder)))
    output = result.stdout + result.stderr
    problems = [line.strip() for line in output.splitlines() if re.search(r"error|warning|unknown", line, re.I)]
    if result.returncode != 0 or problems:
        fail(f"ngspice on {cell} at {section} (exit {result.returncode}): " + " / ".join(problems or ["no message"]))

    temperatures = set(re.findall(r"TEMP = ([-0-9.]+)", output))
    if not temperatures or {float(value) for value in temperatures} != {celsius}:
        fail(f"ngspice ran {cell} at TEMP {sorted(temperatures)} instead of {celsius} C")
    vectors = {}
    for name in ("LEAKAGE", "FREQUENCY", "CAPACITANCE"):
        match = re.search(rf"^{name} (.+)$", result.stdout, re.M)
        if not match:
            fail(f"no {name} line in the ngspice output of {cell} at {section}")
        try:
            vectors[name] = [float(value) for value in match.group(1).split()]
        except ValueError:
            fail(f"cannot read the {name} line of {cell} at {section}: {match.group(1)}")
    frequencies, capacitances = vectors["FREQUENCY"], vectors["CAPACITANCE"]
    if len(frequencies) != len(capacitances) or len(frequencies) < 3:
        fail(f"{len(frequencies)} frequencies and {len(capacitances)} capacitances for {cell} at {section}")
    report = min(range(len(frequencies)), key=lambda index: abs(frequencies[index] - REPORT_HZ))
    capacitance = capacitances[report]
    if capacitance <= 0 or abs(frequencies[report] / REPORT_HZ - 1) > 1e-3:
        fail(f"no usable capacitance of {cell} at {section} at 10 MHz")
    spread = (max(capacitances) - min(capacitances)) / capacitance
    if spread > FLAT_LIMIT:
        fail(f"{cell} at {section}: capacitance moves {spread:.2%} from 1 MHz to 100 MHz, over {FLAT_LIMIT:.0%}")
    return capacitance, spread, vectors["LEAKAGE"][0]


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def condition(text):
    try:
        section, volts, celsius = text.split(",")
        return section, float(volts), float(celsius)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not SECTION,VOLTS,CELSIUS")


def main():
    parser = argparse.ArgumentParser(description="Capacitance and leakage of the decap cells from the kit's models.")
    parser.add_argument("--condition", type=condition, action="append",
                        help="cornerMOSlv.lib section, supply and temperature, e.g. mos_ss,1.08,125 (repeatable)")
    parser.add_argument("--output", type=Path, help="also write the table to this file")
    arguments = parser.parse_args()
    conditions = arguments.condition or [condition(text) for text in CONDITIONS]

    # KIT FILES
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    netlist_path = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    library = kit / "libs.ref/sg13g2_stdcell/lib"
    typical_liberty = library / "sg13g2_stdcell_typ_1p20V_25C.lib"
    for path in (spiceinit, netlist_path, typical_liberty, kit / "libs.tech/ngspice/models/cornerMOSlv.lib"):
        if not path.exists():
            fail(f"{path} is missing")
    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    netlist = netlist_path.read_text()

    # GATE AREA
    # The kit's device subckt takes w as the width over all fingers (each finger is w / ng), so the finger count
    # does not multiply the area.
    cell_areas = {cell: values[0] for cell, values in liberty_values(typical_liberty).items()}
    gate_areas = {cell: 0.0 for cell in CELLS}
    device_rows = []
    for cell in CELLS:
        for name, model, width, length, fingers in read_devices(netlist, cell):
            gate_areas[cell] += width * length * 1e12
            device_rows.append([cell, f"{name} {model.split('_')[-1]}", f"{width * 1e6:.3f}", f"{length * 1e6:.3f}",
                                str(fingers), f"{width * length * 1e12:.3f}"])
        device_rows.append([cell, "total", "", "", "", f"{gate_areas[cell]:.3f}"])

    # CAPACITANCE AND LEAKAGE
    result_rows = []
    with tempfile.TemporaryDirectory(prefix="decap_capacitance_") as folder:
        shutil.copy(spiceinit, Path(folder) / ".spiceinit")
        for section, volts, celsius in conditions:
            liberty = liberty_path(library, section, volts, celsius)
            liberty_leakages = {cell: values[1] for cell, values in liberty_values(liberty).items()} if liberty else {}
            for cell in CELLS:
                capacitance, spread, leakage = simulate(Path(folder), netlist_path, cell, section, volts, celsius)
                femtofarads = capacitance * 1e15
                result_rows.append([cell, section, f"{volts:.2f}", f"{celsius:g}", f"{femtofarads:.2f}",
                                    f"{spread * 100:.3f}", f"{femtofarads / gate_areas[cell]:.2f}",
                                    f"{femtofarads / cell_areas[cell]:.3f}", f"{leakage * 1e9:.3f}",
                                    f"{leakage * volts * 1e12:.1f}",
                                    f"{liberty_leakages[cell]:.1f}" if liberty_leakages else "none"])

    lines = [f"Generated by scripts/decap_capacitance.py, command: {shlex.join(['python3'] + sys.argv)}",
             "",
             "Small-signal admittance between VDD and VSS of each cell's subckt in the kit's netlist, biased at the",
             "supply, with the kit's PSP 103 models (rfmode 0, as the netlist instantiates them). C = Im(Y) / (2 pi f)",
             "at 10 MHz, and its spread from 1 MHz to 100 MHz must stay under 1%. Leakage is the DC supply current.",
             "Gate area is drawn W times L, where W is the total width over all fingers, as the kit's device subckt",
             "takes it (each finger is W / fingers wide).",
             ""]
    lines += table(["Cell", "Device", "W um", "L um", "Fingers", "Gate um2"], device_rows)
    lines += [""]
    lines += table(["Cell", "Section", "Supply V", "Temp C", "C fF", "Spread %", "fF/um2 gate", "fF/um2 cell",
                    "Leakage nA", "Power pW", "Liberty pW"], result_rows)
    lines += ["",
              "Cell areas from the Liberty: " + ", ".join(f"{cell} {cell_areas[cell]} um2" for cell in CELLS) + ".",
              "Power is supply times leakage current, and Liberty is the cell_leakage_power of the Liberty at the same",
              "corner, supply and temperature (none if the kit has no such Liberty)."]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        arguments.output.write_text(text)


if __name__ == "__main__":
    main()
