#!/usr/bin/env python3
"""Compare the paths of a hand-off timing report with those of sign-off's report."""

import re
import sys


def read_paths(file_name):
    """Return {group: [(startpoint, endpoint, slack)]} in the report's order."""
    paths = {}
    text = open(file_name).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{file_name} has no path")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise ValueError(f"{file_name}: path from {start} lacks its endpoint, group or slack")
        paths.setdefault(group.group(1).strip(), []).append((start, end.group(1), float(slack.group(1))))
    return paths


def main():
    signed_file, handoff_file, label, tolerance = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    try:
        signed = read_paths(signed_file)
        handoff = read_paths(handoff_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    failures = 0
    for group in sorted(set(signed) | set(handoff)):
        if group not in signed or group not in handoff:
            where = "sign-off" if group not in signed else "the hand-off"
            print(f"FAIL {label} {group}: the group is missing from {where}'s report")
            failures += 1
            continue
        mine = {(start, end): slack for start, end, slack in handoff[group]}
        last = handoff[group][-1][2]

        # Compare the worst path, then every other path that sign-off lists
        for rank, (start, end, slack) in enumerate(signed[group]):
            found = mine.get((start, end))
            if rank == 0 and handoff[group][0][:2] != (start, end):
                print(f"FAIL {label} {group}: worst path {start} -> {end} at sign-off, "
                      f"{handoff[group][0][0]} -> {handoff[group][0][1]} in the hand-off")
                failures += 1
            elif found is None and slack - last <= tolerance:
                print(f"PASS {label} {group}: {start} -> {end} {slack:.4f} ns at sign-off, "
                      f"a tie with the hand-off's last listed path ({last:.4f} ns)")
            elif found is None:
                print(f"FAIL {label} {group}: {start} -> {end} ({slack:.4f} ns) is not in the hand-off's report")
                failures += 1
            elif abs(found - slack) > tolerance:
                print(f"FAIL {label} {group}: {start} -> {end} {slack:.4f} ns at sign-off, {found:.4f} ns in the "
                      f"hand-off, {1000 * (found - slack):+.1f} ps")
                failures += 1
            elif rank == 0:
                print(f"PASS {label} {group}: worst {start} -> {end} {slack:.4f} ns at sign-off, {found:.4f} ns "
                      f"in the hand-off ({1000 * (found - slack):+.1f} ps)")
    compared = sum(len(paths) for paths in signed.values())
    print(f"{'FAIL' if failures else 'PASS'} {label}: {compared} paths of {len(signed)} groups compared, "
          f"{failures} differ by more than {1000 * tolerance:.0f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
