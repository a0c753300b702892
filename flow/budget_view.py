#!/usr/bin/env python3
# ============================================================================
# budget_view.py: partition timing view with pin timing from budgets
# ============================================================================

import argparse
import fnmatch
import re
import sys

LANE_WIDTHS = {"credit": 4, "valid": 1, "core": 2, "epoch": 2, "addr": 24, "beats": 11}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TABLE = re.compile(r"((?:rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)",
                   re.S)


def fail(message):
    print(f"budget_view.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_budgets(path, level, mode, grade):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 9:
                fail(f"{path}:{number}: unparsed row")
            row_level, group, direction, patterns, lanes, func, func_1200, shift, _hold = fields
            if row_level != level:
                continue
            if direction not in ("input", "output"):
                fail(f"{path}:{number}: direction {direction}")
            budget = float(shift if mode == "shift" else func_1200 if grade == 1200 else func)
            rows.append((group, direction, patterns.split(), {int(lane) for lane in lanes.split()}, budget))
    if not rows:
        fail(f"{path}: no budget for {level}")
    return rows


def lane_of(port):
    found = re.fullmatch(r"ret_(?:in|out)_(\w+)\[(\d+)\]", port)
    if not found or found.group(1) not in LANE_WIDTHS:
        return None
    return int(found.group(2)) // LANE_WIDTHS[found.group(1)]


def tighten(rows, entries):
    """Rows with the budgets that the layout of the top is held to: an input
    comes earlier and an output leaves later by the ps of GROUP:DIRECTION=PS."""
    wanted = {}
    for entry in entries:
        found = re.fullmatch(r"(.+):(input|output)=(\d+(?:\.\d+)?)", entry)
        if not found:
            fail(f"cannot read --tighten {entry}")
        wanted[(found.group(1), found.group(2))] = float(found.group(3))
    named = {(row[0], row[1]) for row in rows}
    for key in wanted:
        if key not in named:
            fail(f"--tighten names no group {key[0]} ({key[1]})")
    out = []
    for group, direction, patterns, lanes, budget in rows:
        more = wanted.get((group, direction), 0.0)
        out.append((group, direction, patterns, lanes, budget - more if direction == "input" else budget + more))
    return out


def budget_of(rows, port, direction):
    found = [row for row in rows if row[1] == direction and any(fnmatch.fnmatchcase(port, p) for p in row[2])
             and (not row[3] or lane_of(port) in row[3])]
    if len(found) > 1:
        fail(f"{port} ({direction}) lies in {len(found)} budget groups")
    return found[0] if found else None


def read_mean(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"mean_clock_arrival\s+(-?[\d.]+)", text)
    if not found:
        fail(f"{path}: no mean clock arrival")
    return float(found.group(1))


def constant(block, value):
    """Every number of the block's tables set to one value."""
    def tables(match):
        return match.group(1) + NUMBER.sub(f"{value:.2f}", match.group(2)) + match.group(3)
    return TABLE.sub(tables, block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", required=True, help="mean clock arrival written with the view")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--grade", type=int, choices=(1000, 1200), default=1000)
    parser.add_argument("--uncertainty", type=float, required=True)
    parser.add_argument("--late-derate", type=float, required=True)
    parser.add_argument("--tighten", nargs="*", default=[], metavar="GROUP:DIRECTION=PS",
                        help="hold the top's layout to a group's budget less so many ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = tighten(read_budgets(arguments.table, arguments.level, arguments.mode, arguments.grade), arguments.tighten)
    mean = read_mean(arguments.clock)
    room = arguments.period - arguments.uncertainty

    with open(arguments.lib) as handle:
        lines = handle.read().split("\n")

    out, counts, pin, direction = [], {"setup": 0, "output": 0}, None, None
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin, direction = found.group(1), None
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found and pin:
            direction = found.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line) and pin:
            # The whole timing group, to its closing brace
            depth, block = 0, []
            while True:
                block.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0:
                    break
                index += 1
                if index == len(lines):
                    fail(f"{arguments.lib}: timing group of {pin} does not end")
            text = "\n".join(block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", text)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
            kind = kind.group(1) if kind else "combinational"
            clocked = related is not None and related.group(1) == arguments.clock_pin
            row = budget_of(rows, pin, direction) if direction in ("input", "output") else None
            if row and clocked and kind == "setup_rising" and direction == "input":
                # The top must bring the data by the input budget after the
                # mean clock arrival, less the uncertainty that it adds itself
                text = constant(text, room - mean - row[4])
                counts["setup"] += 1
            elif row and clocked and kind == "rising_edge" and direction == "output" and "sdf_cond" not in text:
                # The late arc leaves the pin when the output budget says;
                # the top derates it, so it is written before the derate
                text = constant(text, (mean + room - row[4]) / arguments.late_derate)
                counts["output"] += 1
            out.append(text)
            index += 1
            continue
        out.append(line)
        index += 1

    if not counts["setup"] and not counts["output"]:
        fail(f"{arguments.lib}: no arc was set from the budgets")
    with open(arguments.out, "w") as handle:
        tightened = f", tightened {' '.join(arguments.tighten)}" if arguments.tighten else ""
        handle.write(f"/* budget view of {arguments.lib}, written by flow/budget_view.py from {arguments.table}{tightened}: "
                     f"mean clock arrival {mean:.2f} ps, {counts['setup']} setup arcs, {counts['output']} output arcs */\n")
        handle.write("\n".join(out))
    print(f"budget view {arguments.out}: mean clock arrival {mean:.2f} ps, {counts['setup']} setup arcs, "
          f"{counts['output']} output arcs from the budgets")


if __name__ == "__main__":
    main()
