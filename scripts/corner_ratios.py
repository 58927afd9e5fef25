#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

# file families and releases, as the platform's config.mk names them
FAMILIES = {
    "INVBUF": "220122",
    "SIMPLE": "211120",
    "AO": "211120",
    "OA": "211120",
    "SEQ": "220123",
}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("TT", "SS", "FF")

# kind, family, cell, pin, related pin, timing type
ARCS = [
    ("DFF clock to Q", "SEQ", "DFFHQNx1", "QN", "CLK", "rising_edge"),
    ("SDFH clock to Q", "SEQ", "SDFHx1", "QN", "CLK", "rising_edge"),
    ("INV", "INVBUF", "INVx1", "Y", "A", None),
    ("BUF", "INVBUF", "BUFx2", "Y", "A", None),
    ("NAND2", "SIMPLE", "NAND2x1", "Y", "A", None),
    ("AO21", "AO", "AO21x1", "Y", "A1", None),
    ("AO22", "AO", "AO22x1", "Y", "A1", None),
    ("OA21", "OA", "OA21x2", "Y", "A1", None),
    ("OA211", "OA", "OA211x2", "Y", "A1", None),
    ("DFF setup", "SEQ", "DFFHQNx1", "D", "CLK", "setup_rising"),
    ("SDFH setup", "SEQ", "SDFHx1", "D", "CLK", "setup_rising"),
]

# mid-table point: input slew and load for delays, data and clock slew for checks
DELAY_POINT = (40.0, 5.76)
CHECK_POINT = (40.0, 40.0)

OCV = 0.05

# Setup tables are uneven by a few ps, so a setup time under 10 ps gives no usable ratio.
SMALLEST_PS = 10.0


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def block(text, start):
    """Body of the group whose opening brace is at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """(argument, body) of each group of this kind at the top of text."""
    found = []
    depth = 0
    pattern = re.compile(r"[{}]|\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif depth == 0:
            found.append((match.group(1).strip().strip('"'), block(text, match.start())))
            depth += 1
    return found


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\s]+)", text)
    return match.group(1) if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def table(text, name):
    match = re.search(r"\b" + name + r"\s*\([^)]*\)\s*\{", text)
    if not match:
        raise LookupError(f"no table {name}")
    body = block(text, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(([^)]*)\)", body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def bracket(index, value):
    for position in range(len(index) - 1):
        if value <= index[position + 1]:
            return position
    return len(index) - 2


def interpolate(lookup, point):
    index_1, index_2, rows = lookup
    x, y = point
    i = bracket(index_1, x)
    j = bracket(index_2, y)
    u = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def arc_values(text, cell, pin, related, timing_type):
    """Rise and fall values of the arc, in ps, at the mid-table point."""
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not match:
        raise LookupError(f"no cell {cell}")
    for pin_name, pin_body in groups(block(text, match.start()), "pin"):
        if pin_name != pin:
            continue
        for _, timing in groups(pin_body, "timing"):
            if attribute(timing, "related_pin") != related or attribute(timing, "when"):
                continue
            if (attribute(timing, "timing_type") or "combinational") != (timing_type or "combinational"):
                continue
            if timing_type and timing_type.startswith("setup"):
                names, point = ("rise_constraint", "fall_constraint"), CHECK_POINT
            else:
                names, point = ("cell_rise", "cell_fall"), DELAY_POINT
            return [interpolate(table(timing, name), point) for name in names]
    raise LookupError(f"no arc {related} to {pin} of {cell}")


def library(lib_dir, family, flavour, corner):
    name = f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_{corner}_nldm_{FAMILIES[family]}.lib"
    for path in (lib_dir / name, lib_dir / (name + ".gz")):
        if path.is_file():
            return path
    raise FileNotFoundError(f"no {name} in {lib_dir}")


def main():
    parser = argparse.ArgumentParser(description="ASAP7 SS and FF delays as multiples of TT")
    parser.add_argument("--lib-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
    args = parser.parse_args()

    texts = {}
    rows = []
    try:
        for kind, family, cell, pin, related, timing_type in ARCS:
            for flavour in FLAVOURS:
                values = {}
                for corner in CORNERS:
                    path = library(args.lib_dir, family, flavour, corner)
                    if path not in texts:
                        texts[path] = read_text(path)
                    values[corner] = arc_values(texts[path], f"{cell}_ASAP7_75t_{flavour}", pin, related, timing_type)
                rows.append((kind, flavour, values))
    except (OSError, LookupError, ValueError, AttributeError) as error:
        print(f"FAIL corner_ratios: {error}")
        sys.exit(1)

    print(f"{'kind':16} {'Vt':3} {'edge':5} {'TT ps':>7} {'SS ps':>7} {'FF ps':>7} {'SS/TT':>6} {'FF/TT':>6}")
    worst = {}
    for kind, flavour, values in rows:
        for edge, position in (("rise", 0), ("fall", 1)):
            typical, slow, fast = (values[corner][position] for corner in CORNERS)
            line = f"{kind:16} {flavour:3} {edge:5} {typical:7.1f} {slow:7.1f} {fast:7.1f}"
            if abs(typical) < SMALLEST_PS:
                print(f"{line}      -      -")
                continue
            print(f"{line} {slow / typical:6.3f} {fast / typical:6.3f}")
            group = "check" if "setup" in kind else "delay"
            low, high = worst.get((group, kind), (math.inf, 0.0))
            worst[(group, kind)] = (min(low, fast / typical), max(high, slow / typical))

    print()
    print(f"{'kind':16} {'SS/TT max':>9} {'FF/TT min':>9}")
    for (_, kind), (fast, slow) in worst.items():
        print(f"{kind:16} {slow:9.3f} {fast:9.3f}")

    print()
    factors = {}
    for group in ("delay", "check"):
        slow = max(high for (name, _), (_, high) in worst.items() if name == group)
        fast = min(low for (name, _), (low, _) in worst.items() if name == group)
        factors[group] = (math.ceil(slow * (1 + OCV) * 100) / 100, math.floor(fast * (1 - OCV) * 100) / 100)
        print(f"{group}: SS/TT largest {slow:.3f}, FF/TT smallest {fast:.3f}")

    # OpenSTA scales a hold time by the early factor, so the checks take the slow factor on both sides.
    late, early = factors["delay"]
    check = factors["check"][0]
    print(f"memory derates: cell_delay late {late:.2f} early {early:.2f}, cell_check late {check:.2f} early {check:.2f}")


if __name__ == "__main__":
    main()
