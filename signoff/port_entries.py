#!/usr/bin/env python3
# ============================================================================
# port_entries.py: sign-off port entries from the budget table
# ============================================================================

import argparse
import re
import sys

GENERATOR = "signoff/port_entries.py"
MODES = ("func", "shift")
# Column of the table that gives each speed grade's func budgets; the shift
# mode's budgets serve both grades
GRADES = {"1000": "func", "1200": "func_1200"}
BUDGET_COLUMNS = ("func", "func_1200", "shift", "hold")
LANE_WIDTHS = {"credit": 4, "valid": 1, "core": 2, "epoch": 2, "addr": 24, "beats": 11}
PORT = re.compile(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$")
LINE_WIDTH = 110


def fail(message):
    print(f"port_entries.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, level, column):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    rows = []
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 9:
                fail(f"{path}:{number}: unparsed row")
            row_level, group, direction, patterns, lanes, *values = fields
            if row_level != level:
                continue
            if direction not in ("input", "output") or not patterns.split():
                fail(f"{path}:{number}: unparsed row")
            try:
                values = dict(zip(BUDGET_COLUMNS, map(float, values)))
                budgets = {"func": values[column], "shift": values["shift"]}
                hold = values["hold"]
                lanes = [int(lane) for lane in lanes.split()]
            except ValueError:
                fail(f"{path}:{number}: unparsed budget or lane")
            rows.append({"line": number, "group": group, "direction": direction,
                         "patterns": patterns.split(), "lanes": lanes, "budgets": budgets, "hold": hold})
    if not rows:
        fail(f"{path}: no budget for {level}")
    return rows


def read_ports(path, level):
    """Ports of the module's ANSI header: name to (direction, width or None)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(rf"\bmodule\s+{level}\b(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"{path}: no module {level}")
    ports = {}
    for declaration in header.group(1).split(","):
        if not declaration.strip():
            continue
        found = PORT.match(declaration.strip())
        if not found:
            fail(f"{path}: unparsed port declaration '{' '.join(declaration.split())}'")
        direction, high, low, name = found.groups()
        if high is not None and int(low) != 0:
            fail(f"{path}: {name} does not count from bit 0")
        ports[name] = (direction, None if high is None else int(high) + 1)
    return ports


def glob(pattern):
    """Port name pattern with * and ? as the only wildcards, as in get_ports."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern))


def bits_of(name, width):
    return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


def resolve(row, ports, level):
    """Port bits of a row, and the names that its entry gives sign-off."""
    matched = []
    for pattern in row["patterns"]:
        expression = glob(pattern)
        found = [name for name in ports if any(expression.fullmatch(bit) for bit in bits_of(name, ports[name][1]))]
        if not found:
            fail(f"row {row['line']} ({row['group']}): {pattern} matches no port of {level}")
        for name in found:
            if ports[name][0] != row["direction"]:
                fail(f"row {row['line']} ({row['group']}): {pattern} matches {ports[name][0]} {name}")
            if name not in matched:
                matched.append(name)
    if not row["lanes"]:
        bits = [bit for name in matched for bit in bits_of(name, ports[name][1])
                if any(glob(pattern).fullmatch(bit) for pattern in row["patterns"])]
        return bits, row["patterns"]

    # Lane k of a return vector is bits [W*k+W-1 : W*k] of each field
    bits = []
    for lane in row["lanes"]:
        for name in matched:
            field = name.rsplit("_", 1)[-1]
            if field not in LANE_WIDTHS:
                fail(f"row {row['line']} ({row['group']}): {name} has no lane width")
            width = LANE_WIDTHS[field]
            if ports[name][1] is None or (lane + 1) * width > ports[name][1]:
                fail(f"row {row['line']} ({row['group']}): {name} has no lane {lane}")
            bits += [f"{name}[{bit}]" for bit in range(lane * width, (lane + 1) * width)]
    return bits, bits


def nanoseconds(budget):
    text = f"{budget / 1000:.6f}".rstrip("0")
    whole, fraction = text.split(".")
    return f"{whole}.{fraction.ljust(3, '0')}"


def names_value(names):
    if len(names) == 1:
        return f'"{names[0]}"'
    inline = "[" + ", ".join(f'"{name}"' for name in names) + "]"
    if len(inline) + len("name      = ") <= LINE_WIDTH:
        return inline
    lines, line = [], "   "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > LINE_WIDTH:
            lines.append(line)
            line = "   "
        line += item
    lines.append(line)
    return "[\n" + "\n".join(lines) + "\n]"


def entry(names, key, budget, modes, hold=0.0):
    pairs = [("name", names_value(names))]
    if modes:
        pairs.append(("modes", "[" + ", ".join(f'"{mode}"' for mode in modes) + "]"))
    least = nanoseconds(hold) if hold else "0.0"
    pairs.append((key, f"[{least}, {nanoseconds(budget)}]"))
    width = max(len(key) for key, value in pairs)
    return ["[[timing.port]]"] + [f"{key.ljust(width)} = {value}" for key, value in pairs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--grade", required=True, choices=sorted(GRADES), help="speed grade in MHz, which picks the func column")
    parser.add_argument("--rtl", required=True, help="source of the level's module, for its port widths")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    column = GRADES[arguments.grade]
    rows = read_rows(arguments.table, arguments.level, column)
    ports = read_ports(arguments.rtl, arguments.level)
    name = arguments.out.rsplit("/", 1)[-1]
    rule = "# " + "=" * 76
    lines = [rule, f"# {name}: port budgets of {arguments.level} at {arguments.grade} MHz, generated", rule,
             f"# Written by {GENERATOR} --grade {arguments.grade} from {arguments.table},",
             f"# columns {column}, shift and hold. Do not edit. Change the table and run make port-entries."]

    # Entries, one group each
    groups = [row["group"] for row in rows]
    owner, entries = {}, 0
    for row in rows:
        bits, names = resolve(row, ports, arguments.level)
        for bit in bits:
            if bit in owner:
                fail(f"{bit} lies in rows {owner[bit]['line']} ({owner[bit]['group']}) "
                     f"and {row['line']} ({row['group']})")
            owner[bit] = row
        key = f"{row['direction']}_ns"
        budgets = row["budgets"]
        label = row["group"] if groups.count(row["group"]) == 1 else f"{row['group']}, {row['direction']}s"
        lines += ["", f"# {label}"]
        if budgets["func"] == budgets["shift"]:
            lines += entry(names, key, budgets["func"], None, row["hold"])
            entries += 1
            continue
        for mode in MODES:
            if mode != MODES[0]:
                lines.append("")
            lines += entry(names, key, budgets[mode], [mode], row["hold"])
            entries += 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{name}: {len(rows)} groups in {entries} entries, {len(owner)} port bits")


if __name__ == "__main__":
    main()
