# ============================================================================
# bad_routed.py: routed DEF with known faults for the layout check
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        text = handle.read()

    # A fill cell taken out leaves a gap in its row
    fill = re.search(r"^\s*- \S+ (?:FILLER|DECAP)\S* .*?;\n", text, re.M | re.S)
    if not fill:
        raise SystemExit("bad_routed: no fill cell in the DEF")
    text = text[:fill.start()] + text[fill.end():]
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)

    # One segment of a signal net moved up to M7
    nets = text.index("\nNETS ")
    segment = re.compile(r"NEW M[2-6] ")
    match = segment.search(text, nets)
    if not match:
        raise SystemExit("bad_routed: no routed segment to move")
    text = text[:match.start()] + "NEW M7 " + text[match.end():]

    # The first scan input in the nets tied back to its own flop's output,
    # which cuts that flop's chain in two
    load = re.search(r"\( (\S+) SI \)", text[nets:])
    if not load:
        raise SystemExit("bad_routed: no scan input in the nets")
    flop = load.group(1)
    at = nets + load.start()
    text = text[:at] + text[at + len(load.group(0)):]
    output = re.search(r"- (\S+) ((?:\( \S+ \S+ \) )*)\( " + re.escape(flop) + r" QN \)", text[nets:])
    if not output:
        raise SystemExit(f"bad_routed: the output net of {flop} is not found")
    at = nets + output.start()
    text = text[:at] + output.group(0) + f" ( {flop} SI )" + text[at + len(output.group(0)):]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"bad_routed: {arguments.out}, without {fill.group(0).split()[1]}, a segment on M7, "
          f"{flop} off its chain")


if __name__ == "__main__":
    sys.exit(main())
