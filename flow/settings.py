# ============================================================================
# settings.py: reads a level's layout settings file
# ============================================================================

import os
import re
import shlex
import sys

LINE = re.compile(r"^([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$")


def load(path):
    settings = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                raise SystemExit(f"{path}:{number}: cannot read '{text}'")
            settings[match.group(1)] = match.group(2)
    return settings


def from_environment(names):
    missing = [name for name in names if name not in os.environ]
    if missing:
        raise SystemExit("settings not in the environment: " + " ".join(missing))
    return {name: os.environ[name] for name in names}


# Shell lines for a make recipe: eval "$(python3 flow/settings.py FILE)"
if __name__ == "__main__":
    for key, value in load(sys.argv[1]).items():
        print(f"export {key}={shlex.quote(value)}")
