#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan chain table, bad netlists and shift verdict
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["chain", "scan_in", "scan_out", "level", "clocks", "flops", "lockups", "inversions", "output"]
LINE = re.compile(r"^SHIFT (\d+) ([01xzXZ]+) ([01]+)$")


def fail(message):
    print(f"scan-shift: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text()


# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

def read_chains(path):
    """Rows of the top's chain table, by chain number."""
    lines = read(path).splitlines()
    reader = csv.DictReader(lines, delimiter="\t")
    if reader.fieldnames != COLUMNS:
        fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
    chains = {}
    for number, row in enumerate(reader, 2):
        try:
            chain = int(row["chain"])
            entry = {
                "level": row["level"],
                "clocks": row["clocks"],
                "flops": int(row["flops"]),
                "lockups": int(row["lockups"]),
                "inversions": int(row["inversions"]),
                "output": row["output"],
            }
        except (TypeError, ValueError):
            fail(f"{path}: line {number}: cannot read {row}")
        if row["scan_in"] != f"scan_in[{chain}]" or row["scan_out"] != f"scan_out[{chain}]":
            fail(f"{path}: line {number}: chain {chain} on {row['scan_in']} and {row['scan_out']}")
        if entry["output"] not in ("true", "inverted"):
            fail(f"{path}: line {number}: output {entry['output']}")
        if (entry["inversions"] % 2 == 1) != (entry["output"] == "inverted"):
            fail(f"{path}: line {number}: {entry['inversions']} inversions but output {entry['output']}")
        if chain in chains:
            fail(f"{path}: chain {chain} listed twice")
        chains[chain] = entry
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains {sorted(chains)} are not numbered from 0 without gaps")
    return chains


def shift_cycles(arguments):
    chains = read_chains(arguments.chains)
    if len(chains) != arguments.count:
        fail(f"{arguments.chains}: {len(chains)} chains, the top has {arguments.count} scan ports")
    print(max(entry["flops"] for entry in chains.values()) + arguments.pattern)


# ----------------------------------------------------------------------------
# Bad netlists
# ----------------------------------------------------------------------------

def read_case(path):
    case = {}
    for line in read(path).splitlines():
        if line.strip() and not line.startswith("#"):
            key, *values = line.split()
            case[key] = values
    if not case.get("level") or not case.get("failing"):
        fail(f"{path}: needs 'level' and 'failing' lines")
    if bool(case.get("swap")) == bool(case.get("cut")):
        fail(f"{path}: needs one 'swap A B' or 'cut PORT' line")
    return case


def connections(text, net):
    return len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text))


def mutate(arguments):
    case = read_case(arguments.case)
    if case["level"][0] != arguments.level:
        fail(f"{arguments.case} names level {case['level'][0]}, not {arguments.level}")
    text = read(arguments.netlist)

    # A swap exchanges the nets of two scan inputs wherever a pin takes them,
    # and a cut ties the pins of one scan input low
    if case.get("swap"):
        first, second = case["swap"]
        for net in (first, second):
            if connections(text, net) == 0:
                fail(f"{arguments.netlist}: no pin connects to {net}")
        marker = "scan_shift_swapped_net"
        text = re.sub(r"\(\s*" + re.escape(first) + r"\s*\)", f"({marker})", text)
        text = re.sub(r"\(\s*" + re.escape(second) + r"\s*\)", f"({first})", text)
        text = text.replace(f"({marker})", f"({second})")
        change = f"{first} and {second} swapped"
    else:
        net = case["cut"][0]
        count = connections(text, net)
        if count == 0:
            fail(f"{arguments.netlist}: no pin connects to {net}")
        text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b0)", text)
        change = f"{count} pins of {net} tied low"

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"scan-shift: {out}: {change}")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def read_log(path, count):
    """Sampled scan_out and driven scan_in of every cycle, one string a chain."""
    outputs = [[] for _ in range(count)]
    inputs = [[] for _ in range(count)]
    started = ended = False
    cycle = 0
    for line in read(path).splitlines():
        if line.startswith("SHIFT start"):
            started = True
            continue
        if line.startswith("SHIFT end"):
            ended = True
            continue
        if not line.startswith("SHIFT "):
            continue
        found = LINE.match(line)
        if not found:
            fail(f"{path}: cannot read '{line}'")
        if int(found.group(1)) != cycle:
            fail(f"{path}: cycle {found.group(1)} where {cycle} was due")
        out_bits, in_bits = found.group(2).lower(), found.group(3)
        if len(out_bits) != count or len(in_bits) != count:
            fail(f"{path}: cycle {cycle} has {len(out_bits)} outputs and {len(in_bits)} inputs, not {count}")
        # Vectors are printed with bit 0 last
        for chain in range(count):
            outputs[chain].append(out_bits[count - 1 - chain])
            inputs[chain].append(in_bits[count - 1 - chain])
        cycle += 1
    if not started or not ended:
        fail(f"{path}: the shift did not {'start' if not started else 'end'}")
    return ["".join(bits) for bits in outputs], ["".join(bits) for bits in inputs], cycle


INVERT = str.maketrans("01", "10")


def arrivals(output, pattern, least):
    """Every (latency, inverted) at which output repeats pattern to the end."""
    found = []
    for inverted in (False, True):
        expected = pattern.translate(INVERT) if inverted else pattern
        for latency in range(1, len(output) - least + 1):
            if output[latency:] == expected[: len(output) - latency]:
                found.append((latency, inverted))
    return found


def describe(output):
    known = sum(1 for bit in output if bit in "01")
    if known == 0:
        return "unknown in every cycle"
    tail = output[len(output) // 2:]
    if set(tail) <= {"0"} or set(tail) <= {"1"}:
        return f"stuck at {tail[0]} in the second half of the shift"
    return f"{known} known bits matching no pattern"


def judge(arguments):
    chains = read_chains(arguments.chains)
    count = len(chains)
    outputs, inputs, cycles = read_log(arguments.log, count)
    least = arguments.pattern
    if cycles < max(entry["flops"] for entry in chains.values()) + least:
        fail(f"{arguments.log}: {cycles} cycles do not reach the longest chain plus {least} bits")

    rows = []
    failing = {}
    for chain, entry in sorted(chains.items()):
        matches = arrivals(outputs[chain], inputs[chain], least)
        table_inverted = entry["output"] == "inverted"
        if len(matches) == 1:
            latency, inverted = matches[0]
            early = sum(1 for bit in outputs[chain][:latency] if bit in "01")
            faults = []
            if latency != entry["flops"]:
                faults.append(f"length {latency}, table {entry['flops']}")
            if inverted != table_inverted:
                faults.append(f"{'inverted' if inverted else 'true'} output, table {entry['output']} "
                              f"({entry['inversions']} inversions)")
            rows.append([chain, entry["level"], entry["clocks"], latency, entry["flops"],
                         "inverted" if inverted else "true", entry["output"], cycles - latency, early,
                         "; ".join(faults) or "pass"])
            if faults:
                failing[chain] = "; ".join(faults)
            continue

        # No arrival of its own pattern: tell whose bits, if any, come out
        if matches:
            reason = f"own pattern found at {len(matches)} latencies {matches[:4]}"
        else:
            others = [(other, latency, inverted) for other in chains if other != chain
                      for latency, inverted in arrivals(outputs[chain], inputs[other], least)]
            if others:
                other, latency, inverted = others[0]
                reason = (f"carries scan_in[{other}]'s pattern after {latency} cycles"
                          f"{', inverted' if inverted else ''}")
            else:
                reason = f"pattern never arrives, output {describe(outputs[chain])}"
        rows.append([chain, entry["level"], entry["clocks"], "none", entry["flops"], "none", entry["output"],
                     0, 0, reason])
        failing[chain] = reason

    header = ["chain", "level", "clock", "length", "table", "output", "table", "bits", "early", "result"]
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join("\t".join(str(value) for value in row) for row in [header] + rows) + "\n")

    passed = count - len(failing)
    lengths = sorted({row[3] for row in rows if row[9] == "pass"})
    print(f"{arguments.name}: {cycles} shift cycles, {count} chains, {passed} intact "
          f"(lengths {lengths[0] if lengths else '-'} to {lengths[-1] if lengths else '-'}), table in {report}")
    for chain, reason in sorted(failing.items()):
        print(f"{arguments.name}: chain {chain} ({chains[chain]['level']}): {reason}")

    if arguments.expect_case:
        expected = {int(value) for value in read_case(arguments.expect_case)["failing"]}
        if arguments.status != 0:
            fail(f"{arguments.name}: the simulator ended with status {arguments.status}, see {arguments.log}")
        if set(failing) != expected:
            fail(f"{arguments.name}: failing chains {sorted(failing)}, expected {sorted(expected)}")
        print(f"{arguments.name}: failed as expected on chains {' '.join(str(chain) for chain in sorted(expected))}")
        return

    if arguments.status != 0:
        fail(f"{arguments.name}: the simulator ended with status {arguments.status}, see {arguments.log}")
    if failing:
        print(f"scan-shift FAIL {len(failing)} of {count} chains")
        sys.exit(1)
    print(f"scan-shift PASS, {count} chains, every pattern of at least {least} bits intact")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cycles = commands.add_parser("cycles")
    cycles.add_argument("--chains", required=True)
    cycles.add_argument("--count", type=int, required=True, help="scan ports of the top")
    cycles.add_argument("--pattern", type=int, required=True, help="bits that must arrive after the longest chain")
    cycles.set_defaults(run=shift_cycles)

    bad = commands.add_parser("mutate")
    bad.add_argument("--case", required=True)
    bad.add_argument("--level", required=True)
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--out", required=True)
    bad.set_defaults(run=mutate)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--pattern", type=int, required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--expect-case", help="bad case whose failing chains the run must show")
    verdict.set_defaults(run=judge)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
