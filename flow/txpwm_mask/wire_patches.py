#!/usr/bin/env python3
"""Patches of the routed wires in a DEF

Writes each RECT patch of the NETS section as one line, net, layer and box in database units:
``net layer xl yl xh yh``. OpenDB's wire path iterator does not give these patches, so a route that holds the
wires as special boxes adds them from this list. An entry that cannot be read stops the script.
"""

import argparse
import re

POINT = r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
PATCH = re.compile(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)(?:\s+TAPER)?\s+" + POINT
                   + r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="List the RECT patches of a DEF's routed nets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"wire_patches: {args.def_file} has no NETS section")
    lines = []
    nets = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\n", text[start.end():end.start()], re.M | re.S):
        nets += 1
        name, body = match.group(1), match.group(2)
        count = body.count("RECT")
        found = PATCH.findall(body)
        if len(found) != count:
            raise SystemExit(f"wire_patches: net {name} has {count} RECT entries, {len(found)} of them readable")
        for layer, x, y, dx1, dy1, dx2, dy2 in found:
            x, y = int(x), int(y)
            lines.append(f"{name} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}")
    if nets != int(start.group(1)):
        raise SystemExit(f"wire_patches: {args.def_file} lists {start.group(1)} nets but holds {nets}")
    with open(args.output, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"wire_patches: {len(lines)} patches of {nets} nets in {args.output}", flush=True)


if __name__ == "__main__":
    main()
