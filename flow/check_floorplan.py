# ============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ============================================================================

import argparse
import csv
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as flow_settings

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
TARGETS = {
    "pwe_slice":    {"utilization": 0.52, "top_layer": "M6", "supply_layer": "M6", "chains": 8},
    "pwe_prefetch": {"utilization": 0.54, "top_layer": "M6", "supply_layer": "M6", "chains": 8},
    "pwe_top":      {"utilization": None, "top_layer": "M7", "supply_layer": "M9", "chains": 2},
}
UTILIZATION_TOLERANCE = 0.01
LEAST_TAPPED_ROW = 14.0
PLAIN_CHANNEL_MOST = 10.0
STATION_CHANNEL_LEAST = 18.0
WEST_STRIP_LEAST = 18.0
EDGE_STRIP_LEAST = 8.0

# DEF orientations by the names that the flow uses
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270",
          "FE": "MXR90", "FW": "MYR90"}
# Window SRAMs: pins east for the even bank, west for the odd one, and the
# address end towards the spine in both rows
SLICE_ORIENT = {("north", "even"): "R180", ("north", "odd"): "MX",
                ("south", "even"): "MY", ("south", "odd"): "R0"}
PREFETCH_ORIENT = {"west": "MY", "east": "R0"}
UNSCANNED = re.compile(r"^(DFFHQN|DFFLQN|DFFHQx|DFFLQx|DFFASRHQN)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
FILLER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
CHAIN_BALANCE = 3


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths, masters):
    """Pin centres of the named masters, from the first rectangle of each pin."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if macro not in masters:
                continue
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
                if shape:
                    x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
                    pins[(macro, pin)] = (shape.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else 0


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.supply_layers = set()
        self.net_layers = {}
        self.wire_length = {}
        self.vias = 0
        self.via_layers = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise SystemExit(f"{path}: no DIEAREA")
        self.die = [int(value) / self.units for value in die.groups()]
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            length = int(count_x) * int(step_x) / self.units
            self.rows.append((int(x) / self.units, int(y) / self.units, length))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", self.section(text, "SPECIALNETS")):
            self.supply_layers.add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def read_components(self, text):
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            name = match.group(1).replace("\\", "")
            self.components[name] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": ORIENT.get(place.group(4), place.group(4)) if place else None,
            }

    def read_pins(self, text):
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            name = match.group(1).replace("\\", "")
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    def read_nets(self, text):
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            # Terminals stand ahead of the first option; the routing follows
            head, _, routing = entry.partition("+")
            terminals = [(instance.replace("\\", ""), pin.replace("\\", ""))
                         for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                         if not re.match(r"^-?\d+$", instance)]
            name = match.group(1).replace("\\", "")
            self.nets[name] = terminals
            if "ROUTED" in routing:
                self.read_routing(name, routing)

    def read_routing(self, net, text):
        """Wire length per layer and via count of a routed signal net."""
        start = text.find("ROUTED")
        for statement in re.split(r"\bNEW\b", text[start + len("ROUTED"):]):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            self.net_layers.setdefault(net, set()).add(layer)
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) >= 2:
                        previous = points[-1] if points else (0, 0)
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                    index = close + 1
                    continue
                if word == "RECT":
                    index = words.index(")", index) + 1
                    continue
                if word in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                    continue
                if word not in ("TAPER", "VIRTUAL", "+", "SHAPE", "USE"):
                    self.vias += 1
                    self.via_layers[word] = self.via_layers.get(word, 0) + 1
                index += 1
            length = sum(abs(points[i + 1][0] - points[i][0]) + abs(points[i + 1][1] - points[i][1])
                         for i in range(len(points) - 1))
            self.wire_length[layer] = self.wire_length.get(layer, 0.0) + length / self.units


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self, level, design, sizes, config, lef_paths, chain_table=None, routed=False):
        self.level = level
        self.chain_table = chain_table
        self.routed = routed
        self.lef_paths = lef_paths
        self.design = design
        self.sizes = sizes
        self.config = config
        self.faults = []
        self.notes = []
        self.target = TARGETS[level]

    def fault(self, text):
        self.faults.append(text)

    def macros(self):
        return {name: component for name, component in self.design.components.items()
                if self.sizes.get(component["master"], (0, 0))[1] > 0.27 + 1e-6}

    def box(self, name):
        component = self.design.components[name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    # Settings against the specification
    def check_settings(self):
        config = self.config
        if self.target["utilization"] is not None:
            planned = float(config["FP_UTILIZATION"])
            if abs(planned - self.target["utilization"]) > 1e-9:
                self.fault(f"settings: utilization {planned} planned, "
                           f"the specification asks {self.target['utilization']}")
        top = self.target["top_layer"]
        for key in ("ROUTE_SIGNAL_LAYERS", "ROUTE_CLOCK_LAYERS"):
            highest = config[key].split("-")[-1]
            if layer_number(highest) > layer_number(top):
                self.fault(f"settings: {key} reaches {highest}, above {top}")
        if int(config["FLOW_THREADS"]) > 4:
            self.fault(f"settings: {config['FLOW_THREADS']} threads, more than 4")
        if float(config["TAP_MIN_ROW"]) < LEAST_TAPPED_ROW:
            self.fault(f"settings: rows down to {config['TAP_MIN_ROW']} um kept, under {LEAST_TAPPED_ROW}")

    # Utilization: cells, taps and macros over the core
    def check_utilization(self):
        die = self.design.die
        core = (die[2] - die[0]) * (die[3] - die[1])
        area = 0.0
        missing = set()
        for component in self.design.components.values():
            if re.match(r"^(FILLER|DECAP)", component["master"]):
                continue
            if component["master"] not in self.sizes:
                missing.add(component["master"])
                continue
            width, height = self.sizes[component["master"]]
            area += width * height
        if missing:
            self.fault("no LEF size for " + " ".join(sorted(missing)[:8]))
        utilization = area / core
        self.notes.append(f"utilization {100 * utilization:.2f} % of {core:.1f} um2")
        target = self.target["utilization"]
        if target is None:
            return

        # The target holds as routed. Placement leaves room for the tree, hold
        # padding and repair, so it may lie below the target but never above.
        if self.routed:
            if abs(utilization - target) > UTILIZATION_TOLERANCE:
                self.fault(f"routed utilization {100 * utilization:.2f} %, target {100 * target:.0f} % "
                           f"within {100 * UTILIZATION_TOLERANCE:.1f}")
        elif utilization > target + UTILIZATION_TOLERANCE:
            self.fault(f"placed utilization {100 * utilization:.2f} %, over the target {100 * target:.0f} % "
                       f"by more than {100 * UTILIZATION_TOLERANCE:.1f}")

    # Every cell placed, rows long enough for taps, halos clear
    def check_placement(self):
        unplaced = [name for name, component in self.design.components.items()
                    if component["status"] == "UNPLACED"]
        if unplaced:
            self.fault(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
        short = [row for row in self.design.rows if row[2] < LEAST_TAPPED_ROW - 1e-6]
        if short:
            x, y, length = short[0]
            self.fault(f"{len(short)} rows shorter than {LEAST_TAPPED_ROW} um, first at "
                       f"({x:.3f}, {y:.3f}), {length:.3f} um")
        macros = self.macros()
        for name, component in macros.items():
            if component["status"] not in ("FIXED", "COVER"):
                self.fault(f"macro {name} is {component['status'].lower()}, not fixed")
        halo = float(self.config["FP_MACRO_HALO"])
        boxes = [self.box(name) for name in macros]
        intruders = 0
        for name, component in self.design.components.items():
            if name in macros or component["x"] is None or PHYSICAL.match(component["master"]):
                continue
            size = self.sizes.get(component["master"])
            if not size:
                continue
            x0, y0 = component["x"], component["y"]
            x1, y1 = x0 + size[0], y0 + size[1]
            for box in boxes:
                if (x0 < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < x1 and
                        y0 < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < y1):
                    intruders += 1
                    break
        if intruders:
            self.fault(f"{intruders} cells inside a macro halo of {halo} um")

    # Pins on the side of their interface, on allowed layers
    def check_pins(self):
        die = self.design.die
        top = layer_number(self.target["top_layer"])
        sides = {side: self.config.get(f"PIN_{side}", "").split() for side in ("WEST", "EAST", "NORTH", "SOUTH")}
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None or pin["layer"] is None:
                self.fault(f"pin {name} is not placed")
                continue
            if layer_number(pin["layer"]) > top:
                self.fault(f"pin {name} on {pin['layer']}, above {self.target['top_layer']}")
            planned = [side for side, patterns in sides.items() if matches(name, patterns)]
            if not planned:
                self.fault(f"pin {name} belongs to no interface side")
                continue
            actual = edge_of(pin["x"], pin["y"], die)
            if actual != planned[0]:
                self.fault(f"pin {name} on the {actual.lower()} side, planned {planned[0].lower()}")

    # Spine pins of the slice at equal heights on both edges
    def check_spine(self):
        pins = self.design.pins
        pairs = 0
        for name, pin in pins.items():
            for west, east in (("fill_in_", "fill_out_"), ("ret_out_", "ret_in_")):
                if name.startswith(west):
                    partner = east + name[len(west):]
                    if partner in pins:
                        pairs += 1
                        other = pins[partner]
                        if other["y"] != pin["y"] or other["layer"] != pin["layer"]:
                            self.fault(f"pins {name} and {partner} are not level "
                                       f"({pin['layer']} {pin['y']}, {other['layer']} {other['y']})")
        self.notes.append(f"{pairs} spine pin pairs")
        if pairs == 0:
            self.fault("no fill or return pin pairs found")

    def check_slice_macros(self):
        macros = self.macros()
        if len(macros) != 8:
            self.fault(f"{len(macros)} window SRAMs, expected 8")
        middle = (self.design.die[1] + self.design.die[3]) / 2
        core_pattern = re.compile(self.config["FP_SRAM_CORE_PATTERN"])
        odd_pattern = re.compile(self.config["FP_SRAM_ODD_PATTERN"])
        for name, component in macros.items():
            core = core_pattern.search(name)
            bank = "odd" if odd_pattern.search(name) else "even"
            box = self.box(name)
            row = "north" if (box[1] + box[3]) / 2 > middle else "south"
            if core and (int(core.group(1)) < 2) != (row == "north"):
                self.fault(f"SRAM {name} in the {row} row, its core belongs to the other")
            expected = SLICE_ORIENT[(row, bank)]
            if component["orient"] != expected:
                self.fault(f"SRAM {name} orientation {component['orient']}, expected {expected} "
                           f"({bank} bank, {row} row)")

    def check_prefetch_macros(self):
        macros = self.macros()
        if len(macros) != 8:
            self.fault(f"{len(macros)} staging SRAMs, expected 8")
        middle = (self.design.die[0] + self.design.die[2]) / 2
        columns = {"west": 0, "east": 0}
        for name, component in macros.items():
            box = self.box(name)
            column = "west" if (box[0] + box[2]) / 2 < middle else "east"
            columns[column] += 1
            if component["orient"] != PREFETCH_ORIENT[column]:
                self.fault(f"SRAM {name} orientation {component['orient']}, expected "
                           f"{PREFETCH_ORIENT[column]} in the {column} column")
        if columns != {"west": 4, "east": 4}:
            self.fault(f"staging SRAM columns hold {columns['west']} and {columns['east']}, expected 4 and 4")

    def check_top_outline(self):
        macros = self.macros()
        boxes = sorted((self.box(name) + (name,) for name in macros), key=lambda box: box[0])
        die = self.design.die
        if not boxes:
            self.fault("no partitions placed")
            return
        for name, component in macros.items():
            if component["orient"] != "R0":
                self.fault(f"partition {name} orientation {component['orient']}, expected R0")
        west = boxes[0][0] - die[0]
        if west < WEST_STRIP_LEAST - 1e-6:
            self.fault(f"west strip {west:.3f} um, under {WEST_STRIP_LEAST}")
        south = min(box[1] for box in boxes) - die[1]
        north = die[3] - max(box[3] for box in boxes)
        for side, width in (("south", south), ("north", north)):
            if width < EDGE_STRIP_LEAST - 1e-6:
                self.fault(f"{side} strip {width:.3f} um, under {EDGE_STRIP_LEAST}")
        station_after = int(self.config["FP_STATION_AFTER"])
        slices = [box for box in boxes if box[4] in self.config["FP_SLICE_INSTANCES"].split()]
        for index in range(len(boxes) - 1):
            gap = boxes[index + 1][0] - boxes[index][2]
            name = boxes[index + 1][4]
            is_station = slices.index(boxes[index + 1]) == station_after + 1 if boxes[index + 1] in slices else False
            if is_station and gap < STATION_CHANNEL_LEAST - 1e-6:
                self.fault(f"station channel before {name} is {gap:.3f} um, under {STATION_CHANNEL_LEAST}")
            if not is_station and gap > PLAIN_CHANNEL_MOST + 1e-6:
                self.fault(f"channel before {name} is {gap:.3f} um, over {PLAIN_CHANNEL_MOST}")
            if is_station:
                self.check_inside(self.config["FP_STATION_INSTANCES"], "station channel",
                                  (boxes[index][2], die[1] + south, boxes[index + 1][0], die[3] - north))
            if not is_station:
                for x, y, length in self.design.rows:
                    if x < boxes[index + 1][0] and x + length > boxes[index][2] and boxes[index][1] <= y < boxes[index][3]:
                        self.fault(f"a row runs in the plain channel before {name} at y {y:.3f}")
                        break

        self.check_joins(macros)

        prefetch = self.box(self.config["FP_PREFETCH_INSTANCE"])
        reset = self.config["FP_SLICE_RESET_REGISTER"]
        self.check_inside(self.config["FP_HUB_INSTANCES"], "hub",
                          (prefetch[0], die[1] + south, prefetch[2], prefetch[1]), reset)
        self.check_slice_resets(reset, macros, slices, die[1] + south)

    # Each slice's reset register in the south strip under its reset pin
    def check_slice_resets(self, prefix, macros, slices, strip_top):
        pins = read_lef_pins(self.lef_paths, {macros[box[4]]["master"] for box in slices})
        reach = float(self.config["FP_RESET_REGION_WIDTH"]) / 2 + 0.5
        for index, box in enumerate(slices):
            key = (macros[box[4]]["master"], "rst_n")
            if key not in pins:
                self.fault(f"no abstract pin rst_n of {key[0]}")
                continue
            centre = box[0] + pins[key][1]
            name = f"{prefix}[{index}]"
            found = [component for key_name, component in self.design.components.items()
                     if key_name.replace("\\", "").startswith(name)]
            if len(found) != 1:
                self.fault(f"{len(found)} instances named {name}, expected 1")
            elif abs(found[0]["x"] - centre) > reach or found[0]["y"] >= strip_top:
                self.fault(f"{name} at ({found[0]['x']:.3f}, {found[0]['y']:.3f}), not in the south strip "
                           f"within {reach} um of {box[4]}'s rst_n at x {centre:.3f}")
            else:
                self.notes.append(f"{name} under {box[4]}'s rst_n")

    # Nets from partition to partition join pins at one height and layer
    def check_joins(self, macros):
        masters = {component["master"] for component in macros.values()}
        pins = read_lef_pins(self.lef_paths, masters)
        joins = 0
        for net, terminals in self.design.nets.items():
            ends = [(instance, pin) for instance, pin in terminals if instance in macros]
            if len(ends) != 2 or len(ends) != len(terminals):
                continue
            places = []
            for instance, pin in ends:
                key = (macros[instance]["master"], pin)
                if key not in pins:
                    self.fault(f"no abstract pin {pin} of {key[0]}")
                    break
                layer, x, y = pins[key]
                places.append((layer, round(macros[instance]["y"] + y, 4)))
            else:
                joins += 1
                if places[0] != places[1]:
                    self.fault(f"net {net} joins {ends[0][0]}/{ends[0][1]} and {ends[1][0]}/{ends[1][1]} "
                               f"at {places[0]} and {places[1]}")
        self.notes.append(f"{joins} partition joins level")
        if joins == 0:
            self.fault("no nets join two partitions")

    def check_inside(self, prefix, region, box, exempt=None):
        outside = 0
        count = 0
        for name, component in self.design.components.items():
            if not name.startswith(prefix + "."):
                continue
            if exempt and name.replace("\\", "").startswith(exempt):
                continue
            count += 1
            if not (box[0] - 1e-6 <= component["x"] < box[2] and box[1] - 1e-6 <= component["y"] < box[3]):
                outside += 1
        if count == 0:
            self.fault(f"no {prefix} instances for the {region}")
        elif outside:
            self.fault(f"{outside} of {count} {prefix} instances lie outside the {region}")
        else:
            self.notes.append(f"{count} {prefix} instances in the {region}")

    # Supply wires on allowed layers
    def check_supplies(self):
        supply = layer_number(self.target["supply_layer"])
        high = [layer for layer in self.design.supply_layers if layer_number(layer) > supply]
        if high:
            self.fault("supply wires on " + " ".join(sorted(high)) + f", above {self.target['supply_layer']}")
        if not self.design.supply_layers:
            self.fault("no supply wires")

    # Scan flops swapped; chains complete once stitched
    def check_scan(self):
        components = self.design.components
        plain = [name for name, component in components.items() if UNSCANNED.match(component["master"])]
        scan = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
        if plain:
            self.fault(f"{len(plain)} flip-flops not swapped for scan, first {plain[0]} "
                       f"({components[plain[0]]['master']})")
        if not scan:
            self.fault("no scan flip-flops")
            return
        pin_net = {}
        for net, terminals in self.design.nets.items():
            for instance, pin in terminals:
                pin_net[(instance, pin)] = net
        self.pin_net = pin_net
        loops = sum(1 for name in scan if pin_net.get((name, "SI")) is not None
                    and self.source(pin_net[(name, "SI")])[0] == pin_net.get((name, "QN")))
        floating = [name for name in scan if (name, "SI") not in pin_net]
        if floating:
            self.fault(f"{len(floating)} scan inputs float, first {floating[0]}")
        if loops == len(scan):
            self.fault(f"{len(scan)} scan flip-flops, chains not stitched (each scan input on its own output)")
            return
        self.check_chains(scan, pin_net)

    def source(self, net):
        """The net ahead of the buffers and inverters that drive this one, and
        the inverters passed."""
        inversions = 0
        for _ in range(64):
            upstream = None
            for instance, pin in self.design.nets.get(net, []):
                master = self.design.components.get(instance, {}).get("master", "")
                if pin == "Y" and BUFFER.match(master):
                    upstream = self.pin_net.get((instance, "A"))
                    inversions += 1 if INVERTER.match(master) else 0
            if upstream is None:
                return net, inversions
            net = upstream
        return net, inversions

    def check_chains(self, scan, pin_net):
        by_net = {}
        for (instance, pin), net in pin_net.items():
            if pin == "SI" and instance in scan:
                source, inversions = self.source(net)
                by_net.setdefault(source, []).append((instance, inversions))
        indices = [int(index) for index in self.config["CHAIN_INDICES"].split()]
        if len(indices) != self.target["chains"]:
            self.fault(f"settings: {len(indices)} chains, the level has {self.target['chains']}")
        table = read_chain_table(self.chain_table) if self.chain_table else {}
        reached = {}
        lengths = {}
        for index in indices:
            port = f"scan_in[{index}]"
            output = f"scan_out[{index}]"
            if ("PIN", port) not in pin_net:
                self.fault(f"chain {index}: no net on {port}")
                continue
            net = pin_net[("PIN", port)]
            length = 0
            inversions = 0
            while net is not None:
                loads = by_net.get(net, [])
                if len(loads) != 1:
                    if len(loads) > 1:
                        self.fault(f"chain {index} forks into {len(loads)} scan inputs after {length} flops")
                    break
                flop, passed = loads[0]
                if flop in reached:
                    self.fault(f"scan flop {flop} is on chains {reached[flop]} and {index}")
                    break
                reached[flop] = index
                length += 1
                inversions += passed + 1
                net = pin_net.get((flop, "QN"))
            end, passed = self.source(pin_net.get(("PIN", output), ""))
            if net is None or end != net:
                self.fault(f"chain {index} from {port} does not end at {output}")
            inversions += passed
            lengths[index] = length
            self.notes.append(f"chain {index}: {length} flops, {inversions} inversions")
            row = table.get(index)
            if self.chain_table and row is None:
                self.fault(f"chain {index} is not in {self.chain_table}")
            elif row is not None:
                if int(row["flops"]) != length:
                    self.fault(f"chain {index}: {length} flops, the chain table says {row['flops']}")
                if (int(row["inversions"]) - inversions) % 2:
                    self.fault(f"chain {index}: output {'inverted' if inversions % 2 else 'true'}, "
                               f"the chain table says {row['output']}")
        missing = scan - set(reached)
        if missing:
            self.fault(f"{len(missing)} scan flip-flops on no chain, first {sorted(missing)[0]}")

        # Chains of one clock within a few flops of each other
        by_clock = {}
        for index, length in lengths.items():
            clocks = table[index]["clocks"] if index in table else "all"
            by_clock.setdefault(clocks, []).append(length)
        for clocks, values in by_clock.items():
            if max(values) - min(values) > CHAIN_BALANCE:
                self.fault(f"chains on {clocks} hold {min(values)} to {max(values)} flops, "
                           f"more than {CHAIN_BALANCE} apart")

        # Chains of the partitions pass through the top's ports to their pins
        macros = self.macros()
        for name in self.design.pins:
            match = re.match(r"^scan_in\[(\d+)\]$", name)
            if not match or int(match.group(1)) in indices:
                continue
            net = pin_net.get(("PIN", name))
            targets = self.fanout_through_buffers(net)
            if not any(instance in macros and pin.startswith("scan_in") for instance, pin in targets):
                self.fault(f"{name} reaches no scan input of a partition")

    def fanout_through_buffers(self, net):
        terminals = []
        pending = [net] if net else []
        for _ in range(64):
            if not pending:
                break
            net = pending.pop()
            for instance, pin in self.design.nets.get(net, []):
                master = self.design.components.get(instance, {}).get("master", "")
                if pin == "A" and BUFFER.match(master):
                    output = self.pin_net.get((instance, "Y"))
                    if output:
                        pending.append(output)
                elif instance != "PIN":
                    terminals.append((instance, pin))
        return terminals

    # Routed signal wires within the level's layers, and every row filled
    def check_routing(self):
        top = layer_number(self.target["top_layer"])
        if not self.design.net_layers:
            self.fault("no routed signal wires")
            return
        high = sorted(net for net, layers in self.design.net_layers.items()
                      if any(layer_number(layer) > top for layer in layers))
        if high:
            self.fault(f"{len(high)} signal nets routed above {self.target['top_layer']}, first {high[0]}")
        unrouted = [net for net, terminals in self.design.nets.items()
                    if len(terminals) > 1 and net not in self.design.net_layers]
        if unrouted:
            self.fault(f"{len(unrouted)} nets of two or more pins have no wires, first {unrouted[0]}")
        lengths = ", ".join(f"{layer} {length:.0f}" for layer, length in
                            sorted(self.design.wire_length.items(), key=lambda item: layer_number(item[0])))
        self.notes.append(f"signal wire length, um: {lengths}; total "
                          f"{sum(self.design.wire_length.values()):.0f}; vias {self.design.vias}")

    def check_fill(self):
        rows = {}
        for x, y, length in self.design.rows:
            rows.setdefault(round(y, 4), []).append((x, x + length))
        covered = {}
        for name, component in self.design.components.items():
            size = self.sizes.get(component["master"])
            if component["x"] is None or not size or size[1] > 0.27 + 1e-6:
                continue
            key = round(component["y"], 4)
            covered.setdefault(key, []).append((component["x"], component["x"] + size[0]))
        gaps = 0
        first = None
        for y, spans in rows.items():
            cells = sorted(covered.get(y, []))
            for low, high in spans:
                edge = low
                for start, end in cells:
                    if end <= low + 1e-6 or start >= high - 1e-6:
                        continue
                    if start > edge + 1e-6:
                        gaps += 1
                        first = first or (edge, y)
                    edge = max(edge, end)
                if edge < high - 1e-6:
                    gaps += 1
                    first = first or (edge, y)
        fillers = sum(1 for component in self.design.components.values() if FILLER.match(component["master"]))
        taps = sum(1 for component in self.design.components.values() if TAP.match(component["master"]))
        if gaps:
            self.fault(f"{gaps} gaps in the rows, first at ({first[0]:.3f}, {first[1]:.3f})")
        if not taps:
            self.fault("no tap cells")
        self.notes.append(f"rows filled: {fillers} fill cells, {taps} taps and end caps")

    def run(self):
        self.check_settings()
        self.check_placement()
        self.check_pins()
        self.check_supplies()
        self.check_scan()
        if self.routed:
            self.check_routing()
            self.check_fill()
        if self.level == "pwe_slice":
            self.check_utilization()
            self.check_spine()
            self.check_slice_macros()
        elif self.level == "pwe_prefetch":
            self.check_utilization()
            self.check_prefetch_macros()
        else:
            self.check_utilization()
            self.check_top_outline()


def read_chain_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "flops" not in rows[0]:
        raise SystemExit(f"check_floorplan: {path} is no chain table")
    return {int(row["chain"]): row for row in rows}


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def edge_of(x, y, die):
    distance = {"WEST": x - die[0], "EAST": die[2] - x, "SOUTH": y - die[1], "NORTH": die[3] - y}
    return min(distance, key=distance.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="chain table of the scan stitch")
    parser.add_argument("--routed", action="store_true", help="also check routing layers and fill")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.settings] + arguments.lef + \
            ([arguments.chains] if arguments.chains else []):
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: {path} is missing")
    checker = Checker(arguments.level, Design(arguments.def_file), read_lef_sizes(arguments.lef),
                      flow_settings.load(arguments.settings), arguments.lef, arguments.chains, arguments.routed)
    checker.run()
    for note in checker.notes:
        print(f"note: {note}")
    for fault in checker.faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if checker.faults else "PASS"
    print(f"floorplan check {arguments.level}: {verdict}, {len(checker.faults)} faults")
    sys.exit(1 if checker.faults else 0)


if __name__ == "__main__":
    main()
