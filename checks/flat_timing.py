#!/usr/bin/env python3
# ============================================================================
# flat_timing.py: verdict on the flat timing sessions
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

FIGURES = ("setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing",
           "endpoints", "cells", "clocks", "parasitics", "parasitics_kind")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bad-case", action="store_true", help="the run must fail on negative slack")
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
    for figures in sessions[:1]:
        print(f"cells {figures['cells']}, parasitics {figures['parasitics_kind']}")
        print(f"clocks {figures['clocks']}")

    for error in errors:
        print(f"flat-timing: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    if arguments.bad_case:
        if not negative:
            print("flat-timing: the bad case shows no negative slack", file=sys.stderr)
            sys.exit(1)
        print("flat-timing: negative slack found as expected: " + "; ".join(negative))
        return
    if negative:
        print("flat-timing FAIL negative slack: " + "; ".join(negative))
        sys.exit(1)
    print("flat-timing PASS")


if __name__ == "__main__":
    main()
