# ============================================================================
# handoff.py: checks and manifest of the hand-off views
# ============================================================================

import argparse
import collections
import csv
import hashlib
import os
import re
import sys


def fail(lines, report=None):
    text = "\n".join(lines)
    if report:
        with open(report, "a") as handle:
            handle.write(text + "\n")
    raise SystemExit(text)


# ----------------------------------------------------------------------------
# Views and manifest
# ----------------------------------------------------------------------------

def views(arguments):
    problems = []
    for name in arguments.expect:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            problems.append(f"FAIL {name}: missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"FAIL {name}: empty")
    missing = len(problems)

    # Copied views carry the release and grade of their source, and the files
    # that the hand-off writes carry its own release and serve every grade
    releases = {}
    grades = {}
    if arguments.sources:
        with open(arguments.sources) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows or set(rows[0]) != {"view", "release", "grade", "source"}:
            fail([f"FAIL {arguments.sources}: no view, release, grade and source columns"])
        allowed = set(arguments.grades) | {"both"}
        for row in rows:
            if row["grade"] not in allowed:
                problems.append(f"FAIL {row['view']}: grade '{row['grade']}' is none of "
                                f"{', '.join(sorted(allowed))}")
        releases = {row["view"]: row["release"] for row in rows}
        grades = {row["view"]: row["grade"] for row in rows}
    if problems:
        fail(problems + [f"handoff: {missing} of {len(arguments.expect)} views missing or empty, "
                         f"{len(problems) - missing} without a known grade in {arguments.folder}"])

    listed = []
    for root, _, files in os.walk(arguments.folder):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, arguments.folder)
            if relative != "MANIFEST":
                listed.append(relative)
    counts = collections.Counter()
    with open(os.path.join(arguments.folder, "MANIFEST"), "w") as manifest:
        manifest.write(f"# Allanite-PWE hand-off, release {arguments.release}, "
                       f"speed grades {' and '.join(arguments.grades)} MHz\n")
        for note in arguments.note:
            manifest.write(f"# {note}\n")
        manifest.write(f"# {'sha256':<64}  {'bytes':>11}  {'release':<7}  {'grade':<5}  view\n")
        for relative in sorted(listed):
            digest = hashlib.sha256()
            with open(os.path.join(arguments.folder, relative), "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            size = os.path.getsize(os.path.join(arguments.folder, relative))
            release = releases.get(relative, arguments.release)
            grade = grades.get(relative, "both")
            counts[grade] += 1
            manifest.write(f"{digest.hexdigest()}  {size:>11}  {release:<7}  {grade:<5}  {relative}\n")
    by_grade = ", ".join(f"{counts[grade]} for {grade}" + ("" if grade == "both" else " MHz")
                         for grade in arguments.grades + ["both"] if counts[grade])
    print(f"handoff: {len(arguments.expect)} views present, {len(listed)} files of release "
          f"{arguments.release} listed in {os.path.join(arguments.folder, 'MANIFEST')} ({by_grade})")


# ----------------------------------------------------------------------------
# Standalone SDC
# ----------------------------------------------------------------------------

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_input_delay", "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_timing_derate", "set_units", "set_wire_load_mode",
}
# Options whose value is a name rather than a number
NAMED = {"-name", "-lib_cell", "-pin", "-library", "-from_pin", "-master_clock", "-source"}
OBJECT = re.compile(r"\[get_(?:ports|pins|cells|nets|clocks|lib_cells|lib_pins)(?:\s+-\w+)*\s+(?:\{[^{}]*\}|[^\[\]\s{}]+)\]")
OBJECT_LIST = re.compile(r"\[list(\s+OBJECT)+\s*\]")
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
FILE_NAME = re.compile(r"(?:^|(?<=[\s{\"]))(?:(?:/|~/|\.\.?/)[\w.]\S*|[^\s{}\"]+\."
                       r"(?:lib|lef|v|sv|sdc|tcl|spef|def|odb|gds|json|toml)(?:\.gz)?\b)")


def outside(text, sdc_path, folder):
    """File names in the text that are neither the SDC itself nor in the hand-off"""
    found = []
    for name in FILE_NAME.findall(text):
        path = os.path.normpath(os.path.join(os.path.dirname(sdc_path), os.path.expanduser(name)))
        inside = folder and os.path.realpath(path).startswith(os.path.realpath(folder) + os.sep)
        if name != os.path.basename(sdc_path) and not (inside and os.path.exists(path)):
            found.append(name)
    return found


def sdc_commands(path):
    lines = []
    with open(path) as handle:
        pending = ""
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            lines.append((number, pending + line))
            pending = ""
    return lines


def sdc(arguments):
    problems = []
    periods = {}
    for number, line in sdc_commands(arguments.sdc):
        text = line.strip()
        where = f"{os.path.basename(arguments.sdc)}:{number}"
        if text.startswith("#") and outside(text, arguments.sdc, arguments.folder):
            problems.append(f"FAIL {where}: names a file outside the hand-off: {text[:100]}")
        if not text or text.startswith("#"):
            continue
        if "env(" in text:
            problems.append(f"FAIL {where}: reads the environment: {text[:100]}")
        bare = OBJECT_LIST.sub(" OBJECT ", OBJECT.sub(" OBJECT ", text))
        words = bare.replace("{", " { ").replace("}", " } ").split()
        command = words[0]
        if command == "source" or re.search(r"[\s;\[]source\s", bare):
            problems.append(f"FAIL {where}: sources a file: {text[:100]}")
            continue
        if command not in SDC_COMMANDS:
            problems.append(f"FAIL {where}: {command} is not an SDC command")
            continue
        if outside(bare, arguments.sdc, arguments.folder):
            problems.append(f"FAIL {where}: names a file outside the hand-off: {text[:100]}")
        if "$" in bare or "[" in bare or "]" in bare:
            problems.append(f"FAIL {where}: holds a variable or a command: {text[:100]}")
            continue
        if command == "create_clock" and "-name" in words[:-1] and "-period" in words[:-1]:
            periods[words[words.index("-name") + 1]] = words[words.index("-period") + 1]
        # A bare word may name the option's value or, last, the objects
        previous = command
        for position, word in enumerate(words[1:], 2):
            if word in ("{", "}"):
                continue
            last = position == len(words) and re.match(r"^\w+$", word)
            if word == "OBJECT" or word.startswith("-") and not NUMBER.match(word):
                pass
            elif previous in NAMED or command == "current_design" or last:
                pass
            elif not NUMBER.match(word):
                problems.append(f"FAIL {where}: '{word}' is not a number: {text[:100]}")
                break
            previous = word

    # Each grade's files must carry that grade's period, so that a file of one
    # grade cannot pass under the other's name
    for item in arguments.clock:
        name, _, period = item.partition("=")
        where = os.path.basename(arguments.sdc)
        if name not in periods:
            problems.append(f"FAIL {where}: no clock {name}, which the grade sets at {period} ps")
        elif not NUMBER.match(periods[name]) or float(periods[name]) != float(period):
            problems.append(f"FAIL {where}: clock {name} has a period of {periods[name]} ps, "
                            f"the grade's is {period} ps")
    if problems:
        fail(problems + [f"handoff: {arguments.sdc} does not stand alone or is not of its grade "
                         f"({len(problems)} faults)"], arguments.report)
    clocks = "".join(f", {item.replace('=', ' at ')} ps" for item in arguments.clock)
    line = f"PASS {arguments.sdc}: SDC commands alone, every value a number, no file, source or environment{clocks}"
    if arguments.report:
        with open(arguments.report, "a") as handle:
            handle.write(line + "\n")
    print(line)


# ----------------------------------------------------------------------------
# Slack of the written SDC against the original constraints
# ----------------------------------------------------------------------------

def result(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key == "arrival_ps":
                clock, figure = value.split()
                fields.setdefault("arrival", {})[clock] = float(figure)
            elif key:
                fields[key] = value.strip()
    for key in ("grade", "setup_ps", "hold_ps", "unannotated"):
        if key not in fields:
            raise SystemExit(f"handoff: {path} has no {key}")
    return fields


# Errors, objects that match nothing, and parasitics of another netlist
LOG_FAULT = re.compile(r"^\[ERROR|^Error|not found|\.spef: (there is no net|net \S+ has no (pin|node)) ", re.M)


def slack(arguments):
    rows = []
    problems = []
    for original, written, original_log, written_log in zip(*[iter(arguments.sessions)] * 4):
        for log in (original_log, written_log):
            with open(log) as handle:
                faults = LOG_FAULT.findall(handle.read())
            if faults:
                problems.append(f"FAIL {log}: {len(faults)} errors or unmatched objects")
        before, after = result(original), result(written)
        label = f"{before['design']} {before['grade']} MHz {before['mode']} {before['corner']}"
        for fields, name in ((before, original), (after, written)):
            if int(fields["unannotated"].split()[0]):
                problems.append(f"FAIL {label}: loaded nets without parasitics in {name}: "
                                f"{fields['unannotated']}")
        setup = float(after["setup_ps"]) - float(before["setup_ps"])
        hold = float(after["hold_ps"]) - float(before["hold_ps"])
        verdict = "PASS" if abs(setup) <= arguments.tolerance and abs(hold) <= arguments.tolerance else "FAIL"
        if verdict == "FAIL":
            problems.append(f"FAIL {label}: setup {before['setup_ps']} against {after['setup_ps']} ps, "
                            f"hold {before['hold_ps']} against {after['hold_ps']} ps")
        arrival = " ".join(f"{clock} {time:.1f}" for clock, time in sorted(before.get("arrival", {}).items()))
        rows.append((verdict, before["design"], before["grade"], before["mode"], before["corner"], before["setup_ps"],
                     after["setup_ps"], before["hold_ps"], after["hold_ps"], arrival))

    header = ("", "Level", "Grade", "Mode", "Corner", "Setup, original", "Setup, written", "Hold, original",
              "Hold, written", "Mean arrival (ps)")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    with open(arguments.report, "w") as handle:
        handle.write("Worst slack in ps of the original constraints and of the written SDC, each read in a\n")
        handle.write("fresh session on the hand-off netlist and parasitics of the corner.\n\n")
        for row in [header] + rows:
            handle.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        handle.write("\n" + ("\n".join(problems) if problems else
                             f"PASS {len(rows)} session pairs agree within {arguments.tolerance} ps") + "\n")
    if problems:
        fail(problems + [f"handoff: the written SDC does not time as the constraints do, see {arguments.report}"])
    print(f"handoff: the written SDC gives the same worst slack in {len(rows)} level, grade, mode and corner pairs")


# ----------------------------------------------------------------------------
# Assembled GDS
# ----------------------------------------------------------------------------

def def_masters(path, names):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match and match.group(1) in names:
                    counts[match.group(1)] += 1
    return counts


def contents(layout, top):
    found = {}
    layers = {index: (info.layer, info.datatype) for index, info in
              zip(layout.layer_indexes(), layout.layer_infos())}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        children = collections.Counter()
        for instance in cell.each_inst():
            children[instance.cell.name] += instance.size()
        shapes = collections.Counter()
        for layer, key in layers.items():
            count = cell.shapes(layer).size()
            if count:
                shapes[key] = count
        found[cell.name] = (children, shapes)
    return found


def gds(arguments):
    import klayout.db as db

    top = db.Layout()
    top.read(arguments.top)
    if len(top.top_cells()) != 1:
        fail([f"FAIL {arguments.top}: {len(top.top_cells())} top cells"], arguments.report)
    top_cell = top.top_cells()[0]
    placed = collections.Counter()
    for instance in top_cell.each_inst():
        placed[instance.cell.name] += instance.size()

    partitions = dict(item.split("=", 1) for item in arguments.partition)
    planned = def_masters(arguments.def_file, set(partitions))
    lines = []
    problems = []
    for name, path in partitions.items():
        own = db.Layout()
        own.read(path)
        if own.cell(name) is None:
            problems.append(f"FAIL {name}: {path} has no cell {name}")
            continue
        expected = contents(own, own.cell(name))
        if top.cell(name) is None:
            problems.append(f"FAIL {name}: the top GDS holds no cell {name}")
            continue
        held = contents(top, top.cell(name))
        missing = sorted(set(expected) - set(held))
        extra = sorted(set(held) - set(expected))
        changed = sorted(cell for cell in set(expected) & set(held) if expected[cell] != held[cell])
        for cell in missing:
            problems.append(f"FAIL {name}: cell {cell} of the partition is missing from the top")
        for cell in extra:
            problems.append(f"FAIL {name}: cell {cell} is in the top's copy but not in the partition")
        for cell in changed:
            problems.append(f"FAIL {name}: cell {cell} differs in instances or shapes from the partition")
        if placed[name] != planned[name]:
            problems.append(f"FAIL {name}: {placed[name]} instances in the top GDS, {planned[name]} in the DEF")
        instances = sum(sum(children.values()) for children, _ in expected.values())
        shapes = sum(sum(counts.values()) for _, counts in expected.values())
        lines.append(f"{'FAIL' if missing or extra or changed else 'PASS'} {name}: {len(expected)} cells, "
                     f"{instances} instances and {shapes} shapes in {path}; the top holds {len(held)} cells "
                     f"under {name}, {len(missing)} missing, {len(extra)} extra, {len(changed)} differing; "
                     f"instances in the top {placed[name]} (DEF {planned[name]})")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines + problems) + "\n")
    if problems:
        fail(lines + problems[:20] + [f"handoff: {arguments.top} does not hold its partitions "
                                      f"({len(problems)} faults)"])
    print("\n".join(lines))


def only_cell(arguments):
    """A cell that the top's GDS holds under one partition alone: the one
    preferred if it still is, else the first such cell by name."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"handoff: {arguments.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]
    partition = layout.cell(arguments.partition)
    if partition is None:
        raise SystemExit(f"handoff: {arguments.gds} has no cell {arguments.partition}")
    elsewhere = {instance.cell.name for instance in top.each_inst()} - {arguments.partition}
    for instance in top.each_inst():
        if instance.cell.name != arguments.partition:
            elsewhere.update(layout.cell(index).name for index in instance.cell.called_cells())
    alone = sorted({layout.cell(index).name for index in partition.called_cells()} - elsewhere)
    if not alone:
        raise SystemExit(f"handoff: no cell of {arguments.partition} is held by it alone in {arguments.gds}")
    print(arguments.prefer if arguments.prefer in alone else alone[0])


def drop_cell(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        raise SystemExit(f"handoff: {arguments.gds} has no cell {arguments.cell}")
    cell.prune_cell()
    layout.write(arguments.out)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("views")
    command.add_argument("--folder", required=True)
    command.add_argument("--expect", nargs="+", required=True)
    command.add_argument("--sources", help="view, release and source of every copied view")
    command.add_argument("--release", default="none", help="release of the files that the hand-off writes")
    command.add_argument("--grades", nargs="+", required=True, help="speed grades in MHz")
    command.add_argument("--note", action="append", default=[], help="line for the manifest's header")
    command.set_defaults(run=views)

    command = commands.add_parser("sdc")
    command.add_argument("--sdc", required=True)
    command.add_argument("--folder", help="the hand-off, whose files the SDC may name")
    command.add_argument("--clock", action="append", default=[], help="NAME=PERIOD that the grade sets, ps")
    command.add_argument("--report")
    command.set_defaults(run=sdc)

    command = commands.add_parser("slack")
    command.add_argument("--sessions", nargs="+", required=True,
                         help="original result, written result, original log, written log; repeated")
    command.add_argument("--tolerance", type=float, default=0.001)
    command.add_argument("--report", required=True)
    command.set_defaults(run=slack)

    command = commands.add_parser("gds")
    command.add_argument("--top", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--partition", nargs="+", required=True, help="NAME=GDS")
    command.add_argument("--report", required=True)
    command.set_defaults(run=gds)

    command = commands.add_parser("only-cell")
    command.add_argument("--gds", required=True)
    command.add_argument("--partition", required=True)
    command.add_argument("--prefer", default="")
    command.set_defaults(run=only_cell)

    command = commands.add_parser("drop-cell")
    command.add_argument("--gds", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_cell)

    arguments = parser.parse_args()
    if getattr(arguments, "sessions", None) and len(arguments.sessions) % 4:
        parser.error("--sessions takes groups of four files")
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
