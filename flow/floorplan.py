# ============================================================================
# floorplan.py: outline, macro and pin plan of each level
# ============================================================================

import argparse
import fnmatch
import json
import math
import os
import re

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
# Partition origins on this grid keep every track of M3 to M7 aligned
ORIGIN_GRID_X = 0.576
ORIGIN_GRID_Y = 0.192
EPSILON = 1e-6


# ----------------------------------------------------------------------------
# Grid helpers
# ----------------------------------------------------------------------------
def snap_up(value, grid):
    return math.ceil(value / grid - EPSILON) * grid


def snap_down(value, grid):
    return math.floor(value / grid + EPSILON) * grid


def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(M\d)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match and match.group(1) not in tracks:
                layer = match.group(1)
                tracks[layer] = {"x": (float(match.group(2)), float(match.group(3))),
                                 "y": (float(match.group(4)), float(match.group(5)))}
    return tracks


class Tracks:
    def __init__(self, table):
        self.table = table

    def positions(self, layer, axis, low, high, step=1):
        offset, pitch = self.table[layer][axis]
        first = math.ceil((low - offset) / pitch - EPSILON)
        last = math.floor((high - offset) / pitch + EPSILON)
        return [round(offset + index * pitch, 4) for index in range(first, last + 1, step)]

    def nearest(self, layer, axis, value):
        offset, pitch = self.table[layer][axis]
        return round(offset + round((value - offset) / pitch) * pitch, 4)


# ----------------------------------------------------------------------------
# Power straps, which pins must keep clear of
# ----------------------------------------------------------------------------
def strap_bands(config, layer, extent):
    width = float(config[f"PDN_{layer}_WIDTH"])
    spacing = float(config[f"PDN_{layer}_SPACING"])
    pitch = float(config[f"PDN_{layer}_PITCH"])
    offset = float(config[f"PDN_{layer}_OFFSET"])
    clearance = float(config["PIN_STRAP_CLEARANCE"])
    bands = []
    start = offset
    while start < extent:
        bands.append((start - clearance, start + 2 * width + spacing + clearance))
        start += pitch
    return bands


def clear_of(value, bands, half_width=0.03):
    return all(value + half_width <= low or value - half_width >= high for low, high in bands)


# ----------------------------------------------------------------------------
# Macro pins on tracks
# ----------------------------------------------------------------------------
HORIZONTAL_LAYERS = ("M2", "M4", "M6")


def track_shift(master, orientation, height, y, tracks, upward=False):
    """Move in y that puts the macro's pins on the tracks of their layer. The
    router finds no access to a pin between two tracks."""
    pins = [pin for pin in master["pins"].values() if pin[0] in HORIZONTAL_LAYERS]
    if not pins:
        return 0.0
    layer, _, pin_y = pins[0]
    if orientation in ("R180", "MX"):
        pin_y = height - pin_y
    offset, pitch = tracks.table[layer]["y"]
    shift = (offset - (y + pin_y)) % pitch
    if shift > pitch - EPSILON:
        shift = 0.0
    if not upward and shift > pitch / 2:
        shift -= pitch
    return round(shift, 4)


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
def bit_key(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def matches(name, patterns):
    base = bit_key(name)[0]
    return any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern)
               for pattern in patterns.split())


def side_of(name, config):
    sides = [side for side in ("WEST", "EAST", "NORTH", "SOUTH")
             if matches(name, config.get(f"PIN_{side}", ""))]
    return sides[0] if sides else None


def ordered(names, fields):
    rank = {field: index for index, field in enumerate(fields)}

    def key(name):
        base, index = bit_key(name)
        return (rank.get(base, len(rank)), base, index)
    return sorted(names, key=key)


def spread(count, low, high, slots):
    """Pick count slots from the sorted list, evenly over [low, high]."""
    usable = [slot for slot in slots if low <= slot <= high]
    if len(usable) < count:
        raise SystemExit(f"only {len(usable)} pin places for {count} pins in {low:.2f}..{high:.2f}")
    if count == 0:
        return []
    step = len(usable) / count
    return [usable[int(step * index + step / 2)] for index in range(count)]


# ----------------------------------------------------------------------------
# Plan output
# ----------------------------------------------------------------------------
class Plan:
    def __init__(self, design):
        self.design = design
        self.lines = []
        self.summary = {"design": design, "macros": [], "pins": {}, "blockages": []}

    def outline(self, width, height):
        self.summary["die"] = [0.0, 0.0, round(width, 4), round(height, 4)]
        self.summary["core"] = self.summary["die"]
        self.lines += ["", "# Outline",
                       f"initialize_floorplan -die_area {{0 0 {width:.4f} {height:.4f}}} "
                       f"-core_area {{0 0 {width:.4f} {height:.4f}}} -site asap7sc7p5t",
                       "source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl"]

    def macro(self, name, x, y, orientation, width, height, role):
        self.summary["macros"].append({"name": name, "x": round(x, 4), "y": round(y, 4),
                                       "orient": orientation, "width": width, "height": height,
                                       "role": role})
        self.lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.4f} {y:.4f}}} "
                          f"-orientation {orientation} -exact")

    def pin(self, name, layer, x, y, side):
        self.summary["pins"][name] = {"layer": layer, "x": round(x, 4), "y": round(y, 4), "side": side}
        # Given on the edge, the pin's centre would leave half its shape outside
        self.lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                          "-force_to_die_boundary")

    def blockage(self, box, reason):
        self.summary["blockages"].append({"box": [round(v, 4) for v in box], "reason": reason})
        self.lines.append("odb::dbBlockage_create [ord::get_db_block] " + " ".join(
            str(int(round(v * 1000))) for v in box))

    def cell_region(self, name, box, prefix):
        self.summary.setdefault("regions", []).append({"name": name, "box": [round(v, 4) for v in box],
                                                       "cells": prefix})
        self.lines.append(f"flow_cell_region {name} {{{prefix}}} " + " ".join(
            str(int(round(v * 1000))) for v in box))

    def region(self, name, box, prefix):
        self.summary.setdefault("regions", []).append({"name": name, "box": [round(v, 4) for v in box],
                                                       "instances": prefix})
        self.lines.append(f"flow_region {name} {{{prefix}}} " + " ".join(
            str(int(round(v * 1000))) for v in box))

    def write(self, tcl_path, json_path):
        with open(tcl_path, "w") as handle:
            handle.write("# floorplan plan of " + self.design + ", written by flow/floorplan.py\n")
            handle.write("\n".join(self.lines) + "\n")
        with open(json_path, "w") as handle:
            json.dump(self.summary, handle, indent=1, sort_keys=True)


# ----------------------------------------------------------------------------
# Window slice
# ----------------------------------------------------------------------------
FILL_FIELDS = ["valid", "sel", "core", "half", "beat", "last", "epoch", "poison", "data"]
RETURN_FIELDS = ["credit", "valid", "core", "epoch", "addr", "beats"]
HANDLER_FIELDS = ["cmd_valid", "cmd_ready", "cmd_data", "ld_valid", "ld_error", "ld_data"]


def sram_roles(query, config):
    core_pattern = re.compile(config["FP_SRAM_CORE_PATTERN"])
    odd_pattern = re.compile(config["FP_SRAM_ODD_PATTERN"])
    roles = {}
    for macro in query["macros"]:
        if macro["master"] != config["FP_SRAM_MASTER"]:
            raise SystemExit(f"unexpected macro {macro['name']} ({macro['master']})")
        core = core_pattern.search(macro["name"])
        if not core:
            raise SystemExit(f"no core index in SRAM name {macro['name']}")
        bank = "odd" if odd_pattern.search(macro["name"]) else "even"
        key = (int(core.group(1)), bank)
        if key in roles:
            raise SystemExit(f"two SRAMs for core {key[0]} {bank}: {roles[key]['name']}, {macro['name']}")
        roles[key] = macro
    expected = {(core, bank) for core in range(4) for bank in ("even", "odd")}
    if set(roles) != expected:
        raise SystemExit("SRAMs found for " + str(sorted(roles)) + ", expected one per core and bank")
    return roles


def spine_slots(tracks, config, low, high, height):
    layers = config["PIN_SPINE_LAYERS"].split()
    steps = [int(step) for step in config["PIN_SPINE_TRACKS"].split()]
    slots = {}
    for layer, step in zip(layers, steps):
        places = tracks.positions(layer, "y", low, high, step)
        if f"PDN_{layer}_PITCH" in config:
            bands = strap_bands(config, layer, height)
            places = [place for place in places if clear_of(place, bands)]
        slots[layer] = places
    return slots


def share_slots(names, slots, centre):
    """Pins in order onto the slots nearest the centre, each layer taking its share."""
    capacity = sum(len(places) for places in slots.values())
    if capacity < len(names):
        return None
    counts = {layer: len(places) * len(names) // capacity for layer, places in slots.items()}
    for layer in sorted(slots, key=lambda layer: -len(slots[layer])):
        if sum(counts.values()) < len(names) and counts[layer] < len(slots[layer]):
            counts[layer] += 1
    chosen = sorted((y, layer) for layer, places in slots.items()
                    for y in take_centered(places, counts[layer], centre))
    return list(zip(names, chosen))


def take_centered(places, count, centre):
    if len(places) < count:
        raise SystemExit(f"{len(places)} pin places for {count} pins")
    nearest = min(range(len(places)), key=lambda index: abs(places[index] - centre))
    start = max(0, min(len(places) - count, nearest - count // 2))
    return places[start:start + count]


def plan_slice(query, config, tracks):
    plan = Plan(query["design"])
    roles = sram_roles(query, config)
    sram_width = roles[(0, "even")]["width"]
    sram_height = roles[(0, "even")]["height"]
    channel = float(config["FP_ALIGNER_CHANNEL"])
    gap_middle = float(config["FP_MACRO_GAP_MIDDLE"])
    gap_edge = float(config["FP_MACRO_GAP_EDGE"])
    port_depth = float(config["FP_PORT_DEPTH"])
    halo = float(config["FP_MACRO_HALO"])

    # Width from the two pairs of each row
    pair_width = 2 * sram_width + channel
    width = snap_up(2 * pair_width + gap_middle + 2 * gap_edge, SITE_WIDTH)

    # Height from the utilization target, at least the two rows and the spine
    macro_area = sum(macro["width"] * macro["height"] for macro in query["macros"])
    routed_area = query["std_area_scan"] * float(config["FP_ROUTED_GROWTH"])
    utilization = float(config["FP_SIZE_UTILIZATION"])
    height_target = (macro_area + routed_area) / (utilization * width)
    height_least = 2 * (port_depth + sram_height) + float(config["FP_SPINE_MIN"])
    height = snap_up(max(height_target, height_least), ROW_HEIGHT)
    held = config.get("FP_HEIGHT", "")
    if held:
        height = float(held)

    # Grow the spine until both edges hold the fill and return pins
    ports = {port["name"]: port for port in query["ports"]}
    west = ordered([name for name in ports if side_of(name, config) == "WEST"],
                   [f"fill_in_{field}" for field in FILL_FIELDS] +
                   [f"ret_out_{field}" for field in RETURN_FIELDS])
    while True:
        spine_low = port_depth + sram_height + halo
        spine_high = height - port_depth - sram_height - halo
        slots = spine_slots(tracks, config, spine_low, spine_high, height)
        assignment = share_slots(west, slots, (spine_low + spine_high) / 2)
        if assignment:
            break
        if held:
            raise SystemExit(f"the held slice height of {held} um leaves too few spine slots for the edge pins")
        height = round(height + ROW_HEIGHT, 4)
    plan.outline(width, height)
    plan.summary["estimate"] = {"macro_area": round(macro_area, 1), "routed_area": round(routed_area, 1),
                                "utilization": round((macro_area + routed_area) / (width * height), 4),
                                "height_target": round(height_target, 2), "height_least": round(height_least, 2)}

    # SRAM pairs: even mirrored with pins east, aligner channel, odd with pins west.
    # Both rows turn their address end towards the spine.
    plan.lines += ["", "# Window SRAMs"]
    master = query["masters"][config["FP_SRAM_MASTER"]]
    north_y = height - port_depth - sram_height
    north_y += track_shift(master, "R180", sram_height, north_y, tracks)
    south_y = port_depth
    south_y += track_shift(master, "R0", sram_height, south_y, tracks)
    pair_x = [width / 2 - gap_middle / 2 - pair_width, width / 2 + gap_middle / 2]
    spans = {}
    for core in range(4):
        column = core % 2
        north = core < 2
        y = north_y if north else south_y
        # The odd SRAM is rounded outwards, so that the channel's rows keep
        # their least length on the site grid
        x_even = snap_down(pair_x[column], SITE_WIDTH)
        x_odd = snap_up(x_even + sram_width + channel, SITE_WIDTH)
        plan.macro(roles[(core, "even")]["name"], x_even, y, "R180" if north else "MY",
                   sram_width, sram_height, f"core{core}_even")
        plan.macro(roles[(core, "odd")]["name"], x_odd, y, "MX" if north else "R0",
                   sram_width, sram_height, f"core{core}_odd")
        spans[core] = (x_even, x_odd + sram_width)

    # Spine pins: fill and return buses at equal heights on both edges
    plan.summary["spine"] = [round(spine_low, 4), round(spine_high, 4)]
    spine = {}
    plan.lines += ["", "# Spine pins, west and east at equal heights"]
    for name, (y, layer) in assignment:
        spine[name] = (layer, y)
        plan.pin(name, layer, 0.0, y, "WEST")
        partner = partner_of(name)
        if partner in ports:
            plan.pin(partner, layer, width, y, "EAST")
    east = [name for name in ports if side_of(name, config) == "EAST"]
    unplaced = [name for name in east if name not in plan.summary["pins"]]
    if unplaced:
        raise SystemExit("east pins without a west partner: " + " ".join(unplaced[:8]))
    plan.summary["spine_pins"] = {name: [layer, y] for name, (layer, y) in spine.items()}

    # Handler pins beside their core, clock and control at the middle of the south edge
    edge_layer = config["PIN_EDGE_LAYER"]
    bands = strap_bands(config, edge_layer, width) if f"PDN_{edge_layer}_PITCH" in config else []
    places = [x for x in tracks.positions(edge_layer, "x", 0.5, width - 0.5) if clear_of(x, bands)]
    middle = float(config.get("PIN_MIDDLE_ZONE", "8.0"))
    plan.lines += ["", "# Handler pins"]
    for core in range(4):
        side = "NORTH" if core < 2 else "SOUTH"
        names = ordered([name for name in ports if name.startswith(f"core{core}_")],
                        [f"core{core}_{field}" for field in HANDLER_FIELDS])
        low, high = spans[core]
        if core % 2 == 0:
            high = min(high, width / 2 - middle)
        else:
            low = max(low, width / 2 + middle)
        y = height if side == "NORTH" else 0.0
        for name, x in zip(names, spread(len(names), low, high, places)):
            plan.pin(name, edge_layer, x, y, side)

    plan.lines += ["", "# Clock and control pins"]
    control = [name for name in ports if side_of(name, config) == "SOUTH"
               and name not in plan.summary["pins"]]
    place_control(plan, control, config, places, width / 2, 0.0, "SOUTH")
    check_all_placed(plan, ports)
    return plan


def partner_of(name):
    base, index = bit_key(name)
    for west, east in (("fill_in_", "fill_out_"), ("ret_out_", "ret_in_")):
        if base.startswith(west):
            base = east + base[len(west):]
            return f"{base}[{index}]" if index >= 0 else base
    return None


def place_control(plan, names, config, places, centre, y, side):
    clock = config.get("PIN_CLOCK", "")
    names = sorted(names, key=lambda name: (bit_key(name)[0], bit_key(name)[1]))
    by_distance = sorted(places, key=lambda x: (abs(x - centre), x))
    if clock in names:
        names.remove(clock)
        names.insert(0, clock)
    chosen = []
    for x in by_distance:
        # Two tracks between control pins
        if all(abs(x - other) >= 0.19 for other in chosen):
            chosen.append(x)
        if len(chosen) == len(names):
            break
    if len(chosen) < len(names):
        raise SystemExit(f"no room for {len(names)} control pins on the {side.lower()} edge")
    layer = config["PIN_EDGE_LAYER"]
    for name, x in zip(names, chosen):
        plan.pin(name, layer, x, y, side)


def check_all_placed(plan, ports):
    missing = [name for name in ports if name not in plan.summary["pins"]]
    if missing:
        raise SystemExit(f"{len(missing)} ports have no side: " + " ".join(missing[:10]))


# ----------------------------------------------------------------------------
# Prefetcher
# ----------------------------------------------------------------------------
def plan_prefetch(query, config, tracks, slice_plan):
    plan = Plan(query["design"])
    srams = [macro for macro in query["macros"] if macro["master"] == config["FP_SRAM_MASTER"]]
    if len(srams) != 8 or len(srams) != len(query["macros"]):
        raise SystemExit(f"expected 8 {config['FP_SRAM_MASTER']} macros, found {len(srams)}")
    order_pattern = re.compile(config["FP_SRAM_INDEX_PATTERN"])

    def index_of(macro):
        match = order_pattern.search(macro["name"])
        if not match:
            raise SystemExit(f"no staging index in {macro['name']}")
        return int(match.group(1))
    srams.sort(key=index_of)
    if [index_of(macro) for macro in srams] != list(range(8)):
        raise SystemExit("staging SRAM indices are not 0 to 7")
    sram_width = srams[0]["width"]
    sram_height = srams[0]["height"]
    halo = float(config["FP_MACRO_HALO"])
    # Row pieces are measured inside their end caps
    min_row = float(config["TAP_MIN_ROW"]) + float(config["FP_ROW_MARGIN"])

    # Height: the slice column less the hub
    hub = float(config["FP_HUB_HEIGHT"])
    slice_height = slice_plan["die"][3]
    height = slice_height - hub
    if abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-4:
        raise SystemExit(f"prefetcher height {height:.4f} is not a whole number of rows")

    # Width from the utilization target, at least three row bands of min_row
    macro_area = sum(macro["width"] * macro["height"] for macro in srams)
    routed_area = query["std_area_scan"] * float(config["FP_ROUTED_GROWTH"])
    utilization = float(config["FP_SIZE_UTILIZATION"])
    width_target = (macro_area + routed_area) / (utilization * height)
    # Two sites more, since the columns are rounded onto the site grid
    width_least = 2 * sram_width + 3 * min_row + 4 * halo + 2 * SITE_WIDTH
    width = snap_up(max(width_target, width_least), SITE_WIDTH)
    held = config.get("FP_WIDTH", "")
    if held:
        width = float(held)
        if width < width_least:
            raise SystemExit(f"the held prefetcher width of {held} um is under the least of {width_least:.3f} um")
    plan.outline(width, height)
    plan.summary["estimate"] = {"macro_area": round(macro_area, 1), "routed_area": round(routed_area, 1),
                                "utilization": round((macro_area + routed_area) / (width * height), 4),
                                "width_target": round(width_target, 2), "width_least": round(width_least, 2)}

    # Two columns of four with pins facing the middle band: ECC to the west,
    # fill output register to the east, the shared slot addresses in the middle
    bands = [min_row + halo, min_row + 2 * halo, min_row + halo]
    extra = (width - 2 * sram_width - sum(bands)) / 3
    x_west = snap_up(bands[0] + extra, SITE_WIDTH)
    x_east = snap_down(width - bands[2] - extra - sram_width, SITE_WIDTH)
    if x_east - x_west - sram_width < bands[1]:
        x_east = snap_up(x_west + sram_width + bands[1], SITE_WIDTH)
    stack = 4 * sram_height
    y_base = snap_down((height - stack) / 2, ROW_HEIGHT)
    plan.lines += ["", "# Staging SRAMs"]
    # Each SRAM of a column stands above the one below, moved up onto the
    # tracks. The gap keeps their edge metal apart by the spacing rule.
    stack_gap = float(config["FP_STACK_GAP"])
    column_top = {}
    for index, macro in enumerate(srams):
        column = index // 4
        x = x_west if column == 0 else x_east
        orientation = "MY" if column == 0 else "R0"
        y = column_top[column] + stack_gap if column in column_top else y_base
        y += track_shift(query["masters"][macro["master"]], orientation, sram_height, y, tracks, upward=True)
        column_top[column] = y + sram_height
        plan.macro(macro["name"], x, y, orientation, sram_width, sram_height, f"staging{index}")
    plan.summary["bands"] = [round(x_west, 4), round(x_east - x_west - sram_width, 4),
                             round(width - x_east - sram_width, 4)]
    for band_width, halos in zip(plan.summary["bands"], (1, 2, 1)):
        if band_width - halos * halo < min_row - EPSILON:
            raise SystemExit(f"row band of {band_width:.2f} um is under {min_row} um with its halo")

    # East pins at the slice's spine heights, moved down by the hub
    ports = {port["name"]: port for port in query["ports"]}
    plan.lines += ["", "# Fill and return pins, level with the slice spine"]
    for west_name, (layer, y) in slice_plan["spine_pins"].items():
        name = partner_of(west_name)
        if name in ports:
            plan.pin(name, layer, width, round(y - hub, 4), "EAST")
    bands = {layer: strap_bands(config, layer, height) for layer in config["PIN_SPINE_LAYERS"].split()
             if f"PDN_{layer}_PITCH" in config}
    for name, pin in plan.summary["pins"].items():
        if pin["layer"] in bands and not clear_of(pin["y"], bands[pin["layer"]]):
            raise SystemExit(f"pin {name} at {pin['y']} meets a {pin['layer']} strap: align PDN_{pin['layer']}_OFFSET")

    # Packet buffer pins on the west edge
    west = ordered([name for name in ports if side_of(name, config) == "WEST"],
                   ["pb_rsp_data", "pb_rsp_check", "pb_rsp_tag", "pb_rsp_valid",
                    "pb_req_valid", "pb_req_ready", "pb_req_addr", "pb_req_tag"])
    margin = float(config["PIN_CORNER_MARGIN"])
    slots = spine_slots(tracks, config, margin, height - margin, height)
    plan.lines += ["", "# Packet buffer pins"]
    assignment = share_slots(west, slots, height / 2)
    if not assignment:
        raise SystemExit(f"no room for {len(west)} packet buffer pins on the west edge")
    for name, (y, layer) in assignment:
        plan.pin(name, layer, 0.0, y, "WEST")

    # Control, status, clock and scan pins in the middle of the south edge
    edge_layer = config["PIN_EDGE_LAYER"]
    strap = strap_bands(config, edge_layer, width) if f"PDN_{edge_layer}_PITCH" in config else []
    places = [x for x in tracks.positions(edge_layer, "x", 0.5, width - 0.5) if clear_of(x, strap)]
    south = [name for name in ports if side_of(name, config) == "SOUTH"]
    plan.lines += ["", "# Control pins"]
    place_control(plan, south, config, places, width / 2, 0.0, "SOUTH")
    check_all_placed(plan, ports)
    plan.summary["hub_height"] = hub
    return plan


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def plan_top(query, config, tracks):
    plan = Plan(query["design"])
    blocks = {macro["name"]: macro for macro in query["macros"]}
    prefetch_name = config["FP_PREFETCH_INSTANCE"]
    slice_names = config["FP_SLICE_INSTANCES"].split()
    missing = [name for name in [prefetch_name] + slice_names if name not in blocks]
    if missing or len(blocks) != 1 + len(slice_names):
        raise SystemExit("partition instances found: " + " ".join(sorted(blocks)) +
                         "; missing: " + " ".join(missing))
    prefetch = blocks[prefetch_name]
    slice_width = blocks[slice_names[0]]["width"]
    slice_height = blocks[slice_names[0]]["height"]
    strip = float(config["FP_STRIP"])
    west_strip = float(config["FP_WEST_STRIP"])
    channel = float(config["FP_CHANNEL"])
    station = float(config["FP_STATION_CHANNEL"])
    east_channel = float(config["FP_EAST_CHANNEL"])
    station_after = int(config["FP_STATION_AFTER"])
    hub_height = slice_height - prefetch["height"]

    # Partitions in a row: the prefetcher over the hub, then the slices
    x = snap_up(west_strip, ORIGIN_GRID_X)
    y_slices = snap_up(strip, ORIGIN_GRID_Y)
    if abs(y_slices / ROW_HEIGHT - round(y_slices / ROW_HEIGHT)) > 1e-4:
        raise SystemExit(f"strip of {y_slices} um is not a whole number of rows")
    y_prefetch = y_slices + hub_height
    if abs(hub_height / ORIGIN_GRID_Y - round(hub_height / ORIGIN_GRID_Y)) > 1e-4:
        raise SystemExit(f"hub height {hub_height:.4f} keeps the prefetcher off the track grid")
    placed = {}
    plan.lines += ["", "# Partitions"]
    placed[prefetch_name] = (x, y_prefetch)
    right = x + prefetch["width"]
    hub_box = (x, y_slices, right, y_prefetch)
    gaps = []
    for index, name in enumerate(slice_names):
        if index == station_after + 1:
            left = snap_up(right + station, ORIGIN_GRID_X)
            station_box = (right, y_slices, left, y_slices + slice_height)
        else:
            left = snap_down(right + channel, ORIGIN_GRID_X)
            gaps.append((right, left))
        placed[name] = (left, y_slices)
        right = left + slice_width
    width = snap_up(right + east_channel, SITE_WIDTH)
    gaps.append((right, width))
    height = y_slices + slice_height + y_slices
    plan.outline(width, height)
    for name, (px, py) in placed.items():
        block = blocks[name]
        plan.macro(name, px, py, "R0", block["width"], block["height"],
                   "prefetch" if name == prefetch_name else "slice")
    plan.summary["hub"] = [round(v, 4) for v in hub_box]
    plan.summary["station"] = [round(v, 4) for v in station_box]
    plan.summary["strip"] = y_slices
    plan.summary["channels"] = [[round(low, 4), round(high, 4)] for low, high in gaps]

    # Plain channels and the east channel hold no rows
    # Short row pieces there are dropped with the taps; the blockages keep
    # cells out of the channels, and the hub's rows run on under the first.
    plan.lines += ["", "# Channels without rows"]
    for index, (low, high) in enumerate(gaps):
        bottom = y_prefetch if index == 0 else y_slices
        plan.blockage((low, bottom, high, y_slices + slice_height), "channel")


    # Each slice's reset register under the slice's reset pin, ahead of the
    # hub's region, since the register also gates the slice's handler ports
    # within the cycle
    masters = query["masters"]
    plan.lines += ["", "# Slice reset registers"]
    reset_width = float(config["FP_RESET_REGION_WIDTH"])
    for index, name in enumerate(slice_names):
        master = masters[blocks[name]["master"]]
        if "rst_n" not in master["pins"]:
            raise SystemExit(f"{name} has no pin rst_n")
        centre = placed[name][0] + master["pins"]["rst_n"][1]
        box = (snap_down(centre - reset_width / 2, SITE_WIDTH), 0.0,
               snap_up(centre + reset_width / 2, SITE_WIDTH), y_slices)
        plan.cell_region(f"slice_reset{index}", box, f"{config['FP_SLICE_RESET_REGISTER']}[{index}]")

    # The hub's logic in its box, the station's in its channel
    plan.lines += ["", "# Hub and station"]
    plan.region("hub", hub_box, config["FP_HUB_INSTANCES"])
    plan.region("station", station_box, config["FP_STATION_INSTANCES"])

    # Ports level with the partition pins that they feed
    plan.lines += ["", "# Ports at partition pins"]
    for port in query["ports"]:
        links = [link for link in port["links"] if link[0] in placed]
        if len(links) != 1 or port["name"] in config["PIN_WEST_SOUTH"].split():
            continue
        instance, pin = links[0]
        master = masters[blocks[instance]["master"]]
        if pin not in master["pins"]:
            raise SystemExit(f"{instance} has no pin {pin}")
        layer, px, py = master["pins"][pin]
        ox, oy = placed[instance]
        block = blocks[instance]
        local_side = nearest_side(px, py, block["width"], block["height"])
        if local_side in ("WEST", "EAST"):
            plan.pin(port["name"], layer, 0.0 if local_side == "WEST" else width, oy + py, local_side)
        else:
            plan.pin(port["name"], layer, ox + px, height if local_side == "NORTH" else 0.0, local_side)

    # Clocks, resets, ring and test control at the south end of the west edge
    plan.lines += ["", "# Clock, reset, ring and test pins"]
    south_end = [port["name"] for port in query["ports"] if port["name"] not in plan.summary["pins"]
                 and matches(port["name"], config["PIN_WEST_SOUTH"])]
    south_end = sorted(south_end, key=lambda name: (name != config["PIN_CLOCK"],) + bit_key(name))
    layers = config["PIN_SPINE_LAYERS"].split()
    slots = {layer: tracks.positions(layer, "y", 1.0, y_prefetch - 1.0,
                                     int(config["PIN_CONTROL_TRACKS"])) for layer in layers}
    for index, name in enumerate(south_end):
        layer = layers[index % len(layers)]
        if not slots[layer]:
            raise SystemExit("no room for the clock and control pins at the south end")
        plan.pin(name, layer, 0.0, slots[layer].pop(0), "WEST")

    # The top's own scan chains under the hub
    edge_layer = config["PIN_EDGE_LAYER"]
    rest = [port["name"] for port in query["ports"] if port["name"] not in plan.summary["pins"]]
    places = tracks.positions(edge_layer, "x", hub_box[0] + 1.0, hub_box[2] - 1.0,
                              int(config["PIN_CONTROL_TRACKS"]))
    hub_pins = [name for name in rest if matches(name, config["PIN_HUB_SOUTH"])]
    for name, x in zip(sorted(hub_pins, key=bit_key), spread(len(hub_pins), hub_box[0] + 1.0,
                                                           hub_box[2] - 1.0, places)):
        plan.pin(name, edge_layer, x, 0.0, "SOUTH")
    check_all_placed(plan, {port["name"]: port for port in query["ports"]})

    for name in plan.summary["pins"]:
        side = side_of(name, config)
        if side and side != plan.summary["pins"][name]["side"]:
            raise SystemExit(f"port {name} lands on the {plan.summary['pins'][name]['side'].lower()} "
                             f"edge, its interface is planned {side.lower()}")
    return plan


def nearest_side(x, y, width, height):
    distance = {"WEST": x, "EAST": width - x, "SOUTH": y, "NORTH": height - y}
    return min(distance, key=distance.get)


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["slice", "prefetch", "top"])
    parser.add_argument("--query", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--slice-plan")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    config = dict(os.environ)
    with open(arguments.query) as handle:
        query = json.load(handle)
    tracks = Tracks(read_tracks(arguments.tracks))
    if arguments.level == "slice":
        plan = plan_slice(query, config, tracks)
    elif arguments.level == "prefetch":
        with open(arguments.slice_plan) as handle:
            plan = plan_prefetch(query, config, tracks, json.load(handle))
    else:
        plan = plan_top(query, config, tracks)
    plan.write(arguments.tcl, arguments.json)
    die = plan.summary["die"]
    print(f"floorplan {query['design']}: {die[2]:.3f} x {die[3]:.3f} um, "
          f"{len(plan.summary['macros'])} macros, {len(plan.summary['pins'])} pins")
    if "estimate" in plan.summary:
        print("estimate: " + ", ".join(f"{k} {v}" for k, v in plan.summary["estimate"].items()))


if __name__ == "__main__":
    main()
