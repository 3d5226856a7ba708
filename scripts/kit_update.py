#!/usr/bin/env python3
# Kit update views

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

SCALE = 1.12
SCALED_METALS = {1, 2, 3, 4}


def fail(message):
    print(f"kit: FAIL {message}")
    sys.exit(1)


def number(value):
    return f"{value:.6g}"


# Extraction rules
# Every line of a DIST table holds the spacing, the coupling capacitance,
# the fringe (ground) capacitance and the resistance. The RESOVER tables
# hold resistance only: a width, a spacing, a slot that is zero (or, in a
# table's last row, a copy of the width) and the resistance. They are
# copied as they are.
def scale_rules(source, target):
    lines = source.read_text().splitlines()
    output = []
    section = None
    table = None
    scaled = {metal: 0 for metal in SCALED_METALS}
    for number_of_line, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            if len(words) < 3 or not words[1].isdigit():
                fail(f"rules line {number_of_line}: cannot read '{line}'")
            section = (int(words[1]), words[2])
        elif words[:2] == ["DIST", "count"]:
            if section is None:
                fail(f"rules line {number_of_line}: table outside a Metal section")
            table = {"count": int(words[2]), "rows": 0}
        elif words[:2] == ["END", "DIST"]:
            if table is None or table["rows"] != table["count"]:
                fail(f"rules line {number_of_line}: table of {section} does not hold its count of rows")
            table = None
        elif table is not None:
            try:
                values = [float(word) for word in words]
            except ValueError:
                fail(f"rules line {number_of_line}: cannot read '{line}'")
            if len(values) != 4:
                fail(f"rules line {number_of_line}: expected 4 columns in '{line}'")
            table["rows"] += 1
            metal, kind = section
            if metal in SCALED_METALS:
                if kind == "RESOVER":
                    if values[2] not in (0.0, values[0]):
                        fail(f"rules line {number_of_line}: RESOVER row with an unknown third column")
                elif kind in ("OVER", "UNDER", "DIAGUNDER"):
                    words[1] = number(values[1] * SCALE)
                    words[2] = number(values[2] * SCALE)
                    line = " ".join(words)
                    scaled[metal] += 2
                else:
                    fail(f"rules line {number_of_line}: unknown table kind {kind} on Metal {metal}")
        output.append(line)
    if table is not None:
        fail("rules end inside a table")
    for metal in sorted(SCALED_METALS):
        if scaled[metal] == 0:
            fail(f"rules: no capacitance found for Metal {metal}")
    target.write_text("\n".join(output) + "\n")
    return scaled


# Placement and routing RC
# set_wire_rc -signal is one estimate for wire on every layer. About 65%
# of the routed signal wire of both levels lies on M2 to M4, so it is
# raised by that share of the 12%. set_wire_rc -clock is
# left as it is: clocks are ideal before the tree, the tree and routing
# stages give them M5's layer values, and later stages time extracted wires.
SIGNAL_SHARE = 0.65


def scale_set_rc(source, target):
    output = ["# Kit update: M1 to M4 capacitance x1.12, written by scripts/kit_update.py"]
    layers = {}
    for line in source.read_text().splitlines():
        layer = re.match(r"set_layer_rc -layer M(\d+) ", line)
        signal = line.startswith("set_wire_rc -signal ")
        if (layer and int(layer.group(1)) in SCALED_METALS) or signal:
            match = re.search(r"-capacitance (\S+)", line)
            if not match:
                fail(f"setRC: no capacitance in '{line}'")
            value = float(match.group(1)) * (1 + (SCALE - 1) * SIGNAL_SHARE if signal else SCALE)
            line = line[:match.start(1)] + f"{value:.5E}" + line[match.end(1):]
            layers["signal" if signal else f"M{layer.group(1)}"] = f"{match.group(1)} -> {value:.5E}"
        output.append(line)
    expected = [f"M{metal}" for metal in sorted(SCALED_METALS)] + ["signal"]
    missing = [name for name in expected if name not in layers]
    if missing:
        fail(f"setRC: no line for {' '.join(missing)}")
    target.write_text("\n".join(output) + "\n")
    return layers


# Liberty cells of one library file
def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    cell = pin = None
    depth = 0
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text)
            if match:
                group, name = match.groups()
                if group == "cell" and depth == 1:
                    cell = {"sequential": False, "pins": {}}
                    cells[name] = cell
                elif cell is not None and group in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
                    cell["sequential"] = True
                elif cell is not None and group == "pin" and depth == 2:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
            elif cell is not None and text.startswith("clock_gating_integrated_cell"):
                cell["sequential"] = True
            elif pin is not None and depth == 3:
                attribute = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute:
                    pin[attribute.group(1)] = attribute.group(2).strip()
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


# Drive strength from a cell name (x1, xp33, x2p67)
def drive(name):
    stem = name.split("_ASAP7")[0]
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", stem)
    if not match or not (match.group(1) or match.group(2)):
        return None
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}")


# Banned cells
# Every SLVT cell that holds state is banned: flip-flops, scan flops,
# latches and clock gates, which share the sequential library. A cell
# counts as sequential by its Liberty state groups or by a LEF clock pin,
# so that cells with LEF and no Liberty are caught too.
def banned_cells(platform):
    liberty = {}
    for path in sorted((platform / "lib" / "NLDM").glob("*_SLVT_*.lib*")):
        liberty.update(liberty_cells(path))
    if not liberty:
        fail("no SLVT Liberty found")

    lef_macros = {}
    for path in sorted((platform / "lef").glob("*.lef")):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                lef_macros.setdefault(macro, False)
            elif macro and words[:2] == ["USE", "CLOCK"]:
                lef_macros[macro] = True
    slvt_macros = {name: clock for name, clock in lef_macros.items() if name.endswith("_SL")}
    if not slvt_macros:
        fail("no SLVT LEF macro found")

    sequential = sorted({name for name, cell in liberty.items() if cell["sequential"]}
                        | {name for name, clock in slvt_macros.items() if clock})
    small = []
    for name, cell in sorted(liberty.items()):
        if cell["sequential"]:
            continue
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [data["function"] for data in cell["pins"].values() if data["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] is None:
            continue
        function = outputs[0].replace(" ", "").strip("()")
        if function not in (inputs[0], f"!{inputs[0]}"):
            continue
        strength = drive(name)
        if strength is None:
            fail(f"cannot read the drive of {name}")
        if strength <= 1.0:
            small.append(name)
    missing = [name for name in sequential + small if name not in slvt_macros]
    if missing:
        fail(f"banned cells without a LEF macro: {' '.join(missing)}")
    return sequential, small


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--platform", default=None)
    args = parser.parse_args()
    if args.platform is None:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set")
        args.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"kit: scaling M1 to M4 capacitance by {SCALE} in the extraction rules")
    scaled = scale_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    for metal, count in sorted(scaled.items()):
        print(f"kit: rules Metal {metal}: {count} capacitance values scaled")
    print(f"kit: rules: {sum(scaled.values())} values scaled, resistance and Metal 5 to 10 unchanged")

    layers = scale_set_rc(platform / "setRC.tcl", out / "setRC.tcl")
    for name, change in layers.items():
        print(f"kit: setRC {name} capacitance {change}")

    sequential, small = banned_cells(platform)
    banned = sequential + small
    (out / "banned_cells.txt").write_text("\n".join(banned) + "\n")
    body = "\n".join(f"  {name}" for name in banned)
    (out / "banned_cells.tcl").write_text(
        f"# Banned cells of the kit update, written by scripts/kit_update.py\nset banned_cells {{\n{body}\n}}\n")
    print(f"kit: {len(sequential)} SLVT sequential cells banned: {' '.join(sequential)}")
    print(f"kit: {len(small)} SLVT buffers and inverters of drive x1 and below banned: {' '.join(small)}")
    print(f"kit: wrote {out}/rcx_patterns.rules, setRC.tcl, banned_cells.tcl and banned_cells.txt")


if __name__ == "__main__":
    main()
