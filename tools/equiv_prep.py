#!/usr/bin/env python3
# ============================================================================
# equiv_prep.py: eqcheck inputs for one netlist against the RTL
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


# The RTL ties scan_out low and the layout stitches the chains to it, so the
# scan outputs come off the reference and off this copy of the netlist.
def strip_ports(text, top, ports):
    """The netlist with the named outputs of the top made inner wires."""
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"equiv_prep: no module {top} in the netlist")
    names = [name.strip() for name in match[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_prep: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_prep: no output declaration of {port} in {top}")
    return text[:match.start()] + f"module {top}({kept});" + body + text[body_end:]


# A gated SRAM clock pin is left out of the comparison by wiring it to the
# clock ahead of its gate and taking the gate out. This is done only where the
# gate's enable is the net on the SRAM's own enable pin, so that the gate
# removes only edges at which the SRAM does nothing. The checker compares a
# box at its pins and cannot show that part.
INSTANCE = re.compile(r"^[ \t]*(?P<cell>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*"
                      r"\((?P<pins>[^;]*)\)\s*;[ \t]*\n?", re.M)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
GATE_CLOCK, GATE_ENABLE, GATE_OUTPUT = "CLK", "ENA", "GCLK"


def instances(text):
    """Each instance of the netlist as (match, cell, name, pins)."""
    found = []
    for match in INSTANCE.finditer(text):
        if match["cell"] in KEYWORDS:
            continue
        pins = {pin["pin"]: " ".join(pin["net"].split()) for pin in PIN.finditer(match["pins"])}
        found.append((match, match["cell"], match["name"].strip().lstrip("\\"), pins))
    return found


def ungate_clock_pins(text, maps):
    """The netlist with the gated SRAM clock pins of maps (cell, clock pin,
    enable pin) taken ahead of their gates, and the lines that name them."""
    found = instances(text)
    drivers = {pins[GATE_OUTPUT]: (match, name, pins)
               for match, cell, name, pins in found if GATE_OUTPUT in pins}
    readers = {}
    for match, cell, name, pins in found:
        for pin, net in pins.items():
            if pin != GATE_OUTPUT:
                readers[net] = readers.get(net, 0) + 1

    edits, dropped, lines = {}, set(), []
    for match, cell, name, pins in found:
        for map_cell, clock, enable in maps:
            if cell != map_cell or clock not in pins:
                continue
            gate = drivers.get(pins[clock])
            if gate is None:
                lines.append(f"{name}.{clock}  compared, on {pins[clock]}")
                continue
            gate_match, gate_name, gate_pins = gate
            if GATE_CLOCK not in gate_pins or GATE_ENABLE not in gate_pins:
                sys.exit(f"equiv_prep: {gate_name}, which drives {name}.{clock}, is no clock gate")
            if gate_pins[GATE_ENABLE] != pins.get(enable):
                sys.exit(f"equiv_prep: the gate {gate_name} of {name}.{clock} is enabled by "
                         f"{gate_pins[GATE_ENABLE]}, not by the net on {enable} "
                         f"({pins.get(enable)}), so the pin cannot be left out")
            edits.setdefault(match.start(), (match.end(), {}))[1][clock] = gate_pins[GATE_CLOCK]
            if readers.get(pins[clock], 0) == 1:
                dropped.add((gate_match.start(), gate_match.end()))
            lines.append(f"{name}.{clock}  left out, taken ahead of the gate {gate_name} "
                         f"on {gate_pins[GATE_CLOCK]}")

    cuts = sorted([(start, end, clocks) for start, (end, clocks) in edits.items()]
                  + [(start, end, None) for start, end in dropped])
    pieces, last = [], 0
    for start, end, clocks in cuts:
        pieces.append(text[last:start])
        block = text[start:end]
        for clock, net in (clocks or {}).items():
            block = re.sub(rf"\.{clock}\s*\([^()]*\)", lambda _: f".{clock}({net})", block, count=1)
        if clocks:
            pieces.append(block)
        last = end
    pieces.append(text[last:])
    return "".join(pieces), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="real folder the job runs in")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1500)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--golden", help="a netlist to compare register by register, in place of the RTL")
    parser.add_argument("--control-rule", action="store_true",
                        help="with --golden, keep the pulse rule on clocks and resets, for a proof of equality")
    parser.add_argument("--golden-boxes", help="with --golden, the ports of the golden's black boxes")
    parser.add_argument("--boxes", help="with --golden, the ports of the netlist's black boxes")
    parser.add_argument("--sram-clock", action="append", default=[], metavar="CELL/CLOCK/ENABLE",
                        help="an SRAM clock pin left out of the comparison where a gate that its own "
                             "enable pin's net enables drives it")
    args = parser.parse_args()

    maps = []
    for item in args.sram_clock:
        parts = item.split("/")
        if len(parts) != 3 or not all(parts):
            sys.exit(f"equiv_prep: --sram-clock {item} is not CELL/CLOCK/ENABLE")
        maps.append(tuple(parts))

    work = Path(args.work)
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    designs = [("net.v", args.netlist)] + ([("golden.v", args.golden)] if args.golden else [])
    record = []
    for name, source in designs:
        text = strip_ports(Path(source).read_text(), args.top, args.remove_port)
        if maps:
            text, lines = ungate_clock_pins(text, maps)
            left_out = sum("left out" in line for line in lines)
            record += [f"{name}  {line}" for line in lines]
            print(f"{args.top} {name}: {left_out} of {len(lines)} SRAM clock pins left out of the comparison, "
                  f"each taken ahead of its clock gate (sram_clock_pins.txt)")
        (inputs / name).write_text(text)
    if maps:
        (work / "sram_clock_pins.txt").write_text("".join(line + "\n" for line in record))

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"

    # Two netlists of one synthesis script keep the same registers, so they
    # are paired by name and every register's next state is compared. The
    # pulse rule is off, since it judges clocks and resets, not next states,
    # unless the job is to prove the two equal (--control-rule).
    if args.golden:
        paths = {"golden.v": ["in/golden.v"], "net.v": ["in/net.v"]}
        for name, boxes in (("golden.v", args.golden_boxes), ("net.v", args.boxes)):
            if boxes:
                copy = inputs / f"{Path(name).stem}_boxes.v"
                copy.write_text(Path(boxes).read_text())
                paths[name].append(f"in/{copy.name}")
        job = [
            "input_paths:",
            f"  - {quoted(paths['golden.v'])}",
            f"  - {quoted(paths['net.v'])}",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            f"liberty_files: {quoted(args.lib)}",
            "registers: paired",
            "golden_x: free",
            "coarse_cells: false",
            f"clock: {quoted(args.clock)}",
            "constants: {scan_en: 0}",
            *([] if args.control_rule else ["control_rule: off"]),
            "max_reported_differences: 100000",
            "report_json: 'report.json'",
            "log_file: 'eqcheck.log'",
            f"budget_wall_s: {args.wall}",
            f"threads: {args.threads}",
        ]
        (work / "job.yaml").write_text("\n".join(job) + "\n")
        return

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
