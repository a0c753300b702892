#!/usr/bin/env python3
# ============================================================================
# power_classes.py: sign-off power of one level by class
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SRAM_PINS = {
    "fakeram7_64x256": {"enables": ["ce_in"], "clocks": ["clk"]},
    "fakeregfile_64x64": {"enables": ["ren_in", "wen_in"], "clocks": ["rclk", "wclk"]},
}
# Release 2.1 gates each SRAM clock pin with an ICGx5 of any flavour, since
# the layout may swap it. The registers' clock gates are ICGx1.
SRAM_GATE_CELL = re.compile(r"^ICGx5_ASAP7_75t_(R|L|SL)$")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")

CLASSES = ["sram", "sram_adder", "sram_gates", "flops", "clock_tree", "logic", "leakage"]
LABELS = {
    "sram": "SRAM",
    "sram_adder": "SRAM adder",
    "sram_gates": "SRAM gates",
    "flops": "flops",
    "clock_tree": "clock tree",
    "logic": "logic",
    "leakage": "leakage",
}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power-classes: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def needed(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def read_report(folder):
    path = needed(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    for key in ("name", "figures", "checks"):
        if key not in report:
            fail(f"{path}: no '{key}'")
    for figure in ("power_mw", "period_ns"):
        if not isinstance(report["figures"].get(figure), (int, float)):
            fail(f"{path}: no figure {figure}")
    return report


def read_instances(folder):
    path = needed(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    instances = {}
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{number_}"
        if len(fields) != len(header):
            fail(f"{where}: {len(fields)} fields, the header has {len(header)}")
        name = fields[index["instance"]]
        if not name or not fields[index["cell"]]:
            fail(f"{where}: no instance or cell")
        if name in instances:
            fail(f"{where}: instance {name} listed twice")
        row = {"cell": fields[index["cell"]]}
        for column in ("internal_w", "switching_w", "leakage_w"):
            row[column] = number(fields[index[column]], where)
        total = number(fields[index["total_w"]], where)
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(total - parts) > 1e-12 + 1e-6 * abs(total):
            fail(f"{where}: total {total} W is not the sum of its parts {parts} W")
        instances[name] = row
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_clocks(folder):
    """Instances on clock nets, and the clock with the most registers."""
    path = needed(folder / "power" / "clocks.log")
    text = path.read_text()
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the clock step did not finish")
    on_clock = set()
    clocks = []
    for number_, line in enumerate(text.splitlines(), start=1):
        fields = line.split()
        if fields[:2] == ["GROUP", "clock"]:
            if len(fields) != 3:
                fail(f"{path}:{number_}: unreadable group line")
            on_clock.add(fields[2])
        elif fields[:1] == ["CLOCK"]:
            if len(fields) != 4:
                fail(f"{path}:{number_}: unreadable clock line")
            where = f"{path}:{number_}"
            clocks.append((fields[1], number(fields[2], where), int(number(fields[3], where))))
    if not clocks:
        fail(f"{path}: no clock")
    if not on_clock:
        fail(f"{path}: no instance on a clock net")
    name, period, _ = max(clocks, key=lambda clock: clock[2])
    return on_clock, {"name": name, "period_ns": period * 1e9}


def read_activity(folder):
    path = needed(folder / "activity" / "activity.tcl")
    activity = {}
    for number_, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        where = f"{path}:{number_}"
        if not match:
            fail(f"{where}: unreadable activity line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def sram_adders(config, root):
    """Power that sign-off adds to each instance of a macro, from the level's configuration."""
    adders = {}
    seen = set()

    def visit(path):
        if path in seen:
            return
        seen.add(path)
        try:
            data = tomllib.loads(needed(path).read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            visit(root / include)
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            adders[cell] = value

    visit(config)
    return adders


def partition_folders(report, folder):
    """Hardened blocks of a top, each with the sign-off run whose power it counts."""
    partitions = {}
    for item in report["checks"].get("levels", {}).get("items", []):
        match = re.search(r"(\S+)/report\.json", item.get("text", ""))
        if not match:
            fail(f"{folder}/report.json: levels item {item.get('name')} names no run")
        partitions[item["name"]] = folder.parent / Path(match.group(1)).name
    return partitions


def classify(cell, name, on_clock):
    if cell in SRAM_PINS:
        return "sram"
    if SRAM_GATE_CELL.match(cell):
        return "sram_gates"
    if FLOP_CELL.match(cell):
        return "flops"
    # An instance is in the clock tree when sign-off's clock step finds a
    # clock on one of its outputs, as it does for its own clock figure. This
    # takes in the tree builder's buffers and inverters and the register
    # clock gates whatever their names, and leaves out data buffers that
    # happen to be named after a clock.
    if name in on_clock or CLOCK_GATE_CELL.match(cell):
        return "clock_tree"
    return "logic"


def empty():
    return {key: 0.0 for key in CLASSES}


def level(folder, root, config):
    report = read_report(folder)
    name = report["name"]
    instances = read_instances(folder)
    on_clock, clock = read_clocks(folder)
    partitions = partition_folders(report, folder)

    # Own cells
    own = empty()
    leakage_by_class = empty()
    srams = []
    gates = 0
    for instance, row in instances.items():
        cell = row["cell"]
        if cell in partitions:
            if row["internal_w"] or row["switching_w"] or row["leakage_w"]:
                fail(f"{folder}: partition {instance} has power of its own in instances.tsv")
            continue
        group = classify(cell, instance, on_clock)
        own[group] += (row["internal_w"] + row["switching_w"]) * 1e3
        own["leakage"] += row["leakage_w"] * 1e3
        leakage_by_class[group] += row["leakage_w"] * 1e3
        if group == "sram":
            srams.append((instance, cell))
        if group == "sram_gates":
            gates += 1

    # Specification's SRAM power
    if srams:
        config = config or root / "signoff" / f"{name}.toml"
        adders = sram_adders(config, root)
        for _, cell in srams:
            if cell not in adders:
                fail(f"{config}: no power.macro_mw for {cell}")
            own["sram_adder"] += adders[cell]

    # SRAM pins of the workload
    sram_pins = []
    if srams:
        activity = read_activity(folder)
        if clock["name"] not in activity:
            fail(f"{folder}/activity/activity.tcl: no activity of clock {clock['name']}")
        clock_rate = activity[clock["name"]][0]
        if clock_rate <= 0:
            fail(f"{folder}/activity/activity.tcl: clock {clock['name']} does not toggle")
        clock["workload_period_ns"] = 2e9 / clock_rate
        for instance, cell in sorted(srams):
            entry = {"instance": instance, "cell": cell, "enables": {}, "clocks": {}}
            for kind in ("enables", "clocks"):
                for pin in SRAM_PINS[cell][kind]:
                    key = f"{instance.replace('/', '.')}.{pin}"
                    if key not in activity:
                        fail(f"{folder}/activity/activity.tcl: no activity of {key}")
                    rate, duty = activity[key]
                    entry[kind][pin] = {"toggles_per_ns": rate * 1e-9, "duty": duty,
                                        "of_clock": rate / clock_rate}
            sram_pins.append(entry)

    # Partitions at their own runs' power
    parts = [{"part": f"{name} cells", "count": 1, "classes": own}]
    children = {}
    total = dict(own)
    leakage_total = dict(leakage_by_class)
    for cell, child_folder in sorted(partitions.items()):
        copies = sorted(instance for instance, row in instances.items() if row["cell"] == cell)
        if not copies:
            continue
        child = level(child_folder, root, None)
        children[child["level"]] = child
        parts.append({"part": child["level"], "count": len(copies), "instances": copies,
                      "classes": child["classes"]})
        for key in CLASSES:
            total[key] += len(copies) * child["classes"][key]
            leakage_total[key] += len(copies) * child["leakage_by_class"][key]

    # Sum against sign-off's figure
    power_mw = report["figures"]["power_mw"]
    summed = sum(total.values())
    if abs(summed - power_mw) > TOLERANCE_MW:
        fail(f"{name}: classes sum to {summed:.3f} mW, sign-off's power_mw is {power_mw:.3f} mW")

    return {
        "level": name,
        "folder": str(folder),
        "period_ns": report["figures"]["period_ns"],
        "clock": clock,
        "power_mw": power_mw,
        "classes": total,
        "parts": parts,
        "leakage_by_class": leakage_total,
        "own_clock_with_leakage_mw": own["clock_tree"] + leakage_by_class["clock_tree"]
                                     + own["sram_gates"] + leakage_by_class["sram_gates"],
        "signoff_clock_power_mw": report["figures"].get("clock_power_mw"),
        "srams": sram_pins,
        "sram_gates": gates,
        "partitions": children,
    }


def show(result):
    print(f"{result['level']}: power by class in mW, sign-off's power at {result['period_ns']} ns, TT")
    width = max(len(part["part"]) + 5 for part in result["parts"] + [{"part": result["level"]}])
    print("".join([f"{'part':<{width}}"] + [f"{LABELS[key]:>12}" for key in CLASSES] + [f"{'total':>10}"]))
    rows = result["parts"] if len(result["parts"]) > 1 else []
    for part in rows:
        label = part["part"] if part["count"] == 1 else f"{part['part']} x {part['count']}"
        values = {key: part["count"] * part["classes"][key] for key in CLASSES}
        print("".join([f"{label:<{width}}"] + [f"{values[key]:>12.3f}" for key in CLASSES]
                      + [f"{sum(values.values()):>10.3f}"]))
    classes = result["classes"]
    print("".join([f"{result['level']:<{width}}"] + [f"{classes[key]:>12.3f}" for key in CLASSES]
                  + [f"{sum(classes.values()):>10.3f}"]))
    print("".join([f"{'of which leakage':<{width}}"]
                  + [f"{result['leakage_by_class'][key]:>12.3f}" for key in CLASSES[:-1]]))
    print(f"sum {sum(classes.values()):.3f} mW, sign-off's power_mw {result['power_mw']:.3f} mW")
    print(f"{len(result['srams'])} SRAMs and {result['sram_gates']} SRAM clock gates of its own")
    if result["signoff_clock_power_mw"] is not None:
        print(f"own clock tree and SRAM gates with leakage {result['own_clock_with_leakage_mw']:.3f} mW, "
              f"sign-off's clock_power_mw {result['signoff_clock_power_mw']:.3f} mW")
    for child in [result] + list(result["partitions"].values()):
        if not child["srams"]:
            continue
        clock = child["clock"]
        print()
        print(f"{child['level']}: SRAM pins in the workload, clock {clock['name']} at "
              f"{clock['workload_period_ns']:.3f} ns")
        print(f"{'instance':<36}{'pin':<8}{'duty %':>8}{'per ns':>9}{'% of clock':>12}")
        for sram in child["srams"]:
            for kind in ("enables", "clocks"):
                for pin, figures in sram[kind].items():
                    print(f"{sram['instance']:<36}{pin:<8}{100 * figures['duty']:>8.2f}"
                          f"{figures['toggles_per_ns']:>9.4f}{100 * figures['of_clock']:>12.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder of one level")
    parser.add_argument("--root", default=".", help="project root of the configurations")
    parser.add_argument("--config", help="the level's sign-off configuration")
    parser.add_argument("--json", help="output file")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    if not folder.is_dir():
        fail(f"missing folder {folder}")
    root = Path(arguments.root)
    result = level(folder, root, Path(arguments.config) if arguments.config else None)
    show(result)
    if arguments.json:
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
