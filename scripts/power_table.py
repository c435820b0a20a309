#!/usr/bin/env python3
"""Power tables by category, unit and clock domain"""

import argparse
import collections
import math
import re
import sys

# Output pins of the kit's cells, the pads and the front end. Every other pin is taken as an input.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "pad", "BYTE_CLK"}
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK"}
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_")
REGISTERS = re.compile(r"^sg13g2_(s?df|dl[lh])")
FLIP_FLOPS = re.compile(r"^sg13g2_s?df")
SRAMS = re.compile(r"^RM_IHPSG13_")
PADS = re.compile(r"^sg13g2_(IOPad|Corner|Filler\d)|^bondpad_")
MUXES = re.compile(r"^sg13g2_mux2_")
BUFFERS = re.compile(r"^sg13g2_(buf|inv)_")

# Clock roots: the front end's byte clock and the two clock pads
ROOTS = {"u_dphy": "byte", "u_pad_pix_clk": "pixel", "u_pad_esc_clk": "escape"}
DOMAINS = ("byte", "pixel", "escape")

UNITS = [
    (re.compile(r"^u_core\.g_lane\[(\d)\]\."), "lane {} receiver"),
    (re.compile(r"^u_core\.u_(lane_)?merge"), "merger"),
    (re.compile(r"^u_core\.u_packet_layer\."), "packet layer"),
    (re.compile(r"^u_core\.u_line_store\."), "line store logic"),
    (re.compile(r"^u_core\.u_escape\."), "escape and registers"),
    (re.compile(r"^u_core\.u_scan_out\."), "scan-out"),
    (re.compile(r"^(clkbuf_|sram_clock_buffer_|code_clock_buffer_)"), "clock trees"),
    (re.compile(r"^hold"), "hold cells"),
    (re.compile(r"^spare_c\d+_"), "spare cells"),
    (re.compile(r"^u_pad_|^IO_"), "pads"),
]
UNIT_ORDER = ["lane 0 receiver", "lane 1 receiver", "lane 2 receiver", "lane 3 receiver", "merger", "packet layer",
              "line store logic", "SRAMs", "escape and registers", "scan-out", "clock trees", "hold cells", "spare cells",
              "pads", "other"]
CATEGORY_ORDER = ["clock-tree buffers and gates", "flip-flops", "SRAMs", "hold cells", "combinational", "spare cells",
                  "pads", "other"]
# Repair buffers carry no unit in their name and take the unit of the cells that they drive.
REPAIR = re.compile(r"^(rebuffer|load_slew|fanout|max_cap|remap|split|wire)")


class Fault(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


class Netlist:
    """Instances, their pin connections and the net drivers of a flat netlist"""

    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
        for part in text.split(";"):
            match = statement.match(part)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cell, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in connection.findall(body):
                if net:
                    pins[pin] = net.lstrip("\\").strip()
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise Fault(f"{path} holds no instance")

    def is_register(self, name):
        cell = self.cells[name]
        return bool(REGISTERS.match(cell) or SRAMS.match(cell))

    def clock_pin(self, name):
        for pin in CLOCK_PINS:
            if pin in self.pins[name]:
                return pin
        return None

    def clock_path(self, name):
        """Cells from a clock pin back to its root, and the root's domain"""
        pin = self.clock_pin(name)
        path = []
        net = self.pins[name].get(pin) if pin else None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net not in self.driver:
                return path, None
            source, out_pin = self.driver[net]
            if source in ROOTS:
                return path, ROOTS[source]
            cell = self.cells[source]
            path.append(source)
            if CLOCK_GATES.match(cell):
                net = self.pins[source].get("CLK")
            elif MUXES.match(cell):
                # Test clock muxes pass the functional clock on A0
                net = self.pins[source].get("A0")
            elif BUFFERS.match(cell):
                net = self.pins[source].get("A")
            else:
                return path, None
        return path, None


def unit_of(name, cell):
    if SRAMS.match(cell):
        return "SRAMs"
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


class Design:
    """Category, unit and domain of every instance of a netlist"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cells = {}
        self.register_domain = {}
        self.gated = {}
        for name in netlist.cells:
            if netlist.is_register(name) or CLOCK_GATES.match(netlist.cells[name]):
                path, domain = netlist.clock_path(name)
                if netlist.is_register(name):
                    self.register_domain[name] = domain or "unknown"
                    self.gated[name] = [cell for cell in path if CLOCK_GATES.match(netlist.cells[cell])]
                for cell in path:
                    self.clock_cells.setdefault(cell, domain or "unknown")
        self.data_domain = self.trace_data()
        self.units = {}
        for name, cell in netlist.cells.items():
            self.units[name] = unit_of(name, cell)
        self.loads_unit = {}

    def trace_data(self):
        """Domain of each logic cell, from the registers that its outputs reach"""
        netlist = self.netlist
        domains = collections.defaultdict(set)
        for register, domain in self.register_domain.items():
            clock = netlist.clock_pin(register)
            stack = [net for pin, net in netlist.pins[register].items() if pin != clock and pin not in OUTPUT_PINS]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net not in netlist.driver:
                    continue
                seen.add(net)
                source, _ = netlist.driver[net]
                if source in ROOTS or netlist.is_register(source) or source in self.clock_cells:
                    continue
                domains[source].add(domain)
                stack.extend(net for pin, net in netlist.pins[source].items() if pin not in OUTPUT_PINS)
        return {name: (found.pop() if len(found) == 1 else "crossing") for name, found in domains.items()}

    def unit(self, name):
        unit = self.units.get(name)
        if unit is not None:
            return unit
        if name in self.clock_cells:
            return "clock trees"
        if REPAIR.match(name) or name not in self.netlist.cells:
            return self.unit_by_loads(name, set())
        return "other"

    def unit_by_loads(self, name, visiting):
        if name in self.loads_unit:
            return self.loads_unit[name]
        visiting.add(name)
        votes = collections.Counter()
        for pin, net in self.netlist.pins.get(name, {}).items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in self.netlist.loads.get(net, []):
                unit = self.units.get(load)
                if unit is None and REPAIR.match(load) and load not in visiting:
                    unit = self.unit_by_loads(load, visiting)
                if unit is not None and unit != "other":
                    votes[unit] += 1
        unit = votes.most_common(1)[0][0] if votes else "other"
        self.loads_unit[name] = unit
        return unit

    def category(self, name, cell):
        if PADS.match(cell) or name.startswith("u_pad_"):
            return "pads"
        if SRAMS.match(cell):
            return "SRAMs"
        if name.startswith("hold"):
            return "hold cells"
        if name.startswith("spare_c"):
            return "spare cells"
        if name in self.clock_cells or CLOCK_GATES.match(cell):
            return "clock-tree buffers and gates"
        if REGISTERS.match(cell):
            return "flip-flops"
        if name in self.netlist.cells and cell.startswith("sg13g2_") and name != "u_dphy":
            return "combinational"
        return "other"

    def domain(self, name, cell):
        if PADS.match(cell) or name.startswith("u_pad_"):
            return "pads"
        if name in self.register_domain:
            return self.register_domain[name]
        if name in self.clock_cells:
            return self.clock_cells[name]
        return self.data_domain.get(name, "none")


def read_instances(path):
    """Per-instance power in watts: name -> (cell, internal, switching, leakage, total)"""
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                  "total_w"]:
        raise Fault(f"{path}: line 1 is not the header of an instance table")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fault(f"{path}: line {number} is not an instance line: {line[:80]!r}")
        name, cell = fields[0], fields[1]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Fault(f"{path}: instance {name} has no power on line {number}: {line[:80]!r}")
        if any(math.isnan(value) or math.isinf(value) for value in values):
            raise Fault(f"{path}: instance {name} has no power on line {number}: {line[:80]!r}")
        if name in power:
            raise Fault(f"{path}: instance {name} listed twice, again on line {number}")
        power[name] = (cell, *values)
    if not power:
        raise Fault(f"{path} lists no instance")
    return power


def table(title, key_name, rows, order, total):
    lines = [title, "", f"{key_name:<30} {'total mW':>10} {'internal':>10} {'switching':>10} {'leakage':>10} "
             f"{'share':>7} {'instances':>9}"]
    keys = [key for key in order if key in rows] + sorted(key for key in rows if key not in order)
    for key in keys:
        internal, switching, leakage, summed, count = rows[key]
        share = 100.0 * summed / total if total else 0.0
        lines.append(f"{key:<30} {summed * 1e3:10.3f} {internal * 1e3:10.3f} {switching * 1e3:10.3f} "
                     f"{leakage * 1e3:10.4f} {share:6.1f}% {count:9d}")
    lines.append(f"{'total':<30} {total * 1e3:10.3f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power tables by category, unit and clock domain")
    parser.add_argument("--instances", required=True, help="per-instance power table")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--title", default="Power")
    parser.add_argument("--clocks", help="toggle density of each register's clock pin, for the table of "
                                         "flip-flops whose clock runs")
    args = parser.parse_args()

    try:
        print(f"power_table: reading {args.instances}", file=sys.stderr)
        power = read_instances(args.instances)
        print(f"power_table: tracing clocks in {args.netlist}", file=sys.stderr)
        netlist = Netlist(args.netlist)
        missing = [name for name in netlist.cells if name not in power and not name.startswith("IO_BOND_")]
        if missing:
            raise Fault(f"{len(missing)} instances of the netlist have no power in {args.instances}, "
                        f"first {missing[0]}")
    except Fault as fault:
        print(f"power_table: FAIL {fault}")
        return 1

    design = Design(netlist)
    unknown = sorted(name for name, domain in design.register_domain.items() if domain == "unknown")
    if unknown:
        print(f"power_table: FAIL {len(unknown)} registers trace to no clock root, first {unknown[0]}")
        return 1

    by_category = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_domain = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    total = 0.0
    pads = 0.0
    for name, (cell, internal, switching, leakage, summed) in power.items():
        category = design.category(name, cell)
        for rows, key in ((by_category, category), (by_unit, design.unit(name)),
                          (by_domain, design.domain(name, cell))):
            row = rows[key]
            row[0] += internal
            row[1] += switching
            row[2] += leakage
            row[3] += summed
            row[4] += 1
        total += summed
        if category == "pads":
            pads += summed

    print(f"{args.title}: total {total * 1e3:.3f} mW, pads {pads * 1e3:.3f} mW, core {(total - pads) * 1e3:.3f} mW")
    print()
    print(table("By category", "category", by_category, CATEGORY_ORDER, total))
    print()
    print(table("By unit", "unit", by_unit, UNIT_ORDER, total))
    print()
    print(table("By clock domain", "domain", by_domain, list(DOMAINS) + ["crossing", "none", "pads"], total))
    print()
    if args.clocks:
        try:
            running = read_clocks(args.clocks, design)
        except Fault as fault:
            print(f"power_table: FAIL {fault}")
            return 1
        print(running_table(running, design))
        print()
    return 0


def read_clocks(path, design):
    """Registers whose clock pin toggles, from the power engine's clock file"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "density"]:
        raise Fault(f"{path} has no header line")
    running = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            running[fields[0]] = float(fields[1]) > 0.0
        except (IndexError, ValueError):
            raise Fault(f"line {number} of {path} is not an instance and a density: {line!r}")
    flops = [name for name in design.register_domain if FLIP_FLOPS.match(design.netlist.cells[name])]
    missing = [name for name in flops if name not in running]
    if missing:
        raise Fault(f"{len(missing)} registers have no clock density in {path}, first {missing[0]}")
    return running


def running_table(running, design):
    counts = collections.defaultdict(lambda: collections.Counter())
    for name, domain in design.register_domain.items():
        if running.get(name) and FLIP_FLOPS.match(design.netlist.cells[name]):
            counts[design.unit(name)][domain] += 1
    domains = list(DOMAINS)
    lines = ["Flip-flops whose clock runs, by unit and clock domain", ""]
    lines.append(f"{'unit':28s}" + "".join(f"{domain:>10s}" for domain in domains) + f"{'all':>10s}")
    for unit in UNIT_ORDER + sorted(set(counts) - set(UNIT_ORDER)):
        if unit in counts:
            row = counts[unit]
            lines.append(f"{unit:28s}" + "".join(f"{row[domain]:10d}" for domain in domains)
                         + f"{sum(row.values()):10d}")
    total = sum(sum(row.values()) for row in counts.values())
    lines.append(f"{'all units':28s}" + " " * 10 * len(domains) + f"{total:10d}")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
