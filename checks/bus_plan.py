#!/usr/bin/env python3
# ============================================================================
# bus_plan.py: fill bus and return lane plan from flat timing
# ============================================================================

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import Counter
from dataclasses import dataclass
from datetime import datetime, timezone
from pathlib import Path


def fail(message):
    print(f"bus-plan: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Stations and segments
# ----------------------------------------------------------------------------

# A station is a group of registers, or the SRAMs, at one end of a segment.
# The path is in the flat netlist's names: partition instance, a slash, then
# the RTL instance path inside the partition joined by dots. Registers are
# found in the RTL module by prefix, SRAMs by the macro that the module holds.
# An empty prefix takes every register of the module. A port station names
# top ports instead.
@dataclass(frozen=True)
class Station:
    name: str
    path: str
    module: str
    prefixes: tuple = ()
    macro: str = ""
    ports: tuple = ()


def fill_input(slice_index):
    return Station(f"slice {slice_index} fill input register", f"u_slice{slice_index}/u_fill",
                   "pwe_slice_fill", prefixes=("write_",))


def lane_register(slice_index):
    return Station(f"slice {slice_index} lane register", f"u_slice{slice_index}/u_return",
                   "pwe_slice_return", prefixes=("lane_",))


def window_srams(slice_index):
    return Station(f"slice {slice_index} window SRAMs", f"u_slice{slice_index}/u_core*.u_sram_*",
                   "pwe_sram_window", macro="fakeram7_64x256")


STAGING = Station("staging SRAMs", "u_prefetch/u_staging.*", "pwe_sram_staging", macro="fakeregfile_64x64")
PREFETCH_FILL = Station("prefetcher fill output register", "u_prefetch/u_fill", "pwe_prefetch_fill",
                        prefixes=("fill_out_",))
PREFETCH_LANE = Station("prefetcher lane registers and credit counts", "u_prefetch/u_window",
                        "pwe_prefetch_window", prefixes=("lane_", "credits"))
ST2_FILL = Station("ST2 fill register", "u_st2", "pwe_station", prefixes=("fill_out_",))
ST2_RETURN = Station("ST2 return registers", "u_st2", "pwe_station", prefixes=("ret_out_",))

PREFETCH_RESPONSE = Station("prefetcher response input register", "u_prefetch/u_response",
                            "pwe_prefetch_response", prefixes=("input_",))
PREFETCH_REQUEST = Station("prefetcher request register", "u_prefetch/u_scheduler", "pwe_prefetch_scheduler",
                           prefixes=("pb_req_",))
PREFETCH_SCHEDULER = Station("prefetcher scheduler", "u_prefetch/u_scheduler", "pwe_prefetch_scheduler",
                             prefixes=("",))
PREFETCH_SETTINGS = Station("prefetcher settings registers", "u_prefetch", "pwe_prefetch",
                            prefixes=("enable", "limit", "clear_ecc"))
PREFETCH_ECC = Station("prefetcher ECC counters", "u_prefetch/u_response", "pwe_prefetch_response",
                       prefixes=("sts_ecc_",))
HUB_RING = Station("hub ring node", "u_hub.u_ring_node", "pwe_ring_node", prefixes=("",))
HUB_RING_OUT = Station("hub ring output register", "u_hub.u_ring_node", "pwe_ring_node", prefixes=("ring_out",))
HUB_RESETS = Station("hub partition reset registers", "u_hub", "pwe_hub",
                     prefixes=("prefetch_rst_n", "slice_rst_n"))
HUB_ERRORS = Station("hub core error register", "u_hub", "pwe_hub", prefixes=("core_error",))
HUB_STATUS = Station("hub status transfer", "u_hub.u_status", "pwe_handshake", prefixes=("src_payload",))
HUB_CLEAR = Station("hub ECC clear register", "u_hub", "pwe_hub", prefixes=("cfg_clear_ecc",))
HUB_SETTINGS = Station("hub settings transfer", "u_hub.u_settings", "pwe_handshake", prefixes=("dst_data",))


def core_registers(slice_index):
    return Station(f"slice {slice_index} core registers", f"u_slice{slice_index}/u_core*", "pwe_slice_core",
                   prefixes=("",))


def load_registers(slice_index):
    return Station(f"slice {slice_index} load and ready registers", f"u_slice{slice_index}/u_core*",
                   "pwe_slice_core", prefixes=("ld_", "cmd_ready"))


def error_registers(slice_index):
    return Station(f"slice {slice_index} error registers", f"u_slice{slice_index}/u_core*", "pwe_slice_core",
                   prefixes=("error_pulse",))


def partition_registers(instance, name):
    return Station(f"{name} registers", instance, "", prefixes=("",))


def ports(name, *patterns):
    return Station(name, "", "", ports=patterns)


def handler_ports(slice_index, direction):
    cores = range(4 * slice_index, 4 * slice_index + 4)
    if direction == "input":
        names = [f"core{core}_cmd_{field}" for core in cores for field in ("valid", "data*")]
    else:
        names = [f"core{core}_{field}" for core in cores for field in ("cmd_ready", "ld_*")]
    return ports(f"handlers {cores[0]} to {cores[-1]} {direction}s", *names)


@dataclass
class Segment:
    name: str
    destination: str
    start: Station
    end: Station

    @property
    def key(self):
        return re.sub(r"\W+", "_", f"{self.name} {self.destination}")


SEGMENTS = [
    Segment("F1", "prefetcher", STAGING, PREFETCH_FILL),
    Segment("F2", "slice 0", PREFETCH_FILL, fill_input(0)),
    Segment("F2", "slice 1", PREFETCH_FILL, fill_input(1)),
    Segment("F2", "ST2", PREFETCH_FILL, ST2_FILL),
    Segment("F3", "slice 2", ST2_FILL, fill_input(2)),
    Segment("F3", "slice 3", ST2_FILL, fill_input(3)),
    *[Segment("F4", f"slice {index}", fill_input(index), window_srams(index)) for index in range(4)],
    Segment("R1", "slice 2", lane_register(2), ST2_RETURN),
    Segment("R1", "slice 3", lane_register(3), ST2_RETURN),
    Segment("R2", "ST2", ST2_RETURN, PREFETCH_LANE),
    Segment("R3", "slice 0", lane_register(0), PREFETCH_LANE),
    Segment("R3", "slice 1", lane_register(1), PREFETCH_LANE),
    Segment("PB", "prefetcher", ports("packet buffer responses", "pb_rsp_*"), PREFETCH_RESPONSE),
    Segment("PB", "scheduler", ports("packet buffer ready", "pb_req_ready"), PREFETCH_SCHEDULER),
    Segment("PB", "packet buffer", PREFETCH_REQUEST, ports("packet buffer requests", "pb_req_valid",
                                                          "pb_req_addr*", "pb_req_tag*")),
    *[Segment("HC", f"slice {index}", handler_ports(index, "input"), core_registers(index)) for index in range(4)],
    *[Segment("HL", f"handlers {4 * index} to {4 * index + 3}", load_registers(index),
              handler_ports(index, "output")) for index in range(4)],
    Segment("RG", "hub", ports("ring input", "ring_in*"), HUB_RING),
    Segment("RG", "ring", HUB_RING_OUT, ports("ring output", "ring_out*")),
    Segment("CR", "prefetcher", HUB_RESETS, partition_registers("u_prefetch", "prefetcher")),
    *[Segment("CR", f"slice {index}", HUB_RESETS, partition_registers(f"u_slice{index}", f"slice {index}"))
      for index in range(4)],
    *[Segment("CE", f"slice {index}", error_registers(index), HUB_ERRORS) for index in range(4)],
    Segment("CE", "prefetcher", PREFETCH_ECC, HUB_STATUS),
    Segment("CS", "prefetcher", HUB_SETTINGS, PREFETCH_SETTINGS),
    Segment("CS", "prefetcher ECC clear", HUB_CLEAR, PREFETCH_SETTINGS),
]

DESCRIPTIONS = {
    "F1": "Staging SRAM read to the prefetcher fill output register",
    "F2": "Prefetcher fill output register to the slice 0 and 1 fill input registers and ST2",
    "F3": "ST2 to the slice 2 and 3 fill input registers",
    "F4": "Slice fill input register to the window SRAM write",
    "R1": "Slice 2 and 3 lane registers to ST2",
    "R2": "ST2 to the prefetcher lane registers and credit counts",
    "R3": "Slice 0 and 1 lane registers to the prefetcher lane registers and credit counts",
    "PB": "Packet buffer ports to and from the prefetcher's request and response registers",
    "HC": "Handler command ports to the core registers of their slice",
    "HL": "Slice load and ready registers to the handler ports",
    "RG": "Ring ports to and from the hub's ring node",
    "CR": "Hub partition reset registers to every register of each partition",
    "CE": "Slice error and prefetcher ECC status to the hub",
    "CS": "Hub settings to the prefetcher's settings registers",
}

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


# ----------------------------------------------------------------------------
# RTL query
# ----------------------------------------------------------------------------

def rtl_module(rtl, module):
    path = Path(rtl) / f"{module}.sv"
    if not path.is_file():
        fail(f"no RTL file {path} for module {module}")
    return path.read_text()


def registers(rtl, station):
    """Registers of the station's module that carry one of its prefixes."""
    text = rtl_module(rtl, station.module)
    assigned = set(re.findall(r"^\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=", text, re.M))
    found = sorted(name for name in assigned if name.startswith(station.prefixes))
    for prefix in station.prefixes:
        if not any(name.startswith(prefix) for name in found):
            fail(f"{station.module} assigns no register named {prefix}*")
    return found


def macro_instance(rtl, station):
    """Instance name of the station's macro in its wrapper module."""
    text = rtl_module(rtl, station.module)
    found = re.findall(rf"^\s*{station.macro}\s+(\w+)\s*\(", text, re.M)
    if len(found) != 1:
        fail(f"{station.module} holds {len(found)} instances of {station.macro}, expected one")
    return found[0]


def patterns(rtl, station, partitions):
    if station.ports:
        return [f"port:{name}" for name in station.ports]
    first = station.path.split("/")[0] if "/" in station.path else ""
    if first and first not in partitions:
        fail(f"{station.path}: {first} is no partition instance of the top ({', '.join(sorted(partitions))})")
    if station.path in partitions and station.prefixes == ("",):
        return [f"{station.path}/*"]
    # Registers at a partition's own level follow its instance after a slash
    joint = "/" if station.path in partitions else "."
    if station.macro:
        return [f"{station.path}{joint}{macro_instance(rtl, station)}"]
    if station.prefixes == ("",):
        return [f"{station.path}{joint}*"]
    return [f"{station.path}{joint}{name}*" for name in registers(rtl, station)]


def top_module(top_netlist):
    found = re.search(r"^\s*module\s+(\w+)", Path(top_netlist).read_text(), re.M)
    if not found:
        fail(f"{top_netlist}: no module")
    return found.group(1)


def partition_instances(top_netlist, partition_netlists):
    modules = set()
    for netlist in partition_netlists:
        if not Path(netlist).is_file():
            fail(f"missing netlist {netlist}")
        modules.update(re.findall(r"^\s*module\s+(\w+)", Path(netlist).read_text(), re.M))
    if not Path(top_netlist).is_file():
        fail(f"missing netlist {top_netlist}")
    text = Path(top_netlist).read_text()
    instances = {}
    for module, instance in re.findall(r"^\s*(\w+)\s+(\w+)\s*\(", text, re.M):
        if module in modules:
            instances[instance] = module
    if not instances:
        fail(f"{top_netlist} instantiates none of {', '.join(sorted(modules))}")
    return instances


def write_segments(arguments):
    partitions = partition_instances(arguments.top_netlist, arguments.partition_netlists)
    lines = ["# segments generated by checks/bus_plan.py from the RTL register names", ""]
    for segment in SEGMENTS:
        start = patterns(arguments.rtl, segment.start, partitions)
        end = patterns(arguments.rtl, segment.end, partitions)
        lines.append(f"# {segment.name} {segment.start.name} to {segment.end.name}")
        lines.append(f"checks_segment {segment.key} {{{' '.join(start)}}} {{{' '.join(end)}}}")
        lines.append("")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"bus-plan: {len(SEGMENTS)} segments of {len(partitions)} partitions in {out}")


# ----------------------------------------------------------------------------
# Layout query
# ----------------------------------------------------------------------------

def routed_layers(definition):
    """Layers of each routed signal net in a DEF, or None when none is routed."""
    path = Path(definition)
    if not path.is_file():
        fail(f"missing DEF {path}")
    text = path.read_text()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no NETS section")
    layers = {}
    for entry in section.group(1).split(";"):
        named = re.match(r"\s*-\s+(\S+)", entry)
        if not named:
            continue
        found = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry)
        if found:
            layers[named.group(1).replace("\\", "")] = set(found)
    return layers or None


def layer_order(layer):
    return int(re.sub(r"\D", "", layer) or 0)


def net_layers(nets, partitions, top, layout):
    """Layers of a path's nets at the top and in the partitions, each net
    looked up in the DEF of its own level."""
    used = {"top": set(), "partitions": set()}
    for net in nets:
        first, _, local = net.partition("/")
        inside = bool(local) and first in partitions
        level, name = (partitions[first], local) if inside else (top, net)
        routes = layout[level]
        if routes is None:
            return {side: "not routed" for side in used}
        name = name.replace("\\", "")
        if name not in routes:
            fail(f"net {net} of the path has no routing in the DEF of {level}")
        used["partitions" if inside else "top"] |= routes[name]
    return {side: " ".join(sorted(layers, key=layer_order)) or "none" for side, layers in used.items()}


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

def worst_path(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing segment report {path}")
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        fail(f"{path}: no path report")
    try:
        checks = json.loads(text[start:]).get("checks", [])
    except json.JSONDecodeError as error:
        fail(f"{path}: unparsed path report: {error}")
    if not checks:
        fail(f"{path}: no path between the stations")
    return checks[0]


def instance_level(instance, partitions):
    first, _, local = instance.partition("/")
    return first if local and first in partitions else "top"


def level_name(level):
    return {"top": "top", "u_prefetch": "prefetcher"}.get(level, level.replace("u_slice", "slice "))


def repeater_chain(cells, partitions):
    """Repeaters in path order, grouped by the level that holds them."""
    groups = []
    for instance, cell in cells:
        if not REPEATER.match(cell):
            continue
        level = level_name(instance_level(instance, partitions))
        name = re.sub(r"_ASAP7_75t", "", cell)
        if groups and groups[-1][0] == level:
            groups[-1][1].append(name)
        else:
            groups.append((level, [name]))
    parts = []
    for level, names in groups:
        runs = []
        for name in names:
            if runs and runs[-1][0] == name:
                runs[-1][1] += 1
            else:
                runs.append([name, 1])
        parts.append(f"{level} " + ", ".join(f"{name} x{count}" if count > 1 else name for name, count in runs))
    return " > ".join(parts) or "none"


def describe(setup, partitions):
    points = setup["source_path"]
    start_level = instance_level(points[0]["instance"], partitions)
    end_level = instance_level(points[-1]["instance"], partitions)

    # Cells between the two stations, each counted once at its output pin
    cells = [(point["instance"], point["cell"]) for point in points[1:-1] if "capacitance" in point]
    repeaters = Counter(re.sub(r"_ASAP7_75t", "", cell) for _, cell in cells if REPEATER.match(cell))
    crossed = sorted({instance_level(instance, partitions) for instance, _ in cells}
                     - {start_level, end_level, "top"})
    nets = sorted({point["net"] for point in points if point.get("net")})
    return {
        "start": points[0]["pin"],
        "end": points[-1]["pin"],
        "repeaters": sum(repeaters.values()),
        "chain": repeater_chain(cells, partitions),
        "logic": len(cells) - sum(repeaters.values()),
        "feedthroughs": ", ".join(level_name(name) for name in crossed) or "none",
        "nets": nets,
        "slack_ps": setup["slack"] * 1e12,
    }


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def read_summary(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing flat timing summary {path}")
    try:
        figures = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: unparsed summary: {error}")
    for name in ("corner", "stage", "clocks", "parasitics", "parasitics_kind", "setup_wns_ps", "hold_wns_ps",
                 "grade", "clock_period_ps", "sdc"):
        if name not in figures:
            fail(f"{path}: no {name}")
    return figures


def pairs(items, what):
    found = {}
    for item in items:
        key, _, value = item.partition("=")
        if not value:
            fail(f"expected {what}=VALUE, got {item}")
        found[key] = value
    return found


def stamp(path):
    """Modification time and checksum that identify an input of the run."""
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    time = datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M")
    return f"{time}, {digest.hexdigest()[:12]}"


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


def typical_macros(check, macros):
    """Macros with a typical view only that a path passes or ends at."""
    return {point["cell"] for point in check["source_path"] if point.get("cell") in macros}


def layout_sources(folder, commit, depth=300):
    """The newest commit whose files equal every source that a level's layout
    stamps record, or how the stamps differ from the checkout's commit."""
    stamps = sorted(Path(folder).glob("*.stamp"))
    if not stamps:
        fail(f"no layout stamp in {folder}")
    recorded = {}
    for path in stamps:
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"[0-9a-f]{32}", words[0]) and not words[1].startswith("/"):
                recorded.setdefault(words[1], set()).add(words[0])
    if not recorded:
        fail(f"the stamps in {folder} record no source file")
    mixed = sorted(source for source, sums in recorded.items() if len(sums) > 1)
    if mixed:
        return f"{len(recorded)} stamped sources, stages stamped with different {', '.join(mixed)}"

    def git(*words):
        result = subprocess.run(["git", *words], capture_output=True)
        if result.returncode != 0:
            fail(f"git {' '.join(words)}: {result.stderr.decode().strip()}")
        return result.stdout

    # Products of the build folder are stamped too; only tracked files count
    tracked = set(git("ls-files").decode().splitlines())
    recorded = {source: sums for source, sums in recorded.items() if source in tracked}
    if not recorded:
        fail(f"the stamps in {folder} record no tracked source file")

    # Blobs are compared by their MD5, each blob read once
    digests = {}
    sources = sorted(recorded)
    for candidate in git("rev-list", f"--max-count={depth}", commit).decode().split():
        blobs = {}
        for line in git("ls-tree", candidate, "--", *sources).decode().splitlines():
            meta, _, name = line.partition("\t")
            blobs[name] = meta.split()[2]
        if set(blobs) != set(sources):
            continue
        for blob in blobs.values():
            if blob not in digests:
                digests[blob] = hashlib.md5(git("cat-file", "blob", blob)).hexdigest()
        if all({digests[blobs[source]]} == recorded[source] for source in sources):
            return f"{len(recorded)} stamped sources, newest equal commit {candidate[:7]}"
    return f"{len(recorded)} stamped sources, equal to none of the last {depth} commits"


def graded_summary(path, grade, period):
    """A functional session's summary, which must have read the constraints of
    the grade that it is given as, at that grade's period."""
    summary = read_summary(path)
    if str(summary["grade"]) != grade:
        fail(f"{path}: constraints of grade {summary['grade']} given as grade {grade}")
    if abs(float(summary["clock_period_ps"]) - period) > 0.5:
        fail(f"{path}: clk at {float(summary['clock_period_ps']):g} ps, the period of grade {grade} is {period:g} ps")
    return summary


def write_document(arguments):
    partitions = partition_instances(arguments.top_netlist, arguments.partition_netlists)
    top = top_module(arguments.top_netlist)
    definitions = pairs(arguments.defs, "LEVEL")
    layout = {level: routed_layers(definition) for level, definition in definitions.items()}
    for level in set(partitions.values()) | {top}:
        if level not in layout:
            fail(f"no DEF given for {level}")
    if len(arguments.levels) != len(arguments.netlists):
        fail("one level is needed for each netlist")
    # Every grade's functional sessions; the first grade's, the layouts'
    # own, give each segment's path, layers and hold
    grades = {grade: float(period) for grade, period in pairs(arguments.grades, "GRADE").items()}
    reference = next(iter(grades))
    setup_folders = pairs(arguments.setup_folders, "GRADE")
    setup_summaries = {grade: graded_summary(path, grade, grades.get(grade, 0.0))
                       for grade, path in pairs(arguments.setup_summaries, "GRADE").items()}
    hold_folders = pairs(arguments.hold_folders, "GRADE:CORNER")
    hold_summaries = {key: graded_summary(path, key.split(":")[0], grades.get(key.split(":")[0], 0.0))
                      for key, path in pairs(arguments.hold_summaries, "GRADE:CORNER").items()}
    sdcs = pairs(arguments.sdc, "GRADE")
    for grade in grades:
        for what, given in (("setup folder", setup_folders), ("setup summary", setup_summaries), ("SDC", sdcs)):
            if grade not in given:
                fail(f"no {what} given for grade {grade}")
    corners = list(dict.fromkeys(key.split(":")[1] for key in hold_folders if ":" in key))
    for grade in grades:
        for corner in corners:
            if f"{grade}:{corner}" not in hold_folders or f"{grade}:{corner}" not in hold_summaries:
                fail(f"no hold folder and summary given for grade {grade} at {corner}")
    setup_summary = setup_summaries[reference]
    setup_corner = setup_summary["corner"]

    def label(grade):
        return f"{grades[grade]:g} ps"

    rows = []
    chains = []
    paths = []
    negative = []
    moved = []
    hold_moved = []
    macros = set(arguments.typical_macros)
    estimates = set()
    for segment in SEGMENTS:
        setup_paths = {grade: worst_path(Path(setup_folders[grade]) / f"{segment.key}_setup.json")
                       for grade in grades}
        hold_paths = {grade: [worst_path(Path(hold_folders[f"{grade}:{corner}"]) / f"{segment.key}_hold.json")
                              for corner in corners] for grade in grades}
        setups = {grade: describe(path, partitions) for grade, path in setup_paths.items()}
        setup = setups[reference]
        holds = [path["slack"] * 1e12 for path in hold_paths[reference]]
        layers = net_layers(setup["nets"], partitions, top, layout)
        name = f"{segment.name} {segment.destination}"
        for grade, other in setups.items():
            if (other["start"], other["end"]) != (setup["start"], setup["end"]):
                moved.append([name, label(grade), f"``{other['start']}``", f"``{other['end']}``"])
            for corner, hold, path in zip(corners, holds, hold_paths[grade]):
                if abs(path["slack"] * 1e12 - hold) >= 0.05:
                    hold_moved.append([name, corner, f"{hold:.1f}", label(grade), f"{path['slack'] * 1e12:.1f}"])

        # A figure whose path passes a typical-only macro is an estimate
        figures = [(f"setup {setup_corner} at {label(grade)}", path) for grade, path in setup_paths.items()]
        figures += [(f"hold {corner}", path) for corner, path in zip(corners, hold_paths[reference])]
        resting = [text for text, path in figures if typical_macros(path, macros)]
        for grade in grades:
            for path in [setup_paths[grade], *hold_paths[grade]]:
                estimates |= typical_macros(path, macros)
        if not resting:
            basis = "extracted"
        elif len(resting) == len(figures):
            basis = "estimate"
        else:
            basis = "estimate: " + ", ".join(resting)
        rows.append([segment.name, segment.destination, setup["feedthroughs"], setup["repeaters"],
                     layers["top"], layers["partitions"], *[f"{setups[grade]['slack_ps']:.1f}" for grade in grades],
                     *[f"{hold:.1f}" for hold in holds], basis])
        chains.append([name, setup["logic"], setup["chain"]])
        paths.append([name, f"``{setup['start']}``", f"``{setup['end']}``"])
        negative += [f"{name} setup at {label(grade)} {setups[grade]['slack_ps']:.1f} ps" for grade in grades
                     if setups[grade]["slack_ps"] < 0]
        negative += [f"{name} hold {corner} {hold:.1f} ps" for corner, hold in zip(corners, holds) if hold < 0]

    stations = []
    for station in dict.fromkeys(station for segment in SEGMENTS for station in (segment.start, segment.end)):
        if station.ports:
            names = [f"``{name}``" for name in station.ports]
            if len(names) > 3:
                names = [names[0], names[1], "...", names[-1]]
            stations.append([station.name, "top ports", top, ", ".join(names)])
            continue
        module = station.module or partitions.get(station.path, "")
        if station.macro:
            contents = station.macro
        elif station.prefixes == ("",):
            contents = "every register"
        else:
            contents = ", ".join(f"{prefix}*" for prefix in station.prefixes)
        stations.append([station.name, f"``{station.path}``", module, contents])

    # Inputs, each with its time and checksum
    inputs = [["Netlist", level, netlist, stamp(netlist)]
              for level, netlist in zip(arguments.levels, arguments.netlists)]
    inputs += [["DEF", level, definition, stamp(definition)] for level, definition in definitions.items()]
    inputs += [[f"SDC, {grade} MHz", top, sdcs[grade], stamp(sdcs[grade])] for grade in grades]
    inputs += [["Liberty", Path(library).stem, library, stamp(library)] for library in arguments.macro_libs]
    sessions = []
    for grade in grades:
        sessions.append((grade, setup_corner, setup_summaries[grade]))
        sessions += [(grade, corner, hold_summaries[f"{grade}:{corner}"]) for corner in corners
                     if corner != setup_corner]
    for grade, corner, summary in sessions:
        for entry in summary["parasitics"].split(", "):
            path, spef, kind = entry.split()
            inputs.append([f"SPEF {corner}, {grade} MHz", f"{path} ({kind})", spef, stamp(spef)])
    commit = revision(arguments.revision_paths)
    folders = pairs(arguments.layouts, "LEVEL")
    conditions = [["Stage", setup_summary["stage"]],
                  ["Commit", commit],
                  *[[f"Layout of {level}", layout_sources(folder, commit.split(",")[0])]
                    for level, folder in folders.items()],
                  *[[f"Grade {grade} MHz", f"``{setup_summaries[grade]['sdc']}``, clk at {label(grade)}, clocks "
                     f"{setup_summaries[grade]['clocks']}"] for grade in grades],
                  ["Setup", f"{setup_corner}, functional mode, at {' and '.join(label(grade) for grade in grades)}"],
                  ["Hold", f"{' and '.join(corners)}, functional mode, at {label(reference)}"]]
    skipped = sorted({tuple(note.split(" ", 1)) for _, _, summary in sessions
                      for note in summary["parasitics_notes"].split("; ") if note})
    skipped = [list(note) for note in skipped]

    if estimates:
        basis_note = [" and ".join(f"``{name}``" for name in sorted(estimates)) + " have a typical timing view",
                      "only, derated by 10%, so a figure whose worst path passes one of them is",
                      "an estimate, as the last column marks."]
    else:
        basis_note = ["No worst path passes an SRAM with a typical view only."]

    hold_columns = [f"Hold {corner}" for corner in corners]
    setup_columns = [f"Setup {setup_corner}, {label(grade)}" for grade in grades]
    other_grades = [grade for grade in grades if grade != reference]
    if not other_grades:
        grade_note = []
    elif hold_moved:
        grade_note = ["The hold slack at the other period differs from the one listed for the",
                      "segments below, in ps.", "",
                      *table(["Segment", "Corner", f"Hold, {label(reference)}", "Period", "Hold"], hold_moved), ""]
    else:
        grade_note = [f"The hold slack of every segment is the same at {' and '.join(label(g) for g in grades)}.",
                      ""]
    if moved:
        grade_note += ["At the other period the worst setup path of the segments below starts",
                       "or ends at other pins, listed here.", "",
                       *table(["Segment", "Period", "Startpoint", "Endpoint"], moved), ""]
    lines = [
        "..",
        "   " + "=" * 76,
        "   bus_plan.rst: fill bus and return lane plan, generated",
        "   " + "=" * 76,
        "",
        "=====================",
        "Allanite-PWE Bus Plan",
        "=====================",
        "",
        ".. sectnum::",
        "   :suffix: .",
        "",
        "This page is generated by ``checks/bus_plan.py`` with ``make bus-plan``, from",
        "the flat timing sessions of both levels and the routing of each level. It is",
        "written afresh at every run, so the generator is edited, never this page.",
        "",
        "Both speed grades are signed off on the same layouts, built once at 833 ps.",
        "The setup slack of each segment is given at the period of each grade here,",
        "from the flat functional sessions that read the grade's constraints:",
        " and ".join(f"``{sdcs[grade]}`` at {label(grade)}" for grade in grades) + ".",
        "",
        "",
        "Segments",
        "========",
        "",
        "The fill bus carries one 512-bit beat a cycle from the prefetcher to the four",
        "slices, and each slice's return lane carries its credit strobes and OPEN",
        "messages back to the prefetcher. Every segment runs from one register",
        "station to the next within one cycle of the core clock. Slices 1 to 3 are",
        "reached through the slices west of them, and station ST2 in the channel",
        "between slices 1 and 2 splits the longest runs. The packet buffer, handler",
        "and ring ports reach their registers through the top's port buffers, and",
        "the hub's resets, status and settings join it to every partition. The",
        "segments are listed below.",
        "",
        *table(["Segment", "Path"], [[name, text] for name, text in DESCRIPTIONS.items()]),
        "",
        "Run",
        "===",
        "",
        "The figures of this page come from the run whose conditions are listed",
        "below. The row of each layout compares the checksums of the sources that",
        "its stage stamps record with the commits of the checkout, and names the",
        "newest commit whose files equal all of them.",
        "",
        *table(["Condition", "Value"], conditions),
        "",
        "Its inputs are listed below with their modification time (UTC) and the",
        "first digits of their SHA-256 checksum.",
        "",
        *table(["Input", "Level", "File", "Time, checksum"], inputs),
        "",
        *(["The extractions below were looked for and not read.", "",
           *table(["File", "Reason"], skipped), ""] if skipped else []),
        "Results",
        "=======",
        "",
        "Each segment is listed below for each of its destinations, with its worst",
        f"setup path at {label(reference)}. Feedthroughs are the slices that this path crosses, and",
        "repeaters are the buffers and inverters on it. Layers are those on which",
        "the path's nets are routed, at the top and inside the partitions. Setup",
        f"slack at {setup_corner} at each grade's period and hold slack at {' and '.join(corners)} are in ps,",
        "each the worst of the segment's paths at that corner. A path to a port",
        "ends at the top's port budget.",
        *basis_note,
        "",
        *table(["Segment", "To", "Feedthroughs", "Repeaters", "Layers, top", "Layers, partitions",
                *setup_columns, *hold_columns, "Basis"], rows),
        "",
        *grade_note,
        "Repeater chains",
        "===============",
        "",
        "The repeaters of each segment's worst setup path are listed below in path",
        "order and grouped by the level that holds them, with cell names shortened",
        "by ``_ASAP7_75t``. Logic cells on the path are counted apart.",
        "",
        *table(["Segment", "Logic cells", "Repeaters in path order"], chains),
        "",
        "Stations",
        "========",
        "",
        "The stations are found by the register names that their RTL modules assign,",
        "under the instance paths listed below.",
        "",
        *table(["Station", "Instances", "Module", "Registers or macro"], stations),
        "",
        "Worst paths",
        "===========",
        "",
        "The worst setup path of each segment starts and ends at the pins below.",
        "",
        *table(["Segment", "Startpoint", "Endpoint"], paths),
        "",
    ]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    for index, grade in enumerate(grades):
        worst = min(rows, key=lambda row: float(row[6 + index]))
        print(f"bus-plan: {len(rows)} segments in {out}, worst setup at {label(grade)} {worst[6 + index]} ps "
              f"({worst[0]} {worst[1]})")
    if negative:
        print("bus-plan: negative slack on " + "; ".join(negative))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    segments = commands.add_parser("segments")
    segments.add_argument("--rtl", required=True)
    segments.add_argument("--top-netlist", required=True)
    segments.add_argument("--partition-netlists", nargs="+", required=True)
    segments.add_argument("--out", required=True)
    segments.set_defaults(run=write_segments)

    document = commands.add_parser("write")
    document.add_argument("--top-netlist", required=True)
    document.add_argument("--partition-netlists", nargs="+", required=True)
    document.add_argument("--netlists", nargs="+", required=True)
    document.add_argument("--levels", nargs="+", required=True, help="level of each netlist, in order")
    document.add_argument("--defs", nargs="+", required=True, metavar="LEVEL=DEF")
    document.add_argument("--grades", nargs="+", required=True, metavar="GRADE=PERIOD",
                          help="speed grades with their clk period in ps, the layouts' own first")
    document.add_argument("--setup-folders", nargs="+", required=True, metavar="GRADE=FOLDER")
    document.add_argument("--hold-folders", nargs="+", required=True, metavar="GRADE:CORNER=FOLDER")
    document.add_argument("--setup-summaries", nargs="+", required=True, metavar="GRADE=JSON")
    document.add_argument("--hold-summaries", nargs="+", required=True, metavar="GRADE:CORNER=JSON")
    document.add_argument("--layouts", nargs="+", required=True, metavar="LEVEL=FOLDER",
                          help="folders whose layout stamps name the sources of each level")
    document.add_argument("--sdc", nargs="+", required=True, metavar="GRADE=SDC")
    document.add_argument("--typical-macros", nargs="+", required=True)
    document.add_argument("--macro-libs", nargs="+", required=True)
    document.add_argument("--revision-paths", nargs="+", required=True,
                          help="files whose local changes the commit line reports")
    document.add_argument("--out", required=True)
    document.set_defaults(run=write_document)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
