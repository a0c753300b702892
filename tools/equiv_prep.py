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
    args = parser.parse_args()

    work = Path(args.work)
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_ports(text, args.top, args.remove_port))

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"

    # Two netlists of one synthesis script keep the same registers, so they
    # are paired by name and every register's next state is compared. The
    # pulse rule is off, since it judges clocks and resets, not next states,
    # unless the job is to prove the two equal (--control-rule).
    if args.golden:
        golden = Path(args.golden).read_text()
        (inputs / "golden.v").write_text(strip_ports(golden, args.top, args.remove_port))
        job = [
            "input_paths:",
            "  - ['in/golden.v']",
            "  - ['in/net.v']",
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
