#!/usr/bin/env python3
"""Released wires back into a routed DEF

Writes the routed DEF with the NETS entry of each listed net taken from the start's DEF, whose wires are the
released ones. A net whose pins differ between the two files is refused. With --drop-special, the listed nets
also leave the routed DEF's SPECIALNETS section, where a route that held their wires had put them.
"""

import argparse
import re
import sys


def net_entries(text, path, section="NETS"):
    start = re.search(rf"^{section} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {section}\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"restore_def: {path} has no {section} section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if len(order) != int(start.group(1)):
        kind = "special nets" if section == "SPECIALNETS" else "nets"
        raise SystemExit(f"restore_def: {path} lists {start.group(1)} {kind} but holds {len(order)}")
    return start, end, entries, order


def pins(entry):
    head = re.split(r"\n\s*\+ ", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description="Put the start's wires of the listed nets into a routed DEF.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop-special", action="store_true",
                        help="take the listed nets out of the routed DEF's SPECIALNETS section")
    args = parser.parse_args()

    start_text = open(args.start).read()
    routed_text = open(args.routed).read()
    _, _, start_entries, _ = net_entries(start_text, args.start)
    begin, end, routed_entries, order = net_entries(routed_text, args.routed)
    names = [line.strip() for line in open(args.nets) if line.strip()]

    # Take each listed net's entry from the start
    for name in names:
        if name not in start_entries or name not in routed_entries:
            raise SystemExit(f"restore_def: net {name} is not in both files")
        if pins(start_entries[name]) != pins(routed_entries[name]):
            raise SystemExit(f"restore_def: net {name} has other pins in the start")
        routed_entries[name] = start_entries[name]

    body = "".join(routed_entries[name] for name in order)
    text = routed_text[:begin.end()] + body + routed_text[end.start():]

    # Take the held nets out of the special nets, each of which must be there
    if args.drop_special:
        special_begin, special_end, special_entries, special_order = net_entries(text, args.routed, "SPECIALNETS")
        missing = [name for name in names if name not in special_entries]
        if missing:
            raise SystemExit(f"restore_def: net {missing[0]} is not a special net in {args.routed}")
        dropped = set(names)
        kept = [name for name in special_order if name not in dropped]
        body = "".join(special_entries[name] for name in kept)
        text = (text[:special_begin.start()] + f"SPECIALNETS {len(kept)} ;\n" + body
                + text[special_end.start():])
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"restore_def: {len(names)} nets given their start wires in {args.output}", flush=True)


if __name__ == "__main__":
    main()
