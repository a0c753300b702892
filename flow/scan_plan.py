# ============================================================================
# scan_plan.py: scan chain partition and order by placement
# ============================================================================

import argparse
import csv
import fnmatch
import itertools
import json
import os
import sys


# ----------------------------------------------------------------------------
# Units: a flop, or a synchronizer's two stages kept together
# ----------------------------------------------------------------------------
class Unit:
    def __init__(self, flops):
        self.flops = flops
        self.x = flops[0]["x"]
        self.y = flops[0]["y"]
        self.clock = flops[0]["clock"]
        self.weight = len(flops)

    @property
    def exit(self):
        return self.flops[-1]["x"], self.flops[-1]["y"]


def make_units(flops, first_pattern, first_word, second_word):
    """Each synchronizer's first stage is followed by its own second stage, so
    that no chain ends on a first stage and no first stage feeds a stranger."""
    by_name = {flop["name"]: flop for flop in flops}
    taken = set()
    units = []
    for flop in flops:
        if flop["name"] in taken:
            continue
        if first_pattern and fnmatch.fnmatchcase(flop["name"], first_pattern):
            partner = by_name.get(flop["name"].replace(first_word, second_word, 1))
            if partner is None or partner["clock"] != flop["clock"]:
                raise SystemExit(f"scan plan: synchronizer stage {flop['name']} has no second stage "
                                 f"on its clock")
            taken.update((flop["name"], partner["name"]))
            units.append(Unit([flop, partner]))
        else:
            taken.add(flop["name"])
            units.append(Unit([flop]))
    return units


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Partition: recursive bisection into groups of equal flop counts
# ----------------------------------------------------------------------------
def bisect(units, count):
    if count == 1:
        return [units]
    low = count // 2
    xs = [unit.x for unit in units]
    ys = [unit.y for unit in units]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    units = sorted(units, key=lambda unit: (unit.x, unit.y) if axis == 0 else (unit.y, unit.x))
    total = sum(unit.weight for unit in units)
    target = total * low / count
    taken = 0
    cut = 0
    while cut < len(units) and taken + units[cut].weight / 2 <= target:
        taken += units[cut].weight
        cut += 1
    return bisect(units[:cut], low) + bisect(units[cut:], count - low)


def centroid(units):
    return (sum(unit.x for unit in units) / len(units), sum(unit.y for unit in units) / len(units))


def assign_ports(groups, ports):
    """Groups to chain port pairs at least total distance; exact up to eight."""
    places = [((ports[pair[0]][0] + ports[pair[1]][0]) / 2, (ports[pair[0]][1] + ports[pair[1]][1]) / 2)
              for pair in ports["pairs"]]
    centres = [centroid(group) for group in groups]
    if len(groups) <= 8:
        best = min(itertools.permutations(range(len(groups))),
                   key=lambda order: sum(distance(centres[group], places[slot])
                                         for slot, group in enumerate(order)))
        return {slot: groups[group] for slot, group in enumerate(best)}
    order = sorted(range(len(groups)), key=lambda group: centres[group])
    slots = sorted(range(len(places)), key=lambda slot: places[slot])
    return {slot: groups[group] for slot, group in zip(slots, order)}


# ----------------------------------------------------------------------------
# Order: nearest neighbour from the scan input, then 2-opt with fixed ends
# ----------------------------------------------------------------------------
def order_units(units, start, end, passes=30, neighbours=12):
    if len(units) <= 1:
        return list(units)
    points = [start] + [(unit.x, unit.y) for unit in units] + [end]
    free = set(range(1, len(points) - 1))
    path = [0]
    while free:
        here = points[path[-1]]
        nearest = min(free, key=lambda index: distance(here, points[index]))
        free.remove(nearest)
        path.append(nearest)
    path.append(len(points) - 1)

    near = {}
    for index in range(1, len(points) - 1):
        near[index] = sorted((other for other in range(1, len(points) - 1) if other != index),
                             key=lambda other: distance(points[index], points[other]))[:neighbours]
    for _ in range(passes):
        improved = False
        position = {node: place for place, node in enumerate(path)}
        for i in range(len(path) - 2):
            a, b = path[i], path[i + 1]
            for c in near.get(a, []):
                j = position[c]
                if j <= i + 1 or j >= len(path) - 1:
                    continue
                d = path[j + 1]
                gain = (distance(points[a], points[b]) + distance(points[c], points[d])
                        - distance(points[a], points[c]) - distance(points[b], points[d]))
                if gain > 1e-9:
                    path[i + 1:j + 1] = reversed(path[i + 1:j + 1])
                    position = {node: place for place, node in enumerate(path)}
                    improved = True
                    break
        if not improved:
            break
    return [units[node - 1] for node in path[1:-1]]


def wire_length(units, start, end):
    points = [start] + [(flop["x"], flop["y"]) for unit in units for flop in unit.flops] + [end]
    return sum(distance(points[index], points[index + 1]) for index in range(len(points) - 1))


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def allocate(counts, chains):
    """Chains to clocks in proportion to their flops, at least one each."""
    total = sum(counts.values())
    shares = {clock: max(1, int(chains * count / total)) for clock, count in counts.items()}
    while sum(shares.values()) < chains:
        clock = max(counts, key=lambda name: counts[name] / shares[name])
        shares[clock] += 1
    while sum(shares.values()) > chains:
        clock = max((name for name in shares if shares[name] > 1), key=lambda name: shares[name] / counts[name])
        shares[clock] -= 1
    return shares


def ends_chain(unit, end_patterns):
    flop = unit.flops[0]
    return len(unit.flops) == 1 and flop.get("reset", True) and \
        any(fnmatch.fnmatchcase(flop["name"], pattern) for pattern in end_patterns)


def rebalance(slots, end_patterns):
    """Chains of one clock within one flop of each other. Bisection cuts at
    whole units, and each chain that took a register to end it from another
    grew by one, which left the prefetcher's chains 533 to 537 flops long.
    The longest chain gives the shortest, one flop at a time, the flop that
    lies nearest to one of the shortest's, and keeps a register that may end
    it."""
    by_clock = {}
    for slot, group in slots.items():
        clocks = {unit.clock for unit in group}
        if len(clocks) == 1:
            by_clock.setdefault(clocks.pop(), []).append(slot)
    for clock, members in sorted(by_clock.items()):
        while len(members) > 1:
            lengths = {slot: sum(unit.weight for unit in slots[slot]) for slot in members}
            longest = max(members, key=lambda slot: (lengths[slot], -slot))
            shortest = min(members, key=lambda slot: (lengths[slot], slot))
            if lengths[longest] - lengths[shortest] <= 1:
                break
            ends = sum(ends_chain(unit, end_patterns) for unit in slots[longest])
            movable = [unit for unit in slots[longest] if unit.weight == 1
                       and not (ends == 1 and ends_chain(unit, end_patterns))]
            if not movable:
                raise SystemExit(f"scan plan: no flop of chain slot {longest} on {clock} may move")
            unit = min(movable, key=lambda unit: min(distance((unit.x, unit.y), (other.x, other.y))
                                                     for other in slots[shortest]))
            slots[longest].remove(unit)
            slots[shortest].append(unit)


def plan(query, mix_clocks, first_pattern, first_word, second_word, end_patterns):
    flops = query["flops"]
    indices = query["chains"]
    ports = {name: tuple(place) for name, place in query["ports"].items()}
    ports["pairs"] = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in indices]
    for pair in ports["pairs"]:
        for name in pair:
            if name not in ports:
                raise SystemExit(f"scan plan: no port {name}")
    units = make_units(flops, first_pattern, first_word, second_word)
    counts = {}
    for unit in units:
        counts[unit.clock] = counts.get(unit.clock, 0) + unit.weight

    if mix_clocks or len(counts) == 1:
        groups = bisect(units, len(indices))
    else:
        if len(counts) > len(indices):
            raise SystemExit(f"scan plan: {len(counts)} clocks for {len(indices)} chains; "
                             "mixing clocks needs lockup latches")
        groups = []
        for clock, share in sorted(allocate(counts, len(indices)).items()):
            groups += bisect([unit for unit in units if unit.clock == clock], share)
    slots = assign_ports(groups, ports)

    # A chain without a register that may end it takes the nearest one on
    # its clock from the chain that has the most
    for slot, group in sorted(slots.items()):
        clock = max({unit.clock for unit in group}, key=lambda name: sum(
            unit.weight for unit in group if unit.clock == name))
        if any(ends_chain(unit, end_patterns) for unit in group if unit.clock == clock):
            continue
        scan_out = ports[ports["pairs"][slot][1]]
        donors = [(other, unit) for other, members in slots.items() if other != slot
                  for unit in members if unit.clock == clock and ends_chain(unit, end_patterns)
                  and sum(ends_chain(member, end_patterns) for member in members) > 1]
        if not donors:
            raise SystemExit(f"scan plan: no register on {clock} that may end chain {indices[slot]}")
        other, unit = min(donors, key=lambda pair: distance((pair[1].x, pair[1].y), scan_out))
        slots[other].remove(unit)
        group.append(unit)

    rebalance(slots, end_patterns)

    chains = []
    for slot, group in sorted(slots.items()):
        index = indices[slot]
        scan_in, scan_out = ports["pairs"][slot]
        # Clocks in turn, the largest first, so a chain changes clock at most
        # once per extra clock and each change takes one lockup latch
        clocks = sorted({unit.clock for unit in group},
                        key=lambda clock: -sum(unit.weight for unit in group if unit.clock == clock))
        ordered = []
        here = ports[scan_in]
        for number, clock in enumerate(clocks):
            members = [unit for unit in group if unit.clock == clock]
            if number < len(clocks) - 1:
                part = order_units(members, here, centroid(
                    [unit for unit in group if unit.clock == clocks[number + 1]]))
            else:
                # The chain ends on a register with a reset, the one nearest its
                # output, so that the scan output is known once reset is done
                ends = [unit for unit in members if ends_chain(unit, end_patterns)]
                if not ends:
                    raise SystemExit(f"scan plan: chain {index} on {clock} holds no register "
                                     f"that may end it ({' '.join(end_patterns)})")
                last = min(ends, key=lambda unit: distance((unit.x, unit.y), ports[scan_out]))
                part = order_units([unit for unit in members if unit is not last], here,
                                   (last.x, last.y)) + [last]
            ordered += part
            here = part[-1].exit
        cells = [flop["name"] for unit in ordered for flop in unit.flops]
        lockups = [place for place in range(1, len(cells))
                   if ordered_clock(ordered, place - 1) != ordered_clock(ordered, place)]
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out,
                       "clocks": clocks, "cells": cells, "lockups": lockups,
                       "wire_um": round(wire_length(ordered, ports[scan_in], ports[scan_out]), 1)})
    return chains


def ordered_clock(units, place):
    count = 0
    for unit in units:
        if place < count + unit.weight:
            return unit.clock
        count += unit.weight
    raise IndexError(place)


# ----------------------------------------------------------------------------
# Chain table for the shift simulation
# ----------------------------------------------------------------------------
FIELDS = ["chain", "scan_in", "scan_out", "level", "clocks", "flops", "lockups", "inversions", "output"]


def chain_rows(chains, design):
    rows = []
    for chain in chains:
        # Every scan flop shifts its scan input out on QN
        inversions = len(chain["cells"])
        rows.append({"chain": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                     "level": design, "clocks": " ".join(chain["clocks"]), "flops": len(chain["cells"]),
                     "lockups": len(chain["lockups"]), "inversions": inversions,
                     "output": "inverted" if inversions % 2 else "true"})
    return rows


def block_rows(query, blocks_dir):
    """Chains that pass a partition, from that partition's own table."""
    rows = []
    for link in query.get("through", []):
        table = os.path.join(blocks_dir, link["master"], "scan_chains.tsv")
        if not os.path.isfile(table):
            raise SystemExit(f"scan plan: {table} is missing, needed for {link['port']}")
        with open(table) as handle:
            entries = {row["scan_in"]: row for row in csv.DictReader(handle, delimiter="\t")}
        row = entries.get(link["pin"])
        if row is None:
            raise SystemExit(f"scan plan: {table} has no chain from {link['pin']}")
        index = int(link["port"].split("[")[1].rstrip("]"))
        inversions = int(row["inversions"]) + int(link.get("inversions", 0))
        rows.append({"chain": index, "scan_in": link["port"], "scan_out": f"scan_out[{index}]",
                     "level": f"{link['instance']} {link['master']} {row['chain']}",
                     "clocks": row["clocks"], "flops": row["flops"], "lockups": row["lockups"],
                     "inversions": inversions, "output": "inverted" if inversions % 2 else "true"})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--blocks-dir")
    parser.add_argument("--mix-clocks", type=int, default=0)
    parser.add_argument("--sync-first", default="")
    parser.add_argument("--sync-words", default="stage1 stage2")
    parser.add_argument("--end-flops", required=True, help="name patterns of registers that may end a chain")
    arguments = parser.parse_args()

    with open(arguments.query) as handle:
        query = json.load(handle)
    first_word, second_word = arguments.sync_words.split()
    chains = plan(query, arguments.mix_clocks, arguments.sync_first, first_word, second_word,
                  arguments.end_flops.split())

    rows = chain_rows(chains, query["design"])
    if arguments.blocks_dir:
        rows += block_rows(query, arguments.blocks_dir)
    rows.sort(key=lambda row: int(row["chain"]))
    with open(arguments.plan, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']}\n")
            for place, cell in enumerate(chain["cells"]):
                if place in chain["lockups"]:
                    handle.write("lockup\n")
                handle.write(f"cell {cell}\n")
    with open(arguments.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    lengths = [len(chain["cells"]) for chain in chains]
    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['cells'])} flops on {' '.join(chain['clocks'])}, "
              f"{len(chain['lockups'])} lockups, {chain['wire_um']} um")
    print(f"scan plan: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    sys.exit(main())
