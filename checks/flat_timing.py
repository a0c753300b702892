#!/usr/bin/env python3
# ============================================================================
# flat_timing.py: verdict on the flat timing sessions
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ("setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing",
           "endpoints", "cells", "clocks", "parasitics", "parasitics_kind", "parasitics_notes", "stage",
           "grade", "clock_period_ps", "sdc")

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$")
ENDS_HEADER = re.compile(r"^((max|min)_delay/(setup|hold) group .+|\s*Required\s+Actual|Endpoint\s+Delay.*|-+|"
                         r"No paths found\.|)$")
EMPTY_BOX = re.compile(r"\[WARNING STA-0198\] .*: (\S+) is neither a module nor a library cell")
ACCEPTED_WARNINGS = ("LPN-0068",)
GROUPS_SHOWN = 6


# ----------------------------------------------------------------------------
# Session log
# ----------------------------------------------------------------------------

def log_faults(path, physical):
    """Warnings and errors of a session beyond those expected of every run."""
    faults = []
    if not path.is_file():
        return [f"missing log {path}"]
    for line in path.read_text().splitlines():
        empty = EMPTY_BOX.match(line)
        if empty:
            # Only fill, tap and decap cells may stay empty boxes
            if not any(re.fullmatch(pattern, empty.group(1)) for pattern in physical):
                faults.append(line)
            continue
        if line.startswith(("[WARNING", "[ERROR", "Error")) and not any(code in line for code in ACCEPTED_WARNINGS):
            faults.append(line)
    return faults


# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

def endpoint_group(name, partitions):
    """Level, register or macro, and pin of an endpoint, with bit indices dropped."""
    first, _, rest = name.partition("/")
    level, local = (first, rest) if rest and first in partitions else ("top", name)
    instance, _, pin = local.rpartition("/")
    if not instance:
        instance, pin = local, ""
    instance = re.sub(r"\$.*$", "", instance)
    instance = re.sub(r"\[\d+\]$", "", instance)
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    return level, instance, re.sub(r"\[\d+\]$", "", pin)


def failing_ends(path, partitions):
    if not path.is_file():
        raise ValueError(f"missing endpoint list {path}")
    worst = {}
    for line in path.read_text().splitlines():
        found = ENDPOINT.match(line.strip())
        if found:
            slack = float(found.group(5))
            worst[found.group(1)] = min(slack, worst.get(found.group(1), slack))
        elif not ENDS_HEADER.match(line.strip()):
            raise ValueError(f"{path}: cannot read '{line}'")
    groups = defaultdict(list)
    for name, slack in worst.items():
        groups[endpoint_group(name, partitions)].append(slack)
    return len(worst), sorted(groups.items(), key=lambda item: min(item[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--grade", required=True, help="speed grade whose constraints the sessions must have read")
    parser.add_argument("--period", type=float, required=True, help="the grade's clk period in ps, for the func mode")
    parser.add_argument("--bad-case", action="store_true", help="the run must fail on negative slack")
    parser.add_argument("--physical", nargs="*", default=[], help="masters that may stay empty boxes")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    sessions = []
    errors = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = folder / f"{mode}_{corner}.json"
            if not path.is_file():
                errors.append(f"missing session result {path}")
                continue
            try:
                figures = json.loads(path.read_text())
            except json.JSONDecodeError as error:
                errors.append(f"{path}: unreadable ({error})")
                continue
            missing = [name for name in FIGURES if name not in figures]
            if missing:
                errors.append(f"{path}: no {', '.join(missing)}")
                continue
            errors += [f"{mode} {corner}: {line}" for line in log_faults(folder / f"{mode}_{corner}.log",
                                                                       arguments.physical)]
            # The sessions must have read the grade's constraints, and the
            # functional mode must time clk at the grade's period
            if str(figures["grade"]) != arguments.grade:
                errors.append(f"{mode} {corner}: constraints of grade {figures['grade']}, judged as grade "
                              f"{arguments.grade} ({figures['sdc']})")
            if mode == "func" and abs(float(figures["clock_period_ps"]) - arguments.period) > 0.5:
                errors.append(f"{mode} {corner}: clk at {float(figures['clock_period_ps']):g} ps, "
                              f"the grade's period is {arguments.period:g} ps")
            partitions = {entry.split()[0] for entry in figures["parasitics"].split(", ")} - {"top"}
            for side in ("setup", "hold"):
                try:
                    count, groups = failing_ends(folder / f"{mode}_{corner}_{side}_ends.txt", partitions)
                except ValueError as error:
                    errors.append(str(error))
                    continue
                if count != figures[f"{side}_failing"]:
                    errors.append(f"{mode} {corner}: {count} failing {side} ends listed, "
                                  f"{figures[f'{side}_failing']} counted")
                figures[f"{side}_groups"] = groups
            sessions.append(figures)

    # Result table
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10} "
          f"{'failing':>8} {'endpoints':>10}")
    negative = []
    for figures in sessions:
        failing = figures["setup_failing"] + figures["hold_failing"]
        print(f"{figures['mode']:<6} {figures['corner']:<6} {figures['setup_wns_ps']:>10.1f} "
              f"{figures['setup_tns_ps']:>11.1f} {figures['hold_wns_ps']:>10.1f} {figures['hold_tns_ps']:>10.1f} "
              f"{failing:>8} {figures['endpoints']:>10}")
        for side in ("setup", "hold"):
            if figures[f"{side}_wns_ps"] < 0:
                negative.append(f"{side} {figures['mode']} {figures['corner']} {figures[f'{side}_wns_ps']:.1f} ps")
    for figures in sessions:
        print(f"{figures['mode']} {figures['corner']}: grade {figures['grade']}, {figures['sdc']}, clk at "
              f"{float(figures['clock_period_ps']):g} ps")
        print(f"  stage {figures['stage']}, clocks {figures['clocks']}, {figures['cells']} instances")
        print(f"  parasitics {figures['parasitics']}")
        if figures["parasitics_notes"]:
            print(f"  not read: {figures['parasitics_notes']}")

    # Failing endpoints by level and register, worst first
    for figures in sessions:
        for side in ("setup", "hold"):
            groups = figures.get(f"{side}_groups", [])
            if not groups:
                continue
            print(f"{figures['mode']} {figures['corner']} {side}: {figures[f'{side}_failing']} failing ends "
                  f"in {len(groups)} groups, worst first")
            for (level, instance, pin), slacks in groups[:GROUPS_SHOWN]:
                print(f"  {min(slacks):>8.1f} ps {len(slacks):>5} ends  {level} {instance}{'/' + pin if pin else ''}")

    for error in errors:
        print(f"flat-timing: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    if arguments.bad_case:
        if not negative:
            print("flat-timing: the bad case shows no negative slack", file=sys.stderr)
            sys.exit(1)
        print(f"flat-timing: negative slack found as expected at grade {arguments.grade}: " + "; ".join(negative))
        return
    if negative:
        print(f"flat-timing FAIL grade {arguments.grade}, negative slack: " + "; ".join(negative))
        sys.exit(1)
    print(f"flat-timing PASS grade {arguments.grade}, clk at {arguments.period:g} ps")


if __name__ == "__main__":
    main()
