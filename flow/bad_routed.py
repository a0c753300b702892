# ============================================================================
# bad_routed.py: routed DEF with known faults for the layout check
# ============================================================================

import argparse
import re
import sys

BUFFER_COPIES = 6000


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

    # Copies of a placed buffer raise the routed utilization by about 2 points
    buffer = re.search(r"^\s*- (\S+) (BUFx\S+) (\+ .*?;)\n", text, re.M | re.S)
    if not buffer:
        raise SystemExit("bad_routed: no buffer in the DEF")
    copies = "".join(f"    - bad_copy_{index} {buffer.group(2)} {buffer.group(3)}\n" for index in range(BUFFER_COPIES))
    text = text[:buffer.end()] + copies + text[buffer.end():]
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + BUFFER_COPIES} ;", 1)

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"bad_routed: {arguments.out}, without {fill.group(0).split()[1]}, a segment on M7, "
          f"{flop} off its chain, {BUFFER_COPIES} copies of {buffer.group(1)}")


if __name__ == "__main__":
    sys.exit(main())
