#!/usr/bin/env python3
# ============================================================================
# fill_bandwidth.py: sustained fill bandwidth of one speed grade
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


# Most by which the bench's whole-ps half periods lengthen the period
BENCH_ROUNDING_NS = 0.001


def fail(message):
    print(f"fill-bandwidth: {message}", file=sys.stderr)
    sys.exit(1)


def goal(path, figure):
    """Least value of the figure that the grade's limits set as a goal."""
    path = Path(path)
    if not path.is_file():
        fail(f"missing limits {path}")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    found = [entry for entry in limits.get("goal", []) if entry.get("figure") == figure]
    if len(found) != 1 or not isinstance(found[0].get("min"), (int, float)):
        fail(f"{path}: {len(found)} goals with a least value of {figure}, expected one")
    return float(found[0]["min"])


def applied_period(report, path):
    """The clk period that sign-off's bench runs applied, in ns, from the
    bench check's clock item."""
    bench = report.get("checks", {}).get("bench")
    if not isinstance(bench, dict):
        fail(f"{path}: no bench check, so the period of the workload run is not known")
    for item in bench.get("items", []):
        if item.get("name") == "clock/clk":
            found = re.search(r"the runs applied ([\d.]+) ns", item.get("text", ""))
            if not found:
                fail(f"{path}: the bench's clk item does not say the period applied: {item.get('text')}")
            return float(found.group(1))
    fail(f"{path}: the bench check has no clk item, so the period of the workload run is not known")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period", type=float, required=True, help="the grade's clk period in ps")
    parser.add_argument("--report", required=True, help="report.json of the grade's top sign-off run")
    parser.add_argument("--limits", required=True, help="the grade's limits, with the figure's goal")
    parser.add_argument("--figure", required=True)
    parser.add_argument("--out", required=True, help="the verdict, also written here")
    arguments = parser.parse_args()

    # A verdict of an earlier run must not outlive this one
    Path(arguments.out).unlink(missing_ok=True)
    path = Path(arguments.report)
    if not path.is_file():
        fail(f"no sign-off report {path}, so the fill bandwidth of grade {arguments.grade} is not measured")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path}: no report")
    figures = report.get("figures")
    value = figures.get(arguments.figure) if isinstance(figures, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"{path}: no figure {arguments.figure}, so the fill bandwidth of grade {arguments.grade} is not measured")

    # The figure must come from runs at the grade's period. The bench's clock
    # toggles at whole picoseconds, so a period of an odd number of ps is
    # applied one ps longer (833 ps as 834). A longer period moves no more
    # bytes a second, so the figure is then a lower bound of the grade's and
    # stands; a shorter period, or one more than that ps longer, does not.
    period_ns = arguments.period / 1000
    applied = applied_period(report, path)
    if not (period_ns - 0.0005 <= applied <= period_ns + BENCH_ROUNDING_NS + 0.0005):
        fail(f"{path}: the bench applied clk at {applied:g} ns, the grade's period is {period_ns:g} ns")

    least = goal(arguments.limits, arguments.figure)
    at = f"clk {applied:g} ns" if applied == period_ns else f"clk {applied:g} ns (the grade's {period_ns:g} ns rounded to whole-ps half periods)"
    text = (f"grade {arguments.grade}: {arguments.figure} {value:.2f} GB/s at {at}, "
            f"goal at least {least:g} GB/s, from {path} (sign-off verdict {report.get('verdict', 'none')})")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    if value < least:
        Path(arguments.out).write_text(f"FAIL {text}\n")
        print(f"fill-bandwidth FAIL grade {arguments.grade}: {value:.2f} GB/s, under the goal of {least:g} GB/s "
              f"({path})")
        sys.exit(1)
    Path(arguments.out).write_text(f"PASS {text}\n")
    print(f"fill-bandwidth PASS {text}")


if __name__ == "__main__":
    main()
