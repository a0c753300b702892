#!/usr/bin/env python3
# ============================================================================
# budgets.py: partition port budgets against the flat run
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path


def fail(message):
    print(f"budgets: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Field widths of one return lane; lane k holds bits W*k to W*k+W-1 of each
LANE_WIDTHS = {"credit": 4, "valid": 1, "core": 2, "epoch": 2, "addr": 24, "beats": 11}


def lane_of(port):
    found = re.fullmatch(r"ret_(?:in|out)_(\w+)\[(\d+)\]", port)
    if not found or found.group(1) not in LANE_WIDTHS:
        return None
    return int(found.group(2)) // LANE_WIDTHS[found.group(1)]


@dataclass
class Group:
    level: str
    name: str
    direction: str
    patterns: tuple
    lanes: tuple = ()
    modes: tuple = ("func",)

    def matches(self, port, direction):
        if direction != self.direction:
            return False
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.patterns):
            return False
        return not self.lanes or lane_of(port) in self.lanes


GROUPS = [
    Group("pwe_slice", "Handler cores, valid", "input", ("core*_cmd_valid",)),
    Group("pwe_slice", "Handler cores, data", "input", ("core*_cmd_data*",)),
    Group("pwe_slice", "Handler cores", "output", ("core*_cmd_ready", "core*_ld_*")),
    Group("pwe_slice", "Fill, west", "input", ("fill_in_*",)),
    Group("pwe_slice", "Fill, east", "output", ("fill_out_*",)),
    Group("pwe_slice", "Return, east", "input", ("ret_in_*",)),
    Group("pwe_slice", "Return, west, lane 0", "output", ("ret_out_*",), lanes=(0,)),
    Group("pwe_slice", "Return, west, lanes 1 to 3", "output", ("ret_out_*",), lanes=(1, 2, 3)),
    Group("pwe_slice", "Control", "input", ("rst_n",)),
    Group("pwe_slice", "Control", "output", ("sts_error*",)),
    Group("pwe_slice", "Scan", "input", ("scan_in*",), modes=("func", "shift")),
    Group("pwe_slice", "Scan", "output", ("scan_out*",), modes=("func", "shift")),
    Group("pwe_prefetch", "Packet buffer, ready", "input", ("pb_req_ready",)),
    Group("pwe_prefetch", "Packet buffer, response", "input", ("pb_rsp_*",)),
    Group("pwe_prefetch", "Packet buffer", "output", ("pb_req_valid", "pb_req_addr*", "pb_req_tag*")),
    Group("pwe_prefetch", "Fill", "output", ("fill_out_*",)),
    Group("pwe_prefetch", "Return, lane 0", "input", ("ret_in_*",), lanes=(0,)),
    Group("pwe_prefetch", "Return, lane 1", "input", ("ret_in_*",), lanes=(1,)),
    Group("pwe_prefetch", "Return, lanes 2 and 3", "input", ("ret_in_*",), lanes=(2, 3)),
    Group("pwe_prefetch", "Control", "input", ("rst_n", "cfg_*")),
    Group("pwe_prefetch", "Control", "output", ("sts_*",)),
    Group("pwe_prefetch", "Scan", "input", ("scan_in*",), modes=("func", "shift")),
    Group("pwe_prefetch", "Scan", "output", ("scan_out*",), modes=("func", "shift")),
]

# ----------------------------------------------------------------------------
# Evaluated constraints
# ----------------------------------------------------------------------------

@dataclass
class Constraints:
    path: str
    periods: dict = field(default_factory=dict)
    uncertainty: dict = field(default_factory=dict)
    delays: dict = field(default_factory=dict)


PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$")

# Commands that set no budget and leave every budget's meaning as it is. An
# exception or any other command stops the generator.
NEUTRAL = ("current_design", "set_case_analysis", "set_driving_cell", "set_load", "set_propagated_clock",
           "set_timing_derate")


def object_names(text, kind):
    """Names inside every [get_KIND {...}] of a line."""
    found = re.findall(rf"\[get_{kind}\s+(\{{[^}}]*\}}|\S+?)\]", text)
    names = []
    for item in found:
        names += item.strip("{}").split()
    return names


def read_constraints(path):
    """Port delays, clock periods and setup uncertainty as the layout tool
    wrote them after reading the level's SDC."""
    path = Path(path)
    if not path.is_file():
        fail(f"missing evaluated constraints {path}")
    result = Constraints(str(path))
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        where = f"{path}:{number}"
        command = line.split()[0] if line else ""
        if not line or line.startswith("#") or command in NEUTRAL:
            continue
        if line.startswith("create_clock"):
            found = re.search(r"-name\s+(\S+)\s+-period\s+([\d.]+)", line)
            if not found:
                fail(f"{where}: unparsed clock: {line}")
            result.periods[found.group(1)] = float(found.group(2))
        elif line.startswith("set_clock_uncertainty"):
            found = re.fullmatch(r"set_clock_uncertainty\s+(-setup|-hold)?\s*([\d.]+)\s+(.*)", line)
            if not found:
                fail(f"{where}: unparsed uncertainty: {line}")
            clocks = object_names(found.group(3), "clocks") or found.group(3).split()
            if found.group(1) in (None, "-setup"):
                for clock in clocks:
                    result.uncertainty[clock] = float(found.group(2))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            found = PORT_DELAY.match(line)
            if not found:
                fail(f"{where}: unparsed port delay: {line}")
            direction, value, rest = found.group(1), float(found.group(2)), found.group(3)
            words = set(rest.split())
            if words & {"-rise", "-fall", "-clock_fall", "-network_latency_included", "-source_latency_included"}:
                fail(f"{where}: port delay with an option that the budgets do not model: {line}")
            clocks = object_names(rest, "clocks")
            ports = object_names(rest, "ports")
            if len(clocks) != 1 or not ports:
                fail(f"{where}: port delay without one clock and its ports: {line}")
            sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
            for port in ports:
                entry = result.delays.setdefault(port, {"direction": direction, "clock": clocks[0]})
                if entry["direction"] != direction or entry["clock"] != clocks[0]:
                    fail(f"{where}: {port} has delays of two kinds or clocks")
                for side in sides:
                    entry[side] = value
        else:
            fail(f"{where}: unparsed line: {line}")
    if not result.delays:
        fail(f"{path}: no port delay")
    for port, entry in result.delays.items():
        for side in ("max", "min"):
            if side not in entry:
                fail(f"{path}: {port} has no {side} delay")
        if entry["clock"] not in result.periods:
            fail(f"{path}: {port} is timed against {entry['clock']}, which has no period")
        if entry["clock"] not in result.uncertainty:
            fail(f"{path}: clock {entry['clock']} has no setup uncertainty")
    return result


def group_ports(level, mode, constraints):
    """Ports of every group of the level in this mode, each with one budget."""
    groups = [group for group in GROUPS if group.level == level and mode in group.modes]
    members = {id(group): [] for group in groups}
    for port, entry in sorted(constraints.delays.items()):
        owners = [group for group in GROUPS if group.level == level and group.matches(port, entry["direction"])]
        if len(owners) != 1:
            names = ", ".join(f"{group.name} ({group.direction})" for group in owners) or "none"
            fail(f"{constraints.path}: {entry['direction']} {port} belongs to {len(owners)} groups: {names}")
        if mode in owners[0].modes:
            members[id(owners[0])].append(port)
    result = []
    for group in groups:
        ports = members[id(group)]
        if not ports:
            fail(f"{constraints.path}: no port of group {group.name} ({group.direction})")
        values = {(constraints.delays[port]["max"], constraints.delays[port]["min"], constraints.delays[port]["clock"])
                  for port in ports}
        if len(values) != 1:
            listed = "; ".join(f"max {high:g} min {low:g} on {clock}" for high, low, clock in sorted(values))
            fail(f"{constraints.path}: group {group.name} ({group.direction}) has several budgets: {listed}")
        high, low, clock = values.pop()
        result.append((group, ports, high, low, clock))
    return result


# ----------------------------------------------------------------------------
# Flat run at the joins
# ----------------------------------------------------------------------------

@dataclass
class Joins:
    path: str
    header: list
    means: dict
    rows: list


JOIN_COLUMNS = ["instance", "module", "port", "direction", "state", "arrival", "required", "setup_slack",
                "hold_slack", "macros"]
JOIN_STATES = {"timed", "open", "unloaded", "undriven", "untimed"}


def read_joins(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing flat join report {path}")
    header, means, rows = [], {}, []
    columns = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("# clock_mean "):
            words = line.split()
            if len(words) != 6:
                fail(f"{where}: unparsed clock mean: {line}")
            means[words[2]] = float(words[4])
        elif line.startswith("# "):
            header.append(line[2:])
        elif columns is None:
            columns = line.split("\t")
            if columns != JOIN_COLUMNS:
                fail(f"{where}: unexpected columns {columns}")
        elif line:
            values = line.split("\t")
            if len(values) != len(JOIN_COLUMNS):
                fail(f"{where}: unparsed line: {line}")
            row = dict(zip(JOIN_COLUMNS, values))
            if row["state"] not in JOIN_STATES or row["direction"] not in ("input", "output"):
                fail(f"{where}: unparsed line: {line}")
            for name in ("arrival", "required", "setup_slack", "hold_slack"):
                try:
                    row[name] = float(row[name]) if row[name] else None
                except ValueError:
                    fail(f"{where}: unparsed {name}: {row[name]}")
            if row["state"] == "timed" and (row["arrival"] is None or row["setup_slack"] is None):
                fail(f"{where}: timed pin without arrival or slack")
            if row["instance"] not in means:
                fail(f"{where}: no clock mean for {row['instance']}")
            rows.append(row)
    if columns is None or not rows:
        fail(f"{path}: no pin")
    return Joins(str(path), header, means, rows)


def flat_figures(group, ports, budget, clock, constraints, joins):
    """Worst flat figure of the group's pins in the budget's terms, its margin
    and slack, and the count of pins by state."""
    wanted = set(ports)
    rows = [row for row in joins.rows if row["module"] == group.level and row["port"] in wanted]
    instances = sorted({row["instance"] for row in joins.rows if row["module"] == group.level})
    if not instances:
        fail(f"{joins.path}: no instance of {group.level}")
    if len(rows) != len(wanted) * len(instances):
        fail(f"{joins.path}: {len(rows)} pins of {group.name} ({group.direction}) for {len(wanted)} ports "
             f"on {len(instances)} instances")
    states = {}
    for row in rows:
        states[row["state"]] = states.get(row["state"], 0) + 1
    timed = [row for row in rows if row["state"] == "timed"]
    if not timed:
        return None, None, None, states, None, None
    room = constraints.periods[clock] - constraints.uncertainty[clock]
    worst = None
    for row in timed:
        mean = joins.means[row["instance"]]
        if group.direction == "input":
            figure = row["arrival"] - mean
        else:
            if row["required"] is None:
                fail(f"{joins.path}: output {row['instance']}/{row['port']} has no required time")
            figure = room - (row["required"] - mean)
        if worst is None or figure > worst[0]:
            worst = (figure, f"{row['instance']}/{row['port']}")
    critical = min(timed, key=lambda row: row["setup_slack"])
    basis = f"estimate ({critical['macros']})" if critical["macros"] else "extracted"
    return worst[0], budget - worst[0], critical["setup_slack"], states, worst[1], basis


# ----------------------------------------------------------------------------
# Provenance of the budgets
# ----------------------------------------------------------------------------

def md5(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest()


def sha(path):
    digest = hashlib.sha256()
    with Path(path).open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def revision(paths):
    """Commit of the checkout, marked where the files that shape the figures differ from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", *paths], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return f"{commit}, with local changes" if changed else commit


def signoff_modes(config, sdc):
    """Modes of a sign-off configuration that read the given SDC."""
    path = Path(config)
    if not path.is_file():
        fail(f"missing sign-off configuration {path}")
    try:
        settings = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    modes = settings.get("mode", [])
    if not modes:
        fail(f"{path}: no [[mode]]")
    reading = [mode["name"] for mode in modes if sdc in mode.get("sdc", [])]
    others = [mode["name"] for mode in modes if sdc not in mode.get("sdc", [])]
    if others:
        fail(f"{path}: modes {', '.join(others)} do not read {sdc}")
    return reading


def stamped(stamp, sdc):
    """Checksum of the SDC that the layout's stamp recorded."""
    path = Path(stamp)
    if not path.is_file():
        fail(f"missing layout stamp {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1] == sdc:
            return words[0]
    fail(f"{path} records no checksum of {sdc}")


# ----------------------------------------------------------------------------
# Measured IR drop
# ----------------------------------------------------------------------------

def measured_drop(folder):
    """Worst static drop of a level, in percent and mV, from sign-off's report."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}, so the IR drop is not measured")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    values = []
    for name in ("ir_drop_pct", "ir_drop_mv"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{path}: no figure {name}, so the IR drop is not measured")
        values.append(float(value))
    return values[0], values[1], report.get("verdict", "none")


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

BEGIN = ".. Generated section, written by checks/budgets.py: begin"
END = ".. Generated section, written by checks/budgets.py: end"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pairs(items, what):
    found = {}
    for item in items:
        key, _, value = item.partition("=")
        if not value:
            fail(f"expected {what}=VALUE, got {item}")
        found[key] = value
    return found


def ports_text(ports, group):
    # Handler ports are named once for every core K
    buses = sorted({re.sub(r"^core\d+_", "coreK_", re.sub(r"\[\d+\]$", "", port)) for port in ports})
    if len(buses) > 4:
        prefix = re.sub(r"_[^_]*$", "", buses[0])
        buses = [f"{prefix}_*"] if all(bus.startswith(prefix + "_") for bus in buses) else buses[:3] + ["..."]
    text = ", ".join(f"``{bus}``" for bus in buses)
    if len(group.lanes) > 1:
        text += f" lanes {group.lanes[0]} to {group.lanes[-1]}"
    elif group.lanes:
        text += f" lane {group.lanes[0]}"
    return f"{text} ({len(ports)})"


def state_text(states):
    order = ["timed", "open", "unloaded", "undriven", "untimed"]
    return ", ".join(f"{states[state]} {state}" for state in order if states.get(state))


def write(arguments):
    levels = arguments.levels
    sdcs = pairs(arguments.sdc, "LEVEL")
    configs = pairs(arguments.configs, "LEVEL")
    stamps = pairs(arguments.stamps, "LEVEL")
    views = pairs(arguments.views, "LEVEL:MODE")
    join_files = pairs(arguments.joins, "MODE")
    signoff = pairs(arguments.signoff, "LEVEL")
    shares = {level: float(value) for level, value in pairs(arguments.ir_shares, "LEVEL").items()}
    modes = list(join_files)

    for level in levels:
        for what, given in (("SDC", sdcs), ("sign-off configuration", configs), ("layout stamp", stamps)):
            if level not in given:
                fail(f"no {what} given for {level}")
    joins = {mode: read_joins(path) for mode, path in join_files.items()}

    # Budgets and flat figures, by level and mode
    results = []
    misses = []
    provenance = []
    for level in levels:
        sdc = sdcs[level]
        if not Path(sdc).is_file():
            fail(f"missing SDC {sdc}")
        layout_sum = stamped(stamps[level], sdc)
        if layout_sum != md5(sdc):
            misses.append(f"{level}: the layout was built with another {sdc} (stamp {layout_sum[:12]})")
        provenance.append([level, f"``{sdc}``", md5(sdc)[:12], "same" if layout_sum == md5(sdc) else "differs",
                           ", ".join(signoff_modes(configs[level], sdc))])
        # Files that the constraints source, the budget table among them
        for source in arguments.sources:
            if not Path(source).is_file():
                fail(f"missing constraint source {source}")
            source_sum = stamped(stamps[level], source)
            if source_sum != md5(source):
                misses.append(f"{level}: the layout was built with another {source} (stamp {source_sum[:12]})")
            provenance.append([level, f"``{source}``", md5(source)[:12],
                               "same" if source_sum == md5(source) else "differs", provenance[-1][4]])
        functional = None
        for mode in modes:
            key = f"{level}:{mode}"
            if key not in views:
                fail(f"no evaluated constraints given for {key}")
            constraints = read_constraints(views[key])
            grouped = group_ports(level, mode, constraints)
            if mode == "func":
                functional = {(group.name, group.direction): (high, low) for group, _, high, low, _ in grouped}
            elif functional is not None:
                # Every other budget of this mode must equal its functional one
                for group in GROUPS:
                    if group.level != level or mode in group.modes:
                        continue
                    ports = [port for port, entry in constraints.delays.items()
                             if group.matches(port, entry["direction"])]
                    values = {(constraints.delays[port]["max"], constraints.delays[port]["min"]) for port in ports}
                    if values != {functional[(group.name, group.direction)]}:
                        misses.append(f"{level} {mode}: {group.name} ({group.direction}) differs from func: "
                                      f"{sorted(values)}")
            for group, ports, high, low, clock in grouped:
                figure, margin, slack, states, worst, basis = flat_figures(group, ports, high, clock, constraints,
                                                                    joins[mode])
                name = f"{level} {mode} {group.name} ({group.direction})"
                if figure is None:
                    misses.append(f"{name}: no pin is timed in the flat run ({state_text(states)})")
                else:
                    if margin < 0:
                        misses.append(f"{name}: flat {figure:.1f} ps at {worst} against a budget of "
                                      f"{high:g} ps, margin {margin:.1f} ps")
                    if slack < 0:
                        misses.append(f"{name}: flat setup slack {slack:.1f} ps")
                results.append([level, mode, group, ports, high, low, figure, margin, slack, states, basis])

    # Measured drop of every level against its share
    drops = []
    for level in list(shares):
        if level not in signoff:
            fail(f"no sign-off run folder given for {level}")
        percent, millivolts, verdict = measured_drop(signoff[level])
        drops.append([level, f"{shares[level]:.1f}%", f"{percent:.2f}%", f"{millivolts:.2f}",
                      f"{shares[level] - percent:.2f}%", verdict, str(Path(signoff[level]) / "report.json")])
        if percent > shares[level]:
            misses.append(f"{level}: IR drop {percent:.2f}% over its share of {shares[level]:.1f}%")

    # Generated section
    lines = [BEGIN, ""]
    lines += ["Partition ports against the flat run",
              "====================================", ""]
    lines += ["The budgets below are the port delays that the layout tool evaluates from",
              "each partition's constraint file on its routed netlist, with the clock",
              "tree taken as built, as sign-off reads the file. The register that each",
              "budget takes as its reference is chosen here without parasitics, so it",
              "is not compared. Each budget is compared with the flat run at the",
              "partition's pins. For an input the flat figure is the latest",
              "arrival at the pin, and for an output the time that the path needs",
              "after the pin, both counted from the mean clock arrival at the",
              "partition's registers. Each is taken at the partition's cell next to",
              "the pin, so it holds the short wire inside the pin, to the cost of the",
              "margin. The margin is the budget less the flat figure,",
              "the worst over every placement of the partition. Setup slack is the",
              "worst flat slack of the paths through the group's pins. Pins are counted",
              "over all placements, and a pin that is open at the top, unloaded inside",
              "or untimed has no figure. Every group needs at least one timed pin. A",
              "slack whose worst path passes an SRAM with a typical view only is an",
              "estimate, as the last column marks.", ""]
    for mode in modes:
        rows = []
        for level, row_mode, group, ports, high, low, figure, margin, slack, states, basis in results:
            if row_mode != mode:
                continue
            figures = ["none", "none", "none"] if figure is None else \
                [f"{figure:.1f}", f"{margin:.1f}", f"{slack:.1f}"]
            rows.append([level, group.name, group.direction, ports_text(ports, group), f"{high:g}", *figures,
                         state_text(states), basis or "none"])
        corner = next((line.split("corner ")[1].split(",")[0] for line in joins[mode].header
                       if "corner " in line), "unknown")
        lines += [f"The {mode} mode at {corner} gives the figures below, in ps.", ""]
        lines += table(["Level", "Group", "Direction", "Ports", "Budget", "Flat", "Margin", "Setup slack",
                        "Pins", "Basis"], rows)
        lines += [""]
    lines += ["The constraint files are those that the layouts were built with and that",
              "each sign-off configuration reads in the modes listed below.", ""]
    lines += table(["Level", "Constraints", "MD5", "Layout stamp", "Sign-off modes"], provenance)
    lines += [""]

    lines += ["Measured IR drop", "================", ""]
    lines += ["The static drop that sign-off measured on each level, at the workload's",
              "power, is listed below beside the level's share of the limit. The verdict",
              "is that of the sign-off run that measured it, which may have run some",
              "checks alone.", ""]
    lines += table(["Level", "Share", "Measured", "Drop, mV", "Left", "Verdict", "Sign-off report"], drops)
    lines += [""]

    lines += ["Sources of the figures", "======================", ""]
    lines += [f"The generated figures were written at commit {revision(arguments.revision_paths)}. They come",
              "from the files listed below, given with the first digits of their SHA-256",
              "checksum.", ""]
    inputs = [["Flat join report", mode, path, sha(path)] for mode, path in join_files.items()]
    inputs += [["Evaluated constraints", key, path, sha(path)] for key, path in views.items()]
    inputs += [["Layout stamp", level, stamps[level], sha(stamps[level])] for level in levels]
    lines += table(["Input", "For", "File", "Checksum"], inputs)
    lines += [""]
    for mode in modes:
        lines += [f"The {mode} join report reads: " + "; ".join(joins[mode].header) + ".", ""]
    lines += [END]

    document = Path(arguments.doc)
    if not document.is_file():
        fail(f"missing document {document}")
    text = document.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        fail(f"{document}: expected one generated section between '{BEGIN}' and '{END}'")
    head, rest = text.split(BEGIN)
    tail = rest.split(END)[1]
    out = Path(arguments.out or arguments.doc)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(head + "\n".join(lines) + tail)

    count = len(results)
    if misses:
        print(f"budgets: {count} port budgets written to {out}, {len(misses)} missed:")
        for miss in misses:
            print(f"budgets: miss: {miss}")
        sys.exit(1)
    print(f"budgets: {count} port budgets and {len(drops)} drops written to {out}, every one met")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="LEVEL=SDC")
    parser.add_argument("--configs", nargs="+", required=True, metavar="LEVEL=TOML")
    parser.add_argument("--stamps", nargs="+", required=True, metavar="LEVEL=STAMP")
    parser.add_argument("--views", nargs="+", required=True, metavar="LEVEL:MODE=SDC",
                        help="constraints as the layout tool evaluated them")
    parser.add_argument("--joins", nargs="+", required=True, metavar="MODE=TSV")
    parser.add_argument("--sources", nargs="*", default=[], help="files that the constraints source")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=FOLDER")
    parser.add_argument("--ir-shares", nargs="+", required=True, metavar="LEVEL=PERCENT")
    parser.add_argument("--revision-paths", nargs="+", required=True,
                        help="files whose local changes the commit line reports")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--out", help="written in place of the document")
    arguments = parser.parse_args()
    write(arguments)


if __name__ == "__main__":
    main()
