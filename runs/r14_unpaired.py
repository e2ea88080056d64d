#!/usr/bin/env python3
# =====================================================================
# r14_unpaired.py
# Generator of runs/excerpts/r14_unpaired.txt: for each register that the
# rtl check of run R14 left without a partner, its flop (or the cell that
# drives the net of its name) in the synthesized netlist and in the
# netlists of later databases
# =====================================================================
"""usage: r14_unpaired.py POINTS SYNTH NETLIST:LABEL [NETLIST:LABEL ...]

POINTS is the check's points.txt; SYNTH the synthesized (hierarchical)
netlist; each NETLIST a flat netlist written from a database, with the
label to print for it. Prints one block per unpaired register.
"""
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse(text):
    """{instance: (cell, {pin: net})} and {net: (instance, pin)} for driven nets."""
    cells, drivers = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
        name = unescape(name)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)
    return cells, drivers


def modules(text):
    """Split a hierarchical netlist into {instance path: module text}."""
    found = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule", text, re.S | re.M):
        name = unescape(match.group(1))
        path = name.split("$gavia_ccm.", 1)[1] if "$gavia_ccm." in name else ""
        found[path] = match.group(0)
    return found


def describe(cells, drivers, prefix, register, sep):
    """Flop named after the register, else the driver of the net of its name."""
    lines = []
    stem = prefix + sep + register if prefix else register
    flops = [name for name in cells if name == stem or name.startswith(stem + "$")]
    for name in flops:
        cell, pins = cells[name]
        lines.append(f"flop {name} ({cell}), D {pins.get('D', '-')}, QN {pins.get('QN', '-')}")
    if stem in drivers:
        name, pin = drivers[stem]
        cell, pins = cells[name]
        inputs = ", ".join(f"{p} {n}" for p, n in pins.items() if p not in OUTPUTS and p not in ("CLK",))
        line = f"net {stem} from {name}/{pin} ({cell}; {inputs})"
        source = pins.get("A")
        if cell.startswith("INV") and source in drivers:
            up, up_pin = drivers[source]
            line += f"; {source} from {up}/{up_pin} ({cells[up][0]})"
        lines.append(line)
    return lines or ["no flop and no net of this name"]


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    points = [line.split(": ", 1) for line in open(argv[1]) if line.startswith("only in")]
    synth_text = open(argv[2]).read()
    units = modules(synth_text)
    parsed = {path: parse(text) for path, text in units.items()}
    flats = []
    for entry in argv[3:]:
        path, label = entry.rsplit(":", 1)
        flats.append((label, parse(open(path).read())))
    for side, name in points:
        name = name.strip()
        print(f"{side}: {name}")
        path = name.rpartition(".")[0]
        unit = path if path in parsed else ""
        register = name[len(unit) + 1:] if unit else name
        cells, drivers = parsed.get(unit, ({}, {}))
        for line in describe(cells, drivers, "", register, "/"):
            print(f"  synthesized ({unit or 'top'}): {line}")
        for label, (cells, drivers) in flats:
            for line in describe(cells, drivers, unit, register, "/"):
                print(f"  {label}: {line}")


if __name__ == "__main__":
    main(sys.argv)
