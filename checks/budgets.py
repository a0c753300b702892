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
import textwrap
import tomllib
from dataclasses import dataclass, field
from pathlib import Path


# A measure exits with 1 when a budget or drop is missed, after it has written
# its figures, and with 2 when it cannot give them.
def fail(message):
    print(f"budgets: {message}", file=sys.stderr)
    sys.exit(2)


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
    Group("pwe_slice", "Handler cores, ready and valid", "output", ("core*_cmd_ready", "core*_ld_valid",
                                                                   "core*_ld_error")),
    Group("pwe_slice", "Handler cores, load data", "output", ("core*_ld_data*",)),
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
    grade: str = "none"
    period: float = 0.0


JOIN_COLUMNS = ["instance", "module", "port", "direction", "state", "arrival", "required", "setup_slack",
                "hold_slack", "macros"]
JOIN_STATES = {"timed", "open", "unloaded", "undriven", "untimed"}


def read_joins(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing flat join report {path}")
    header, means, rows = [], {}, []
    grade, period = None, None
    columns = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("# grade "):
            found = re.fullmatch(r"# grade (\S+) clk_period_ps ([\d.]+) constraints (\S+)", line)
            if not found:
                fail(f"{where}: unparsed grade: {line}")
            grade, period = found.group(1), float(found.group(2))
            header.append(f"grade {grade}, clk at {period:g} ps, constraints {found.group(3)}")
        elif line.startswith("# clock_mean "):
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
    if grade is None:
        fail(f"{path}: no grade of its constraints")
    return Joins(str(path), header, means, rows, grade, period)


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


def sourced(sdc):
    """Files of the project that a constraint file reads with source, and
    those that they read in turn, in the order read."""
    found = []
    pending = [Path(sdc)]
    while pending:
        path = pending.pop(0)
        if not path.is_file():
            fail(f"missing constraint file {path}")
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "source" and not words[1].startswith(("/", "$", "[")):
                if words[1] not in found and words[1] != str(sdc):
                    found.append(words[1])
                    pending.append(Path(words[1]))
    return found


def read_table(path, column):
    """Budget of every group of the table in the grade's functional column and
    in the shift column, by level, group and direction."""
    path = Path(path)
    if not path.is_file():
        fail(f"missing budget table {path}")
    names = None
    budgets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# level\t"):
            names = line[2:].split("\t")
            continue
        if line.startswith("#") or not line.strip():
            continue
        if names is None:
            fail(f"{path}:{number}: a row before the header '# level ...'")
        values = dict(zip(names, line.split("\t")))
        if len(line.split("\t")) != len(names):
            fail(f"{path}:{number}: {len(line.split(chr(9)))} fields, the header names {len(names)}")
        for name in (column, "shift", "hold"):
            if name not in values:
                fail(f"{path}: no column {name}, only {', '.join(names)}")
        try:
            entry = {"func": float(values[column]), "shift": float(values["shift"]), "hold": float(values["hold"])}
        except ValueError:
            fail(f"{path}:{number}: unparsed budget in {line}")
        key = (values["level"], values["group"], values["direction"])
        if key in budgets:
            fail(f"{path}:{number}: a second row of {' '.join(key)}")
        budgets[key] = entry
    if names is None:
        fail(f"{path}: no header '# level ...'")
    return budgets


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



# ----------------------------------------------------------------------------
# Measure of one grade
# ----------------------------------------------------------------------------

def measure(arguments):
    levels = arguments.levels
    grade = arguments.grade
    sdcs = pairs(arguments.sdc, "LEVEL")
    configs = pairs(arguments.configs, "LEVEL")
    stamps = pairs(arguments.stamps, "LEVEL")
    views = pairs(arguments.views, "LEVEL:MODE")
    join_files = pairs(arguments.joins, "MODE")
    signoff = pairs(arguments.signoff, "LEVEL")
    shares = {level: float(value) for level, value in pairs(arguments.ir_shares, "LEVEL").items()}
    modes = list(join_files)
    table_budgets = read_table(arguments.table, arguments.column)

    for level in levels:
        for what, given in (("SDC", sdcs), ("sign-off configuration", configs), ("layout stamp", stamps)):
            if level not in given:
                fail(f"no {what} given for {level}")
    joins = {mode: read_joins(path) for mode, path in join_files.items()}
    # The flat run must have read the grade's constraints, at its period
    for mode, report in joins.items():
        if report.grade != grade:
            fail(f"{report.path}: the flat run read the constraints of grade {report.grade}, not {grade}")
        if mode == "func" and abs(report.period - arguments.period) > 0.5:
            fail(f"{report.path}: the flat run timed clk at {report.period:g} ps, the grade's period is "
                 f"{arguments.period:g} ps")

    # Budgets and flat figures, by level and mode
    results = []
    misses = []
    provenance = []
    for level in levels:
        sdc = sdcs[level]
        if not Path(sdc).is_file():
            fail(f"missing SDC {sdc}")
        modes_read = ", ".join(signoff_modes(configs[level], sdc))
        # The level's file, the files that it sources and the given sources,
        # the budget table among them, each against the layout's stamp
        for source in dict.fromkeys([sdc, *sourced(sdc), *arguments.sources]):
            if not Path(source).is_file():
                fail(f"missing constraint source {source}")
            source_sum = stamped(stamps[level], source)
            if source_sum != md5(source):
                misses.append(f"{level}: the layout was built with another {source} (stamp {source_sum[:12]})")
            provenance.append([grade, level, f"``{source}``", md5(source)[:12],
                               "same" if source_sum == md5(source) else "differs", modes_read])
        for mode in modes:
            key = f"{level}:{mode}"
            if key not in views:
                fail(f"no evaluated constraints given for {key}")
            constraints = read_constraints(views[key])
            clk = constraints.periods.get("clk")
            if mode == "func" and (clk is None or abs(clk - arguments.period) > 0.5):
                fail(f"{views[key]}: clk at {clk} ps in the func mode, the grade's period is {arguments.period:g} ps")
            grouped = group_ports(level, mode, constraints)
            # Every budget that the constraints give in this mode, those that
            # the check does not time in it as well, must be the table's: in
            # the grade's functional column in the func mode, else in the
            # shift column
            column = arguments.column if mode == "func" else "shift"
            for group in GROUPS:
                if group.level != level:
                    continue
                name = f"{level} {mode} {group.name} ({group.direction})"
                ports = [port for port, entry in constraints.delays.items() if group.matches(port, entry["direction"])]
                values = sorted({constraints.delays[port]["max"] for port in ports})
                lows = sorted({constraints.delays[port]["min"] for port in ports})
                listed = table_budgets.get((level, group.name, group.direction))
                if listed is None:
                    misses.append(f"{name}: no row in {arguments.table}")
                elif not values:
                    misses.append(f"{name}: the constraints give no budget")
                elif len(values) > 1 or abs(listed["func" if mode == "func" else "shift"] - values[0]) > 0.0005:
                    misses.append(f"{name}: the constraints give {', '.join(f'{value:g}' for value in values)} ps, "
                                  f"the table's column {column} gives {listed['func' if mode == 'func' else 'shift']:g} ps")
                hold = listed["hold"] if listed is not None else 0.0
                if lows and lows != [hold]:
                    misses.append(f"{name}: minimum delays of {', '.join(f'{low:g}' for low in lows)} ps, "
                                  f"not the table's {hold:g} ps")
            for group, ports, high, low, clock in grouped:
                name = f"{level} {mode} {group.name} ({group.direction})"
                figure, margin, slack, states, worst, basis = flat_figures(group, ports, high, clock, constraints,
                                                                    joins[mode])
                if figure is None:
                    misses.append(f"{name}: no pin is timed in the flat run ({state_text(states)})")
                else:
                    if margin < 0:
                        misses.append(f"{name}: flat {figure:.1f} ps at {worst} against a budget of "
                                      f"{high:g} ps, margin {margin:.1f} ps")
                    if slack < 0:
                        misses.append(f"{name}: flat setup slack {slack:.1f} ps")
                results.append({"level": level, "mode": mode, "group": group.name, "direction": group.direction,
                                "ports": ports_text(ports, group), "budget": high, "column": column,
                                "figure": figure, "margin": margin, "slack": slack, "pins": state_text(states),
                                "basis": basis or "none"})

    # Measured drop of every level against its share, from the grade's runs
    drops = []
    for level in list(shares):
        if level not in signoff:
            fail(f"no sign-off run folder given for {level}")
        percent, millivolts, verdict = measured_drop(signoff[level])
        drops.append([grade, level, f"{shares[level]:.1f}%", f"{percent:.2f}%", f"{millivolts:.2f}",
                      f"{shares[level] - percent:.2f}%", verdict, str(Path(signoff[level]) / "report.json")])
        if percent > shares[level]:
            misses.append(f"{level}: IR drop {percent:.2f}% over its share of {shares[level]:.1f}%")

    inputs = [[grade, "Flat join report", mode, path, sha(path)] for mode, path in join_files.items()]
    inputs += [[grade, "Evaluated constraints", key, path, sha(path)] for key, path in views.items()]
    inputs += [[grade, "Layout stamp", level, stamps[level], sha(stamps[level])] for level in levels]
    inputs.append([grade, "Budget table", arguments.column, arguments.table, sha(arguments.table)])
    figures = {
        "grade": grade, "period_ps": arguments.period, "column": arguments.column,
        "commit": revision(arguments.revision_paths),
        "sdc": sdcs, "results": results, "provenance": provenance, "drops": drops, "inputs": inputs,
        "joins": {mode: {"header": report.header,
                         "corner": next((line.split("corner ")[1].split(",")[0] for line in report.header
                                         if "corner " in line), "unknown")}
                  for mode, report in joins.items()},
        "misses": misses,
    }
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(figures, indent=1) + "\n")

    if misses:
        print(f"budgets {grade}: {len(results)} port budgets and {len(drops)} drops measured in {out}, "
              f"{len(misses)} missed")
        for miss in misses:
            print(f"budgets: miss: {miss}")
        sys.exit(1)
    print(f"budgets {grade}: {len(results)} port budgets and {len(drops)} drops measured in {out}, every one met")


# ----------------------------------------------------------------------------
# Judge of one grade, and the document of every grade
# ----------------------------------------------------------------------------

FIGURE_KEYS = ("grade", "period_ps", "column", "commit", "sdc", "results", "provenance", "drops", "inputs",
               "joins", "misses")


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing budget figures {path}, which make budgets-GRADE measures")
    try:
        figures = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    missing = [key for key in FIGURE_KEYS if key not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return figures


def verdict(figures, path):
    """Print the grade's misses and say whether it met every budget and drop."""
    grade = figures["grade"]
    if figures["misses"]:
        print(f"budgets {grade}: {len(figures['results'])} port budgets at {figures['period_ps']:g} ps, "
              f"{len(figures['misses'])} missed ({path}):")
        for miss in figures["misses"]:
            print(f"budgets {grade}: miss: {miss}")
        return False
    print(f"budgets {grade}: {len(figures['results'])} port budgets at {figures['period_ps']:g} ps and "
          f"{len(figures['drops'])} drops, every one met")
    return True


def judge(arguments):
    if not verdict(read_figures(arguments.figures), arguments.figures):
        sys.exit(1)


def grade_name(figures):
    return f"{figures['grade']} MHz"


def document(arguments):
    given = pairs(arguments.figures, "GRADE")
    grades = [read_figures(path) for path in given.values()]
    for name, figures in zip(given, grades):
        if figures["grade"] != name:
            fail(f"{given[name]} holds the figures of grade {figures['grade']}, given as grade {name}")

    def result(figures, level, mode, group, direction):
        for row in figures["results"]:
            if (row["level"], row["mode"], row["group"], row["direction"]) == (level, mode, group, direction):
                return row
        return None

    def number(value, digits=1):
        return "none" if value is None else f"{value:.{digits}f}"

    lines = [BEGIN, ""]
    lines += ["Partition ports against the flat run",
              "====================================", ""]
    lines += ["This section is generated by ``checks/budgets.py`` with ``make budgets``,",
              "from the figures that it measures for each speed grade. It is written",
              "afresh at every run, so the generator is edited, never this section.", ""]
    lines += ["Both grades are signed off on the same layouts, built once at 833 ps. For",
              "each grade the budgets below are the port delays that the layout tool",
              "evaluates from each partition's constraint file of that grade on its",
              "routed netlist, with the clock tree taken as built, as sign-off reads the",
              "file. The functional budgets of the 1000 MHz grade are the ``func``",
              "column of ``constraints/port_budgets.tsv``, those of the 1200 MHz grade",
              "its ``func_1200`` column, and the shift mode takes the ``shift`` column",
              "in both, at 10 ns. Each evaluated budget is compared with its column",
              "of the table, and with the flat run of the same grade, at its period,",
              "at the partition's pins.", ""]
    lines += ["The register that each budget takes as its reference is chosen here",
              "without parasitics, so it is not compared. For an input the flat figure",
              "is the latest arrival at the pin, and for an output the time that the",
              "path needs after the pin, both counted from the mean clock arrival at the",
              "partition's registers. Each is taken at the partition's cell next to",
              "the pin, so it holds the short wire inside the pin, to the cost of the",
              "margin. The margin is the budget less the flat figure, the worst over",
              "every placement of the partition. Setup slack is the worst flat slack of",
              "the paths through the group's pins. Pins are counted over all",
              "placements, and a pin that is open at the top, unloaded inside or",
              "untimed has no figure. Every group needs at least one timed pin. A slack",
              "whose worst path passes an SRAM with a typical view only is an estimate,",
              "as the last column marks.", ""]

    # Both grades side by side
    lines += ["Budgets of both grades", "----------------------", ""]
    names = " and ".join(f"the {grade_name(figures)} grade at {figures['period_ps']:g} ps" for figures in grades)
    lines += textwrap.wrap(f"Each group's budget and margin are listed below for {names}, in ps. Functional "
                           "rows take the grade's functional column, shift rows the shift column.", 78) + [""]
    header = ["Level", "Group", "Direction", "Mode"]
    for figures in grades:
        header += [f"{figures['column']}", f"Margin at {figures['period_ps']:g} ps"]
    keys = list(dict.fromkeys((row["level"], row["mode"], row["group"], row["direction"])
                              for figures in grades for row in figures["results"]))
    rows = []
    for level, mode, group, direction in sorted(keys, key=lambda key: key[1] != "func"):
        row = [level, group, direction, mode]
        for figures in grades:
            found = result(figures, level, mode, group, direction)
            row += ["none", "none"] if found is None else [f"{found['budget']:g}", number(found["margin"])]
        rows.append(row)
    lines += table(header, rows)
    lines += [""]

    # Each grade's figures in full
    for figures in grades:
        title = f"The {grade_name(figures)} grade"
        lines += [title, "-" * len(title), ""]
        files = " and ".join(f"``{path}``" for path in figures["sdc"].values())
        lines += textwrap.wrap(f"The {grade_name(figures)} grade reads {files}, whose functional budgets are "
                               f"the column ``{figures['column']}`` of the table, and times ``clk`` at "
                               f"{figures['period_ps']:g} ps.", 78) + [""]
        for mode, report in figures["joins"].items():
            rows = [[row["level"], row["group"], row["direction"], row["ports"], f"{row['budget']:g}",
                     number(row["figure"]), number(row["margin"]), number(row["slack"]), row["pins"], row["basis"]]
                    for row in figures["results"] if row["mode"] == mode]
            lines += [f"The {mode} mode at {report['corner']} gives the figures below, in ps.", ""]
            lines += table(["Level", "Group", "Direction", "Ports", "Budget", "Flat", "Margin", "Setup slack",
                            "Pins", "Basis"], rows)
            lines += [""]

    lines += ["Constraint files", "----------------", ""]
    lines += ["The layouts were built with the files of the 1200 MHz grade, which read",
              "those of the 1000 MHz grade, and each layout stage's stamp records the",
              "checksum of every constraint file. Each file that a grade's constraints",
              "read is listed below with the stamp's verdict and the modes of the",
              "grade's sign-off configuration that read the level's file.", ""]
    lines += table(["Grade", "Level", "Constraints", "MD5", "Layout stamp", "Sign-off modes"],
                   [row for figures in grades for row in figures["provenance"]])
    lines += [""]

    lines += ["Measured IR drop", "================", ""]
    lines += ["The static drop that each grade's sign-off run measured on each level, at",
              "the workload's power at the grade's period, is listed below beside the",
              "level's share of the limit. The verdict is that of the sign-off run that",
              "measured it, which may have run some checks alone.", ""]
    lines += table(["Grade", "Level", "Share", "Measured", "Drop, mV", "Left", "Verdict", "Sign-off report"],
                   [row for figures in grades for row in figures["drops"]])
    lines += [""]

    lines += ["Sources of the figures", "======================", ""]
    commits = sorted({figures["commit"] for figures in grades})
    lines += textwrap.wrap(f"The figures were measured at commit {' and '.join(commits)}. They come from the "
                           "files listed below, given with the first digits of their SHA-256 checksum.", 78) + [""]
    lines += table(["Grade", "Input", "For", "File", "Checksum"],
                   [row for figures in grades for row in figures["inputs"]])
    lines += [""]
    for figures in grades:
        for mode, report in figures["joins"].items():
            lines += [f"The {mode} join report of the {grade_name(figures)} grade reads: "
                      + "; ".join(report["header"]) + ".", ""]
    lines += [END]

    path = Path(arguments.doc)
    if not path.is_file():
        fail(f"missing document {path}")
    text = path.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        fail(f"{path}: expected one generated section between '{BEGIN}' and '{END}'")
    head, rest = text.split(BEGIN)
    tail = rest.split(END)[1]
    out = Path(arguments.out or arguments.doc)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(head + "\n".join(lines) + tail)
    print(f"budgets: the figures of grades {', '.join(given)} written to {out}")

    met = [verdict(figures, given[figures["grade"]]) for figures in grades]
    if not all(met):
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    figures = commands.add_parser("measure", help="the figures of one grade, and its misses")
    figures.add_argument("--grade", required=True)
    figures.add_argument("--period", type=float, required=True, help="the grade's clk period in ps")
    figures.add_argument("--table", required=True, help="the budget table")
    figures.add_argument("--column", required=True, help="the table's functional column of the grade")
    figures.add_argument("--levels", nargs="+", required=True)
    figures.add_argument("--sdc", nargs="+", required=True, metavar="LEVEL=SDC")
    figures.add_argument("--configs", nargs="+", required=True, metavar="LEVEL=TOML")
    figures.add_argument("--stamps", nargs="+", required=True, metavar="LEVEL=STAMP")
    figures.add_argument("--views", nargs="+", required=True, metavar="LEVEL:MODE=SDC",
                         help="constraints as the layout tool evaluated them")
    figures.add_argument("--joins", nargs="+", required=True, metavar="MODE=TSV")
    figures.add_argument("--sources", nargs="*", default=[],
                         help="files that the constraints read, beside those that they source")
    figures.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=FOLDER")
    figures.add_argument("--ir-shares", nargs="+", required=True, metavar="LEVEL=PERCENT")
    figures.add_argument("--revision-paths", nargs="+", required=True,
                         help="files whose local changes the commit line reports")
    figures.add_argument("--out", required=True, help="the figures, as JSON")
    figures.set_defaults(run=measure)

    judged = commands.add_parser("judge", help="the misses of one grade's figures")
    judged.add_argument("--figures", required=True)
    judged.set_defaults(run=judge)

    written = commands.add_parser("document", help="the generated section from the figures of every grade")
    written.add_argument("--figures", nargs="+", required=True, metavar="GRADE=JSON")
    written.add_argument("--doc", required=True)
    written.add_argument("--out", help="written in place of the document")
    written.set_defaults(run=document)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
