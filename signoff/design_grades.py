#!/usr/bin/env python3
# ============================================================================
# design_grades.py: a level's design file at another speed grade
# ============================================================================
# The 1200 MHz grade signs off the same RTL, bench and layouts as the 1000 MHz
# grade, so its design file is the 1000 MHz one with the core clock's period
# and target and the flow's constraint file of the grade. JSON holds no
# comment, so the generated file carries no banner: make design-grades writes
# it and make design-grades-check holds it to this generator.

import argparse
import json
import sys
from pathlib import Path

# Core clock of every level, and its period in ns at each grade
CLOCK = "clk"
PERIODS = {"1200": 0.833}


def fail(message):
    print(f"design_grades.py: {message}", file=sys.stderr)
    sys.exit(1)


def graded(design, grade, source):
    """The design at the grade: the core clock's period and target, and the grade's SDC."""
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        fail(f"{source}: {len(clocks)} clocks on port {CLOCK}, one expected")
    for key in ("period_ns", "target_ns"):
        if key not in clocks[0]:
            fail(f"{source}: clock {CLOCK} has no {key}")
        clocks[0][key] = PERIODS[grade]
    sdcs = (design.get("flow") or {}).get("sdc")
    if not sdcs:
        fail(f"{source}: no flow.sdc")
    named = []
    for sdc in sdcs:
        path = Path(sdc)
        if path.suffix != ".sdc":
            fail(f"{source}: flow.sdc {sdc} is not a .sdc file")
        other = str(path.with_name(f"{path.stem}_{grade}.sdc"))
        if not Path(other).is_file():
            fail(f"{source}: no constraint file {other} of the {grade} MHz grade")
        named.append(other)
    design["flow"]["sdc"] = named
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design file at 1000 MHz")
    parser.add_argument("--grade", required=True, choices=sorted(PERIODS), help="speed grade in MHz")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"{arguments.design}: {error}")
    design = graded(design, arguments.grade, arguments.design)
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{Path(arguments.out).name}: {arguments.design} at {arguments.grade} MHz, "
          f"{CLOCK} {PERIODS[arguments.grade]} ns, sdc {' '.join(design['flow']['sdc'])}")


if __name__ == "__main__":
    main()
