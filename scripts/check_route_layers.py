#!/usr/bin/env python3
# Signal routing layers of the final layout

import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def main(path):
    print(f"check_route_layers: reading {path}")
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_route_layers: FAIL cannot read the layout: {error}")
        return 1

    # take the regular nets only: supply nets and the ports' own shapes are not signal routing
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        print("check_route_layers: FAIL the layout has no NETS section")
        return 1

    # count the wire segments and vias on each layer, net by net
    nets = 0
    wires = {}
    above = {}
    for net in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", net)
        if not name:
            continue
        nets += 1
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", net):
            wires[layer] = wires.get(layer, 0) + 1
            if layer not in ALLOWED:
                above.setdefault(name.group(1), set()).add(layer)

    # report and judge
    if not wires:
        print("check_route_layers: FAIL no routed wire found")
        return 1
    for layer in sorted(wires):
        print(f"check_route_layers: {layer}: {wires[layer]} segments")
    if above:
        examples = ", ".join(f"{net} on {'/'.join(sorted(layers))}" for net, layers in list(above.items())[:5])
        print(f"check_route_layers: FAIL {len(above)} signal nets are routed above Metal5, such as {examples}")
        return 1
    print(f"check_route_layers: pass, {nets} signal nets routed on Metal1 to Metal5 only")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_route_layers.py LAYOUT.def")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
