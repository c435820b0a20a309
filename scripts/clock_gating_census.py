#!/usr/bin/env python3
"""Clock-gating census of a netlist"""

import argparse
import collections
import sys

from power_table import DOMAINS, UNIT_ORDER, Design, Fault, Netlist


def main():
    parser = argparse.ArgumentParser(description="Flip-flops behind a clock gate, by unit and clock domain")
    parser.add_argument("--netlist", required=True, help="flat netlist")
    args = parser.parse_args()

    try:
        print(f"clock_gating_census: tracing clocks in {args.netlist}", file=sys.stderr)
        netlist = Netlist(args.netlist)
    except Fault as fault:
        print(f"clock_gating_census: FAIL {fault}")
        return 1
    design = Design(netlist)

    # Count flip-flops and latches, leaving out the SRAMs
    flops = [name for name in design.register_domain if not netlist.cells[name].startswith("RM_")]
    if not flops:
        print(f"clock_gating_census: FAIL no flip-flop in {args.netlist}")
        return 1
    unknown = [name for name in flops if design.register_domain[name] == "unknown"]
    if unknown:
        print(f"clock_gating_census: FAIL {len(unknown)} flip-flops trace to no clock root, first {unknown[0]}")
        return 1

    counts = collections.defaultdict(lambda: [0, 0])
    gates = collections.defaultdict(set)
    for name in flops:
        unit = design.unit(name)
        domain = design.register_domain[name]
        gated = 1 if design.gated[name] else 0
        for key in ((unit, domain), ("all units", domain), (unit, "all"), ("all units", "all")):
            counts[key][gated] += 1
        for gate in design.gated[name]:
            gates[unit].add(gate)
            gates["all units"].add(gate)

    units = [unit for unit in UNIT_ORDER if (unit, "all") in counts]
    units += sorted(unit for unit, domain in counts if domain == "all" and unit not in units and unit != "all units")
    units.append("all units")
    columns = list(DOMAINS) + ["all"]

    print(f"Clock gating of {args.netlist}")
    print()
    print("Flip-flops behind a clock gate, of all flip-flops, by unit and clock domain")
    print()
    print(f"{'unit':<24}" + "".join(f"{column:>16}" for column in columns) + f"{'gates':>8}")
    for unit in units:
        cells = []
        for column in columns:
            ungated, gated = counts.get((unit, column), [0, 0])
            cells.append(f"{gated:>7} of {ungated + gated:<5}" if ungated + gated else f"{'-':>16}")
        print(f"{unit:<24}" + "".join(cells) + f"{len(gates.get(unit, ())):>8}")
    print()
    ungated, gated = counts[("all units", "all")]
    print(f"{gated} of {ungated + gated} flip-flops sit behind one of {len(gates['all units'])} clock gates, "
          f"and {ungated} load on every edge of their clock.")
    print()
    print("Flip-flops that load on every edge, by unit and clock domain")
    print()
    print(f"{'unit':<24}" + "".join(f"{column:>10}" for column in columns))
    for unit in units:
        print(f"{unit:<24}" + "".join(f"{counts.get((unit, column), [0, 0])[0]:>10}" for column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
