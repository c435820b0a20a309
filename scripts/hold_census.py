#!/usr/bin/env python3
# Hold cell census

import argparse
import collections
import fnmatch
import re
import sys


class CensusError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")


def base_pin(name):
    return name.split("[", 1)[0]


# Liberty: pin directions, clock pins, sequential cells, clock gates and check arcs
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*)\s*;?'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?:"(?:[^"\\]|\\.)*"|[^;{}])*\)\s*;'
    r'|(?P<other>\S)',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock_pins = set()
        self.gate_clock_pins = set()
        self.sequential = False
        self.checks = collections.defaultdict(set)


def read_liberty(paths, cells):
    for path in paths:
        text = read_text(path).replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        pin_depth = 0
        timing = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                arg = match.group("args").strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(arg, Cell(arg))
                elif kind in ("pin", "bus") and cell is not None and pin is None:
                    pin = base_pin(arg)
                    pin_depth = len(stack)
                elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                    cell.sequential = True
                elif kind == "timing" and pin is not None:
                    timing = {}
            elif match.group("close"):
                if not stack:
                    raise CensusError(f"{path}: unbalanced brace at offset {match.start()}")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and pin is not None and len(stack) < pin_depth:
                    pin = None
                elif kind == "timing" and timing is not None:
                    if timing.get("timing_type", "").startswith(("hold", "setup")) and "related_pin" in timing:
                        for related in timing["related_pin"].split():
                            cell.checks[pin].add(base_pin(related))
                    timing = None
            elif match.group("attr"):
                name = match.group("attr")
                value = match.group("value").strip().strip('"')
                if cell is None:
                    continue
                if timing is not None and name in ("timing_type", "related_pin"):
                    timing[name] = value
                elif pin is not None and name == "direction":
                    cell.direction.setdefault(pin, value)
                elif pin is not None and name == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif pin is not None and name == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock_pins.add(pin)
        if stack:
            raise CensusError(f"{path}: {len(stack)} groups left open at the end")
        print(f"hold_census: read {path}", flush=True)


# DEF: components and net connections
DEF_COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;?\s*$')
DEF_NET = re.compile(r'^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(\+.*|;)?\s*$')
DEF_CONNECTIONS = re.compile(r'^((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*(\+.*|;)?\s*$')
DEF_PAIR = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
DEF_PROPERTY = re.compile(r'^\s*(\+|NEW\b)')


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    in_statement = False
    with_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if re.match(r'^COMPONENTS\s+\d+\s*;', stripped):
                    section = "components"
                elif re.match(r'^(SPECIAL)?NETS\s+\d+\s*;', stripped):
                    section = "nets"
                continue
            if stripped in ("END COMPONENTS", "END NETS", "END SPECIALNETS"):
                section = None
                continue
            if not stripped:
                continue
            if section == "components":
                if in_statement:
                    if not DEF_PROPERTY.match(stripped):
                        raise CensusError(f"{path}:{number}: unparsed component line: {stripped[:80]}")
                    in_statement = not stripped.endswith(";")
                    continue
                match = DEF_COMPONENT.match(line)
                if not match:
                    raise CensusError(f"{path}:{number}: unparsed component line: {stripped[:80]}")
                masters[unescape(match.group(1))] = match.group(2)
                in_statement = not stripped.endswith(";")
                continue
            if in_statement:
                if with_pins:
                    match = DEF_CONNECTIONS.match(line)
                    if match and match.group(1).strip():
                        nets[net].extend(DEF_PAIR.findall(match.group(1)))
                        with_pins = match.group(2) is None
                        in_statement = not stripped.endswith(";")
                        continue
                if not DEF_PROPERTY.match(stripped) and stripped != ";":
                    raise CensusError(f"{path}:{number}: unparsed net line: {stripped[:80]}")
                with_pins = False
                in_statement = not stripped.endswith(";")
                continue
            match = DEF_NET.match(line)
            if not match:
                raise CensusError(f"{path}:{number}: unparsed net line: {stripped[:80]}")
            net = unescape(match.group(1))
            nets.setdefault(net, []).extend(DEF_PAIR.findall(match.group(2)))
            with_pins = match.group(3) is None
            in_statement = not stripped.endswith(";")
    if section is not None or in_statement:
        raise CensusError(f"{path}: ends inside the {section or 'last'} section")
    if not masters or not nets:
        raise CensusError(f"{path}: no components or nets found")
    pins = {}
    for name, pairs in nets.items():
        pairs[:] = [(unescape(inst), unescape(pin)) for inst, pin in pairs if inst != "*"]
        for inst, pin in pairs:
            if inst != "PIN":
                pins[(inst, pin)] = name
    print(f"hold_census: read {path}: {len(masters)} components, {len(nets)} nets", flush=True)
    return masters, nets, pins


# SDC: clock sources
SDC_CLOCK = re.compile(r'^\s*create_clock\s+.*-name\s+(\S+)\s+.*\[get_(pins|ports)\s+\{?([^\]\}]+)\}?\]\s*(#.*)?$')


def read_clocks(path):
    sources = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.lstrip().startswith("create_clock"):
            continue
        match = SDC_CLOCK.match(line)
        if not match:
            raise CensusError(f"{path}:{number}: unparsed clock line: {line.strip()[:80]}")
        for source in match.group(3).split():
            key = tuple(source.split("/", 1)) if match.group(2) == "pins" else ("PIN", source)
            sources[key] = match.group(1)
    if not sources:
        raise CensusError(f"{path}: no create_clock found")
    return sources


class Design:
    def __init__(self, masters, nets, pins, cells, sources, test_sources):
        self.masters = masters
        self.nets = nets
        self.pins = pins
        self.cells = cells
        self.sources = sources
        self.test_sources = test_sources
        self.root_cache = {}
        self.end_cache = {}
        self.start_cache = {}
        self.by_inst = collections.defaultdict(list)
        for (inst, pin), net in pins.items():
            self.by_inst[inst].append((pin, net))
        physical = collections.Counter(masters[inst] for inst in self.by_inst if masters.get(inst) not in cells)
        if physical:
            print(f"hold_census: {sum(physical.values())} connected instances of {len(physical)} masters "
                  f"without Liberty taken as physical ({', '.join(sorted(physical))})", flush=True)

    def cell(self, inst):
        master = self.masters.get(inst)
        if master not in self.cells:
            raise CensusError(f"{inst}: master {master} is in no Liberty file given")
        return self.cells[master]

    def timed(self, inst):
        return inst != "PIN" and self.masters.get(inst) in self.cells

    def direction(self, inst, pin):
        cell = self.cell(inst)
        direction = cell.direction.get(base_pin(pin))
        if direction is None:
            raise CensusError(f"{inst}/{pin}: no such pin in {cell.name}")
        return direction

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.timed(inst) and self.direction(inst, pin) == "output":
                return inst, pin
        return None

    def inputs(self, inst):
        return [(pin, net) for pin, net in self.by_inst[inst] if self.direction(inst, pin) in ("input", "inout")]

    def outputs(self, inst):
        return [(pin, net) for pin, net in self.by_inst[inst] if self.direction(inst, pin) == "output"]

    def combinational(self, inst):
        cell = self.cell(inst)
        return not cell.sequential and not cell.checks and not cell.name.startswith("sg13g2_IOPad")

    # Clocks that reach a net, through buffers, gates and muxes, up to a register
    def roots(self, net):
        if net in self.root_cache:
            return self.root_cache[net]
        self.root_cache[net] = frozenset()
        found = set()
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN" and ("PIN", pin) in self.sources:
                found.add(self.sources[("PIN", pin)])
        driver = self.driver(net)
        if driver is not None:
            if driver in self.sources:
                found.add(self.sources[driver])
            else:
                inst = driver[0]
                cell = self.cell(inst)
                if not cell.sequential or cell.gate_clock_pins:
                    for pin, other_net in self.inputs(inst):
                        if cell.gate_clock_pins and base_pin(pin) not in cell.gate_clock_pins:
                            continue
                        found |= self.roots(other_net)
        self.root_cache[net] = frozenset(found)
        return self.root_cache[net]

    # Timing endpoints that a net reaches through logic
    def endpoints(self, net, skip=()):
        if net in self.end_cache:
            return self.end_cache[net]
        self.end_cache[net] = frozenset()
        found = set()
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                found.add((inst, pin))
            elif inst in skip or not self.timed(inst) or self.direction(inst, pin) == "output":
                continue
            elif self.combinational(inst):
                for _, other_net in self.outputs(inst):
                    found |= self.endpoints(other_net)
            else:
                found.add((inst, pin))
        self.end_cache[net] = frozenset(found)
        return self.end_cache[net]

    # Masters of the startpoints behind a net, through logic
    def startpoints(self, net):
        if net in self.start_cache:
            return self.start_cache[net]
        self.start_cache[net] = frozenset()
        found = set()
        driver = self.driver(net)
        if driver is not None:
            inst = driver[0]
            if self.combinational(inst):
                for _, other_net in self.inputs(inst):
                    found |= self.startpoints(other_net)
            else:
                found.add(self.masters[inst])
        self.start_cache[net] = frozenset(found)
        return self.start_cache[net]

    def pin_clock_net(self, inst, pin):
        cell = self.cell(inst)
        if cell.sequential and cell.clock_pins and not cell.gate_clock_pins:
            clock_pin = sorted(cell.clock_pins)[0]
        else:
            related = cell.checks.get(base_pin(pin))
            if not related:
                return None
            clock_pin = sorted(related)[0]
        if (inst, clock_pin) in self.sources:
            return ("source", self.sources[(inst, clock_pin)])
        net = self.pins.get((inst, clock_pin))
        return ("net", net) if net else None

    def domain(self, inst, pin):
        found = self.pin_clock_net(inst, pin)
        if found is None:
            return None
        kind, value = found
        roots = {value} if kind == "source" else set(self.roots(value))
        functional = roots - self.test_sources
        roots = functional or roots
        return "+".join(sorted(roots)) if roots else "unclocked"


def main():
    parser = argparse.ArgumentParser(description="Count hold cells by chain endpoint and clock domain.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints, for the clock sources")
    parser.add_argument("--shift-sdc", help="scan shift constraints, whose clock sources count only where no other clock reaches")
    parser.add_argument("--sram", required=True, help="SRAM master name or pattern")
    parser.add_argument("--front-end", required=True, help="front-end master name")
    parser.add_argument("--prefix", default="hold", help="hold cell instance name prefix")
    parser.add_argument("--output", help="report file")
    args = parser.parse_args()

    cells = {}
    read_liberty(args.liberty, cells)
    sources = read_clocks(args.sdc)
    test_sources = set()
    if args.shift_sdc:
        shift = read_clocks(args.shift_sdc)
        test_sources = {sources[key] for key in shift if key in sources}
    masters, nets, pins = read_def(args.def_file)
    design = Design(masters, nets, pins, cells, sources, test_sources)

    # Find hold cells and the nets they drive
    holds = {inst for inst in masters if inst.startswith(args.prefix)}
    print(f"hold_census: {len(holds)} cells named {args.prefix}*", flush=True)
    output_net = {}
    input_net = {}
    for inst in holds:
        cell = design.cell(inst)
        for pin, direction in cell.direction.items():
            net = pins.get((inst, pin))
            if net is None:
                continue
            if direction == "output":
                output_net[inst] = net
            elif direction == "input":
                input_net[inst] = net
        if inst not in output_net or inst not in input_net:
            raise CensusError(f"{inst}: not a connected one-input cell ({masters[inst]})")

    # Group the cells into chains, from each head whose input no hold cell drives
    heads = [inst for inst in holds if (design.driver(input_net[inst]) or ("", ""))[0] not in holds]
    chains = []
    seen = set()
    for head in sorted(heads):
        members = []
        sinks = []
        stack = [head]
        while stack:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            members.append(inst)
            for other, pin in nets[output_net[inst]]:
                if other in holds and design.direction(other, pin) == "input":
                    stack.append(other)
            sinks.extend(design.endpoints(output_net[inst], skip=holds))
        chains.append((head, members, sorted(set(sinks))))
    if len(seen) != len(holds):
        raise CensusError(f"{len(holds) - len(seen)} hold cells sit in loops or have no head")

    # Classify each chain by its endpoints and its source
    sram_pattern = args.sram
    classes = [
        ("SRAM A_ADDR", lambda master, pin: fnmatch.fnmatch(master, sram_pattern) and base_pin(pin) == "A_ADDR"),
        ("SRAM A_DIN", lambda master, pin: fnmatch.fnmatch(master, sram_pattern) and base_pin(pin) == "A_DIN"),
        ("SRAM A_BM", lambda master, pin: fnmatch.fnmatch(master, sram_pattern) and base_pin(pin) == "A_BM"),
        ("SRAM A_MEN/A_WEN/A_REN", lambda master, pin: fnmatch.fnmatch(master, sram_pattern)
         and base_pin(pin) in ("A_MEN", "A_WEN", "A_REN")),
        ("SRAM other", lambda master, pin: fnmatch.fnmatch(master, sram_pattern)),
    ]
    names = [name for name, _ in classes] + ["DOUT registers", "front end", "rest"]
    cells_by_class = collections.Counter()
    chains_by_class = collections.Counter()
    cells_by_domain = collections.Counter()
    cells_by_master = collections.Counter()
    lengths = collections.defaultdict(list)
    for head, members, sinks in chains:
        starts = design.startpoints(input_net[head])
        label = None
        for name, test in classes:
            if any(inst != "PIN" and test(masters[inst], pin) for inst, pin in sinks):
                label = name
                break
        if label is None and any(fnmatch.fnmatch(master, sram_pattern) for master in starts):
            label = "DOUT registers"
        if label is None and (args.front_end in starts
                              or any(inst != "PIN" and masters[inst] == args.front_end for inst, _ in sinks)):
            label = "front end"
        label = label or "rest"
        domains = set()
        for inst, pin in sinks:
            if inst != "PIN":
                found = design.domain(inst, pin)
                if found:
                    domains.add(found)
        if not domains:
            domains = {"port"} if any(inst == "PIN" for inst, _ in sinks) else {"unclocked"}
        domain = "+".join(sorted(domains))
        cells_by_class[label] += len(members)
        chains_by_class[label] += 1
        cells_by_domain[(label, domain)] += len(members)
        lengths[label].append(len(members))
        for inst in members:
            cells_by_master[masters[inst]] += 1

    # Report
    lines = [f"{'class':<24} {'chains':>7} {'cells':>7} {'longest':>8}"]
    for name in names:
        if chains_by_class[name]:
            lines.append(f"{name:<24} {chains_by_class[name]:>7} {cells_by_class[name]:>7} {max(lengths[name]):>8}")
    sram_cells = sum(cells_by_class[name] for name, _ in classes)
    lines.append(f"{'total':<24} {len(chains):>7} {len(holds):>7}")
    lines.append(f"{'at SRAM pins':<24} {'':>7} {sram_cells:>7}")
    lines.append("")
    lines.append(f"{'class':<24} {'domain':<20} {'cells':>7}")
    for (name, domain), count in sorted(cells_by_domain.items(), key=lambda item: (names.index(item[0][0]), item[0][1])):
        lines.append(f"{name:<24} {domain:<20} {count:>7}")
    lines.append("")
    lines.append(f"{'cell':<24} {'count':>7}")
    for master, count in sorted(cells_by_master.items()):
        lines.append(f"{master:<24} {count:>7}")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CensusError as error:
        print(f"hold_census: error: {error}", file=sys.stderr)
        sys.exit(1)
