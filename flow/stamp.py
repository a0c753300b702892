#!/usr/bin/env python3
# ============================================================================
# stamp.py: content stamp of a layout stage
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import tempfile

# A setting is read by name: env(NAME) in Tcl, "NAME" or f"NAME_{...}" in Python
SETTING_READ = re.compile(r"""(?:env\(|["'])([A-Z][A-Z0-9]*)_""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("inputs", nargs="*")
    arguments = parser.parse_args()

    lines = []
    prefixes = {"FLOW"}
    for path in arguments.inputs:
        with open(path, "rb") as handle:
            content = handle.read()
        lines.append(f"{hashlib.md5(content).hexdigest()}  {path}")
        if path.endswith((".tcl", ".py")):
            prefixes.update(SETTING_READ.findall(content.decode(errors="replace")))

    # Every setting line whose prefix a script of the stage reads
    with open(arguments.settings) as handle:
        for line in handle:
            match = re.match(r"([A-Z][A-Z0-9]*)_\w*\s*=", line)
            if match and match.group(1) in prefixes:
                lines.append(line.rstrip("\n"))

    text = "\n".join(lines) + "\n"
    try:
        with open(arguments.out) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass

    # Levels that run side by side stamp the same shared inputs
    folder = os.path.dirname(arguments.out) or "."
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as handle:
        handle.write(text)
    os.replace(handle.name, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
