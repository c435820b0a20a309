#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design"""
import argparse
import re
import sys


def net_wiring(path):
    """Map each regular net to its routing text, with a flag for nets that hold any wire"""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_rerouted: FAIL no NETS section in {path}")
    for block in text[start:end].split(";")[:-1]:
        block = block.strip()
        match = re.match(r"(?:NETS \d+\s+)?- (\S+)", block)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        routed = block.find("+ ROUTED")
        connections = " ".join(sorted(re.findall(r"\( (\S+ \S+) \)", block[:routed if routed >= 0 else None])))
        nets[name] = (connections, block[routed:] if routed >= 0 else "")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--change-list", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # name the change nets from the list
    change_nets = set()
    with open(args.change_list) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 2:
                continue
            if fields[0] == "net":
                change_nets.add(fields[1])
            elif fields[0] in ("cut", "connect"):
                change_nets.add(fields[3])
            elif fields[0] == "move":
                change_nets.update(fields[3:5])
    print(f"eco_rerouted: {len(change_nets)} change nets in {args.change_list}")

    # compare every net's pins and wiring
    start = net_wiring(args.start)
    final = net_wiring(args.final)
    print(f"eco_rerouted: {len(start)} nets in the start, {len(final)} in the final layout")
    rows = []
    for name in sorted(set(start) | set(final)):
        before = start.get(name, ("", ""))
        after = final.get(name, ("", ""))
        if before == after:
            continue
        kind = "change" if name in change_nets else "neighbour"
        reason = "pins" if before[0] != after[0] else "wires"
        rows.append((kind, name, reason))
    missing = sorted(net for net in change_nets if net not in final or not final[net][1])
    with open(args.output, "w") as out:
        out.write(f"{'kind':10} {'net':60} differs\n")
        for kind, name, reason in rows:
            out.write(f"{kind:10} {name:60} {reason}\n")
    changed = sum(1 for row in rows if row[0] == "change")
    neighbours = len(rows) - changed
    print(f"eco_rerouted: {len(rows)} nets rerouted: {changed} change nets, {neighbours} neighbours; list in {args.output}")
    if missing:
        print(f"eco_rerouted: FAIL change nets without wires: {' '.join(missing)}")
        return 1
    stray = [name for kind, name, reason in rows if kind == "neighbour" and reason == "pins"]
    if stray:
        print(f"eco_rerouted: FAIL nets outside the list changed their pins: {' '.join(stray[:5])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
