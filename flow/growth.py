#!/usr/bin/env python3
# ============================================================================
# growth.py: cells added after global placement, by class
# ============================================================================

import argparse
import collections
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
NET = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Instance name prefixes of the layout tool's own insertions
KINDS = [
    ("hold", re.compile(r"^hold\d")),
    ("tree", re.compile(r"^(clkbuf|clock_|cts_|trunk_|clkload)")),
    ("port", re.compile(r"^(port_buffer|input\d|output\d)")),
    ("repair", re.compile(r"^(rebuffer|split|remap|load_slew|max_cap|max_length|wire\d|gate_clone|sizeup|fanout)")),
    ("scan", re.compile(r"^(scan_|chain_|lockup)")),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        raise SystemExit(f"growth: no {name} section")
    return text[start:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    masters = dict(COMPONENT.findall(section(text, "COMPONENTS")))
    nets = {}
    for match in NET.finditer(section(text, "NETS")):
        nets[match.group(1)] = CONNECTION.findall(match.group(2))
    return masters, nets


def kind_of(name):
    leaf = name.split("/")[-1].lstrip("\\")
    for kind, pattern in KINDS:
        if pattern.search(leaf):
            return kind
    return "other"


def sink_class(master, pin):
    if master == "PIN":
        return "output port"
    if master.startswith(("fakeram", "fakeregfile")):
        return "SRAM " + pin.split("[")[0]
    if master.startswith(("SDF", "DFF")):
        return "scan input" if pin == "SI" else "register"
    return "logic"


def hold_classes(masters, nets, added):
    # Each hold chain is classed by what its last buffer drives and by what
    # drives its first one
    driven_by = {}
    loads_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in added and kind_of(instance) == "hold":
                if pin == "Y":
                    driven_by[instance] = net
    for net, connections in nets.items():
        loads_of[net] = connections
    input_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin == "A":
                input_net.setdefault(instance, net)

    def chain(net, seen):
        buffers, ends = 0, []
        for instance, pin in loads_of.get(net, []):
            if instance in driven_by and pin == "A" and instance not in seen:
                seen.add(instance)
                more, more_ends = chain(driven_by[instance], seen)
                buffers += 1 + more
                ends += more_ends
            elif not (instance in driven_by and pin == "Y"):
                ends.append((masters.get(instance, "PIN"), pin, instance))
        return buffers, ends

    counts = collections.Counter()
    for instance in driven_by:
        head_net = input_net.get(instance)
        if head_net is None:
            raise SystemExit(f"growth: hold cell {instance} has no input net")
        if any(other in driven_by and pin == "Y" for other, pin in loads_of[head_net]):
            continue
        source = "logic"
        for other, pin in loads_of[head_net]:
            master = masters.get(other, "")
            if other == "PIN":
                source = "input port"
            elif master.startswith(("SDF", "DFF")) and pin in ("Q", "QN"):
                source = "register"
            elif master.startswith(("fakeram", "fakeregfile")):
                source = "SRAM output"
            elif pin == "Y" and any(instance == "PIN" for instance, _ in loads_of.get(input_net.get(other), [])):
                source = "input port"
        buffers, ends = chain(driven_by[instance], {instance})
        buffers += 1
        classes = collections.Counter(sink_class(master, pin) for master, pin, _ in ends)
        sink = classes.most_common(1)[0][0] if classes else "none"
        if sink == "logic":
            for master, pin, other in ends:
                if other in added and kind_of(other) == "port":
                    sink = "output port"
        counts[(source, sink)] += buffers
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--routed", required=True, help="DEF of the routed design")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    placed, _ = read_def(arguments.placed)
    routed, nets = read_def(arguments.routed)
    missing = sorted({master for master in routed.values() if master not in sizes})
    if missing:
        raise SystemExit("growth: no size for " + " ".join(missing[:8]))

    def content(masters):
        return sum(sizes[master] for master in masters.values() if not FILL.match(master))

    added = {name: master for name, master in routed.items() if name not in placed and not FILL.match(master)}
    removed = {name: master for name, master in placed.items() if name not in routed}
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for name, master in added.items():
        entry = by_kind[kind_of(name)]
        entry[0] += 1
        entry[1] += sizes[master]

    placed_area, routed_area = content(placed), content(routed)
    print(f"content placed {placed_area:.1f} um2, routed {routed_area:.1f} um2, "
          f"growth {routed_area - placed_area:.1f} um2 ({routed_area / placed_area:.4f})")
    print(f"{'kind':10s} {'cells':>7s} {'area um2':>9s}")
    for kind, (count, area) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"{kind:10s} {count:7d} {area:9.1f}")
    print(f"{'removed':10s} {len(removed):7d} {-sum(sizes.get(m, 0.0) for m in removed.values()):9.1f}")
    print("hold cells by the class of path they pad, from source to sink")
    for (source, sink), count in sorted(hold_classes(routed, nets, added).items(),
                                        key=lambda item: -item[1]):
        print(f"  {source:12s} -> {sink:20s} {count:6d}")


if __name__ == "__main__":
    sys.exit(main())
