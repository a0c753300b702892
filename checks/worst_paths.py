#!/usr/bin/env python3
# ============================================================================
# worst_paths.py: worst flat paths by class
# ============================================================================

import argparse
import json
import re
import sys

# First match wins; names are flat, with the slice and prefetcher instances
CLASSES = [
    ("scan", re.compile(r"/SI$|scan_")),
    ("packet buffer ports", re.compile(r"(^|/)pb_|u_prefetch/.*u_response|u_prefetch/.*u_request")),
    ("handler ports", re.compile(r"(^|/)core\d+_|u_core\d\.(cmd|ld)_|u_core\d\.skid|u_core\d\.head")),
    ("fill bus", re.compile(r"fill_|u_fill|u_st2\.fill")),
    ("return lanes", re.compile(r"ret_|u_return|u_st2\.ret|g_lane")),
    ("SRAM", re.compile(r"u_ram|u_sram|u_staging")),
    ("crossing", re.compile(r"u_sync|_sync\.|u_settings|u_status")),
    ("ring", re.compile(r"u_ring_node|(^|/)ring_")),
]


def class_of(start, end):
    for label, pattern in CLASSES:
        if pattern.search(start) or pattern.search(end):
            return label
    return "internal"


def level_of(name):
    found = re.match(r"(u_slice\d|u_prefetch)/", name)
    return found.group(1) if found else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    for path in arguments.reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise SystemExit(f"worst paths: {path}: {error}")
        paths = report.get("checks") if isinstance(report, dict) else None
        if not paths:
            raise SystemExit(f"worst paths: {path} holds no path")
        if len(paths) < arguments.count:
            raise SystemExit(f"worst paths: {path} holds {len(paths)} paths, not {arguments.count}")
        # Each path group gives its own worst paths; the worst of them all count
        paths = sorted(paths, key=lambda entry: float(entry["slack"]))[:arguments.count]
        title = path.rsplit("/", 1)[-1].removesuffix(".json")
        lines.append(f"{title}: the {len(paths)} worst paths over every path group, one an endpoint")
        counts = {}
        for entry in paths:
            start = entry.get("startpoint") or entry.get("source")
            end = entry.get("endpoint") or entry.get("target")
            slack = entry.get("slack")
            if start is None or end is None or slack is None:
                raise SystemExit(f"worst paths: {path}: a path without startpoint, endpoint or slack")
            label = class_of(start, end)
            counts[label] = counts.get(label, 0) + 1
            lines.append(f"  {float(slack) * 1e12:8.1f} ps  {label:20s} {level_of(start):10s} {start} -> {end}")
        lines.append("  by class: " + ", ".join(f"{label} {count}" for label, count in
                                               sorted(counts.items(), key=lambda item: -item[1])))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("   ")))


if __name__ == "__main__":
    sys.exit(main())
