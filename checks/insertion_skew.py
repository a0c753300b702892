#!/usr/bin/env python3
# ============================================================================
# insertion_skew.py: flat insertion delay and skew against limits
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

from flat_timing import log_faults


def fail(message):
    print(f"insertion-skew: {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing arrivals {path}")
    arrivals = []
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(lines, delimiter="\t"), 2):
        try:
            arrivals.append((row["level"], row["pin"], float(row["arrival_ps"])))
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: row {number}: cannot read {row}")
    if not arrivals:
        fail(f"{path}: no clock sinks")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=TSV")
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--logs", nargs="*", default=[], help="session logs, read for warnings and errors")
    parser.add_argument("--physical", nargs="*", default=[], help="masters that may stay empty boxes")
    arguments = parser.parse_args()

    # A cell without a timing model would drop its clock pins unseen
    faults = [f"{log}: {line}" for log in arguments.logs for line in log_faults(Path(log), arguments.physical)]
    if faults:
        fail("session warnings: " + " | ".join(faults[:5]))

    misses = []
    print(f"{'corner':<7} {'level':<11} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for item in arguments.arrivals:
        corner, _, path = item.partition("=")
        if not path:
            fail(f"expected CORNER=TSV, got {item}")
        arrivals = read_arrivals(path)

        levels = sorted({level for level, _, _ in arrivals})
        for level in levels + ["all"]:
            chosen = [entry for entry in arrivals if level in ("all", entry[0])]
            earliest = min(chosen, key=lambda entry: entry[2])
            latest = max(chosen, key=lambda entry: entry[2])
            skew = latest[2] - earliest[2]
            print(f"{corner:<7} {level:<11} {len(chosen):>6} {earliest[2]:>9.1f} {latest[2]:>9.1f} {skew:>7.1f}")
        print(f"{corner:<7} earliest {earliest[1]}, latest {latest[1]}")

        if latest[2] > arguments.max_insertion:
            misses.append(f"{corner} insertion {latest[2]:.1f} ps at {latest[1]}, limit {arguments.max_insertion:g}")
        if skew > arguments.max_skew:
            misses.append(f"{corner} skew {skew:.1f} ps, limit {arguments.max_skew:g}")

    if misses:
        print("insertion-skew FAIL " + "; ".join(misses))
        sys.exit(1)
    print("insertion-skew PASS")


if __name__ == "__main__":
    main()
