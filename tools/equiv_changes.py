#!/usr/bin/env python3
# ============================================================================
# equiv_changes.py: changed registers from a paired eqcheck run
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        sys.exit(f"equiv_changes: no report in {folder}")
    return json.loads(path.read_text())


def instances(record):
    """RTL register of each kept register instance, from the register record."""
    found = {}
    for line in Path(record).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            sys.exit(f"equiv_changes: {record}: cannot read '{line}'")
        if fields[1] == "kept":
            found[fields[2]] = fields[0]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the register-by-register run")
    parser.add_argument("--proof", help="folder of the run that proves the reference equal to its RTL")
    parser.add_argument("--record", required=True, help="register record of the netlist")
    parser.add_argument("--expect", required=True, help="registers that the change is built for")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.proof:
        proof = report(args.proof)
        if proof.get("exit_code") != 0:
            sys.exit(f"equiv_changes: the reference is not proved equal to its RTL ({proof.get('verdict')})")
    run = report(args.work)
    comparison = run.get("comparison", {})
    diagnosis = run.get("diagnosis", {})
    differences = comparison.get("differences", [])
    if run.get("exit_code") not in (0, 1) or diagnosis.get("undecided", 0):
        sys.exit(f"equiv_changes: the comparison did not decide ({run.get('verdict')}: {run.get('why')})")
    if comparison.get("differences_truncated"):
        sys.exit("equiv_changes: the list of differences is cut short")
    if run["exit_code"] == 1 and not differences:
        sys.exit("equiv_changes: the designs differ, but no point is listed")

    # Points of a register are its pins (data, clock, reset); any other point
    # is an output or a macro pin, which the change does not explain
    named = instances(args.record)
    rows = []
    for difference in differences:
        point = difference["candidate"]
        instance, _, pin = point.rpartition(":")
        if instance in named:
            rows.append((named[instance], instance, pin))
        else:
            rows.append(("-", point, "not a register"))
    rows.sort()
    found = sorted({row[0] for row in rows})
    expected = sorted(line.strip() for line in Path(args.expect).read_text().splitlines()
                      if line.strip() and not line.startswith("#"))

    lines = [
        "# changed_registers.txt: registers whose next state the ECO changes",
        "comparison   register by register, release netlist against the reference netlist",
        f"netlist      {args.netlist}",
        f"reference    {args.reference}" + (", proved equal to its RTL" if args.proof else ""),
        f"verdict      {run['verdict'].lower().replace('-', ' ')} (exit {run['exit_code']})",
        f"points       {comparison.get('compare_points_compared', 0)} compared, {len(differences)} differ, "
        f"{diagnosis.get('undecided', 0)} undecided",
        "",
        f"{'register':24} {'instance':40} point",
    ]
    lines += [f"{register:24} {instance:40} {pin}" for register, instance, pin in rows]
    lines.append("")
    if found == expected:
        lines.append(f"expected     {len(expected)} registers of {args.expect}, found")
        status = 0
    else:
        missing = [name for name in expected if name not in found]
        extra = [name for name in found if name not in expected]
        lines.append(f"FAIL         expected {len(expected)} registers of {args.expect}; "
                     f"missing: {' '.join(missing) or 'none'}; not expected: {' '.join(extra) or 'none'}")
        status = 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))
    return status


if __name__ == "__main__":
    sys.exit(main())
