"""Sign-off power of lumbyn_gfp by unit and by class.

Usage: power_units.py RUN_DIR LIMITS.toml OUT.txt

RUN_DIR is a sign-off output folder that holds report.json,
power/instances.tsv and layout/final.v. The instance table leaves out what
sign-off adds to each store (power.macro_mw), so that share is taken from the
configuration figures and added to the stores' own rows. The sums must meet
sign-off's power_mw and its class figures, or the script fails.

Synthesis flattens the design, so logic cells and repair buffers have no
unit in their names. Each such cell is given the unit of the nearest
register or store that it feeds, found by walking the final netlist back
from the named registers. A cell that feeds only ports is counted as ports.
"""

import collections
import tomllib

import json
import re
import sys

CLASSES = ("macro", "sequential", "clock", "combinational")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv|store_clock|cts_|clock_)")
TOLERANCE = 0.005


def fail(message):
    print(f"power_units: FAIL {message}")
    sys.exit(1)


OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def named_unit(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    if first in ("u_ing[*]", "u_egr[*]"):
        return f"{first}.{parts[1]}"
    return first


def netlist_units(path):
    """{instance: unit} for every cell, named or not, from the final netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    drivers = {}
    inputs = {}
    units = {}
    for cell, name, pins in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        inputs[name] = []
        for pin, net in PIN.findall(pins):
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                inputs[name].append(net)
        unit = named_unit(name)
        if unit is not None:
            units[name] = unit
    if not inputs:
        fail(f"no cell found in {path}")

    # Back from the named cells, nearest first
    queue = collections.deque(units)
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, ()):
            source = drivers.get(net)
            if source is not None and source not in units:
                units[source] = units[name]
                queue.append(source)
    return units


def unit_of(instance, units):
    if TREE_NAME.match(instance):
        return "clock tree"
    return units.get(instance, "ports, ties and unattributed")


def class_of(instance, cell, macros):
    if cell in macros:
        return "macro"
    if CLOCK_GATE.match(cell) or TREE_NAME.match(instance):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def main():
    if len(sys.argv) != 4:
        fail("usage: power_units.py RUN_DIR LIMITS.toml OUT.txt")
    run, limits, out = sys.argv[1:]
    try:
        with open(limits, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read power.macro_mw from {limits}: {error}")

    try:
        with open(f"{run}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {run}/report.json: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw", "leakage_power_mw"] + [f"{name}_power_mw" for name in CLASSES]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"report.json has no figure {', '.join(missing)}")

    # Instance table
    rows = []
    try:
        with open(f"{run}/power/instances.tsv") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"line {number} has {len(fields)} fields")
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    fail(f"line {number} is not numeric: {line.strip()}")
                if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                    fail(f"line {number}: parts do not add up to the total")
                rows.append((fields[0], fields[1], values[2], values[3]))
    except OSError as error:
        fail(f"cannot read the instance table: {error}")
    if not rows:
        fail("the instance table is empty")

    # Store share that sign-off adds
    macros = {cell for _, cell, _, _ in rows if cell.startswith("fakeram")}
    stores = [row for row in rows if row[1] in macros]
    if not stores or any(cell not in macro_mw for cell in macros):
        fail(f"{len(stores)} stores, and power.macro_mw names {sorted(macro_mw)}")
    per_store = macro_mw[stores[0][1]]

    # Sums
    units = netlist_units(f"{run}/layout/final.v")
    unknown = [instance for instance, _, _, total in rows if total > 0 and instance not in units
               and not TREE_NAME.match(instance)]
    table = {}
    leakage = {}
    for instance, cell, leak, total in rows:
        unit = unit_of(instance, units)
        kind = class_of(instance, cell, macros)
        power = total * 1e3 + (per_store if cell in macros else 0.0)
        table.setdefault(unit, dict.fromkeys(CLASSES, 0.0))[kind] += power
        leakage[unit] = leakage.get(unit, 0.0) + leak * 1e3

    totals = {kind: sum(row[kind] for row in table.values()) for kind in CLASSES}
    grand = sum(totals.values())
    checks = [("power_mw", grand)] + [(f"{kind}_power_mw", totals[kind]) for kind in CLASSES]
    checks.append(("leakage_power_mw", sum(leakage.values())))
    lines = []
    for name, value in checks:
        expected = figures[name]
        if abs(value - expected) > TOLERANCE * max(expected, 1.0):
            lines.append(f"{name}: sum {value:.3f} mW, sign-off {expected:.3f} mW")
    if lines:
        fail("; ".join(lines))

    # Table
    width = max(len(unit) for unit in table) + 2
    text = [f"Power by unit and class, mW (sign-off run {run}, workload {figures.get('workload_ns', 0):.0f} ns)",
            f"{'unit':<{width}}" + "".join(f"{kind:>15}" for kind in CLASSES) + f"{'total':>10}{'leakage':>10}"]
    for unit in sorted(table, key=lambda name: -sum(table[name].values())):
        row = table[unit]
        text.append(f"{unit:<{width}}" + "".join(f"{row[kind]:15.3f}" for kind in CLASSES)
                    + f"{sum(row.values()):10.3f}{leakage[unit]:10.3f}")
    text.append(f"{'total':<{width}}" + "".join(f"{totals[kind]:15.3f}" for kind in CLASSES)
                + f"{grand:10.3f}{sum(leakage.values()):10.3f}")
    text.append(f"stores counted at their own power plus {per_store:.3f} mW each from the limits file")
    text.append(f"{len(unknown)} cells with power are in no unit's fan-in and count as ports, ties and unattributed")
    with open(out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"power_units: PASS, sums within {100 * TOLERANCE:.1f}% of sign-off's figures")


if __name__ == "__main__":
    main()
