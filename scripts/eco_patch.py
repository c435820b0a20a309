#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)
PATTERNS = 32768

SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[(){},.;:\[\]]")


def progress(text):
    print(f"eco_patch: {text}", flush=True)


def fail(text):
    print(f"eco_patch: FAIL {text}", flush=True)
    sys.exit(1)


# Read pin directions and the sequential cells of the libraries
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]:]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(3))
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(3))
                if function:
                    functions[pin.group(2)] = function.group(1).replace(" ", "")
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            inputs = [p for p, d in pins.items() if d == "input"]
            outputs = [p for p, d in pins.items() if d == "output"]
            kind = None
            if len(inputs) == 1 and len(outputs) == 1 and not sequential:
                function = functions.get(outputs[0], "").replace("(", "").replace(")", "")
                if function == inputs[0]:
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    kind = "inverter"
            cells[name] = {"pins": pins, "sequential": sequential, "kind": kind,
                           "input": inputs[0] if kind else None, "functions": functions}
    return cells


# Read a flat structural netlist: instances with their pin-to-net bits
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(3)
    ports = {}
    for kind, rest in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
        rng = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest)
        names = rng.group(3) if rng else rest
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            name = name.lstrip("\\")
            if rng:
                high, low = int(rng.group(1)), int(rng.group(2))
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        if tokens[2] != "(":
            continue
        master = tokens[0]
        name = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens):
                pin = tokens[position + 1]
                position += 3
                bits = []
                depth = 1
                while position < len(tokens) and depth > 0:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        bits.append(token.lstrip("\\"))
                    position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif len(bits) > 1:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            else:
                position += 1
        instances[name] = (master, pins)
    return ports, instances


# Random leaf values in blocks of differing weight
# Uniform patterns seldom reach a rare condition such as one value of an 8-bit address, so
# each block of patterns gives each leaf a weight of 1/16, 1/2 or 15/16 at random.
BLOCK = 256


def weighted_patterns():
    value = 0
    for block in range(PATTERNS // BLOCK):
        weight = random.randrange(3)
        bits = random.getrandbits(BLOCK)
        if weight == 0:
            for _ in range(3):
                bits &= random.getrandbits(BLOCK)
        elif weight == 2:
            for _ in range(3):
                bits |= random.getrandbits(BLOCK)
        value |= bits << (block * BLOCK)
    return value


class Netlist:
    def __init__(self, path, cells, physical=()):
        self.ports, self.instances = read_netlist(path)
        for name in [n for n, (master, _) in self.instances.items() if master in physical]:
            del self.instances[name]
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                fail(f"{path}: no library cell {master} for {name}")
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}
        self.values = {}
        self.leaf_memo = {}

    # Values of a net under random values of the leaves, all patterns at once
    def value(self, net, leaves, mask):
        if net in self.values:
            return self.values[net]
        signature_leaf = None
        if re.match(r"\d+'", net):
            result = mask if net.endswith("1") else 0
        elif net not in self.driver:
            signature_leaf = f"U|{net}"
        else:
            name, pin = self.driver[net]
            if name == "port":
                signature_leaf = f"P|{pin}"
            elif self.boundary(name):
                signature_leaf = f"R|{SUFFIX.sub('', name)}|{pin}"
            else:
                master, pins = self.instances[name]
                function = self.cells[master]["functions"].get(pin)
                if not function:
                    fail(f"no function for {master}/{pin}")
                scope = {}
                for input_pin, input_net in pins.items():
                    if self.direction(master, input_pin) != "output":
                        scope[input_pin] = self.value(input_net, leaves, mask)
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                try:
                    result = eval(expression, {"__builtins__": {}}, scope) & mask
                except Exception as error:
                    fail(f"cannot evaluate {master}/{pin} = {function}: {error}")
        if signature_leaf is not None:
            if signature_leaf not in leaves:
                leaves[signature_leaf] = weighted_patterns()
            result = leaves[signature_leaf]
        self.values[net] = result
        return result

    # Registers, ports and macro pins that a net's cone reads, as a set of leaf names
    def leaf_set(self, net):
        if net in self.leaf_memo:
            return self.leaf_memo[net]
        driver = self.driver.get(net)
        if driver is None or re.match(r"\d+'", net):
            result = frozenset()
        elif driver[0] == "port" or self.boundary(driver[0]):
            result = frozenset([self.signature(net)])
        else:
            master, pins = self.instances[driver[0]]
            parts = set()
            for pin, input_net in pins.items():
                if self.direction(master, pin) != "output":
                    parts |= self.leaf_set(input_net)
            result = frozenset(parts)
        self.leaf_memo[net] = result
        return result

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        if pin in pins:
            return pins[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        return pins.get(bus, "input")

    def boundary(self, name):
        master = self.instances[name][0]
        return self.cells[master]["sequential"] or not master.startswith("sg13g2_") \
            or master.startswith("sg13g2_IOPad")

    # Signature of a net: its cone back to registers, macros, pads and ports
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if re.match(r"\d+'", net):
            value = f"C|{net}"
        elif net not in self.driver:
            value = f"U|{net}"
        else:
            name, pin = self.driver[net]
            if name == "port":
                value = f"P|{pin}"
            elif self.boundary(name):
                value = f"R|{SUFFIX.sub('', name)}|{pin}"
            elif self.cells[self.instances[name][0]]["kind"] == "buffer":
                master, pins = self.instances[name]
                value = self.signature(pins[self.cells[master]["input"]])
            elif self.cells[self.instances[name][0]]["kind"] == "inverter":
                master, pins = self.instances[name]
                inner = self.signature(pins[self.cells[master]["input"]])
                value = inner[2:] if inner.startswith("N|") else "N|" + inner
            else:
                master, pins = self.instances[name]
                parts = [re.sub(r"_\d+$", "", master), pin]
                for input_pin in sorted(pins):
                    if self.direction(master, input_pin) != "output":
                        parts.append(f"{input_pin}={self.signature(pins[input_pin])}")
                value = "G|" + hashlib.sha1("|".join(parts).encode()).hexdigest()[:20]
        self.memo[net] = value
        return value


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--physical", nargs="*", default=[], help="pad-ring cells without timing views")
    parser.add_argument("--scan-swap", nargs="+", required=True, help="plain:scan master pairs")
    parser.add_argument("--tcl", required=True, help="patch for the layout tool")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    progress(f"{len(cells)} library cells")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells, set(args.physical))
    progress(f"{len(old.instances)} cells before, {len(new.instances)} after, {len(layout.instances)} in the layout")
    swap = dict(pair.split(":") for pair in args.scan_swap)

    # Index the boundary cells by their register names
    def boundary_index(netlist):
        index = {}
        for name in netlist.instances:
            if netlist.boundary(name):
                key = SUFFIX.sub("", name)
                if key in index:
                    fail(f"two cells share the register name {key}")
                index[key] = name
        return index

    old_regs = boundary_index(old)
    new_regs = boundary_index(new)
    layout_regs = boundary_index(layout)

    # Compare every boundary input and output port of the two designs
    changed = []
    random.seed(1)
    leaves = {}
    mask = (1 << PATTERNS) - 1
    added = [key for key in new_regs if key not in old_regs]
    removed = [key for key in old_regs if key not in new_regs]
    added_keys = set(added)
    removed_keys = set(removed)
    for key, name in new_regs.items():
        master, pins = new.instances[name]
        if key in old_regs:
            old_master, old_pins = old.instances[old_regs[key]]
            if re.sub(r"_\d+$", "", old_master) != re.sub(r"_\d+$", "", master):
                fail(f"{key} changes from {old_master} to {master}")
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                continue
            if key not in old_regs:
                changed.append((key, pin, net))
                continue
            old_net = old.instances[old_regs[key]][1].get(pin, "")
            if old.signature(old_net) == new.signature(net):
                continue
            # A cone that reads a register that only one design has has changed, however rarely
            # that register matters. Otherwise weighted random patterns judge it, since
            # synthesis also moves redundant leaves between cones that it did not change.
            only_one = old.leaf_set(old_net) ^ new.leaf_set(net)
            if any(leaf.split("|")[1] in added_keys or leaf.split("|")[1] in removed_keys
                   for leaf in only_one if leaf.startswith("R|")) \
                    or old.value(old_net, leaves, mask) != new.value(net, leaves, mask):
                changed.append((key, pin, net))
    progress(f"{len(added)} registers added, {len(removed)} removed, {len(changed)} register inputs changed")
    for key, pin, net in changed[:: max(1, len(changed) // 12)]:
        progress(f"changed input {key}/{pin}")
    for key in added:
        if key in layout_regs:
            fail(f"new register {key} is already in the layout")
    for key in old_regs:
        if key not in layout_regs:
            fail(f"register {key} of the frozen design is missing from the layout")

    # Nets of the frozen design by signature, where the layout still has them from the same driver
    # Nets of the start layout that carry a cone of the patched netlist, gate for gate or by
    # equal values under every pattern over the same leaves. The second kind is taken only for
    # values far from constant, and the equivalence check of the final netlist has the last word.
    reuse = {}
    reuse_value = {}
    for net, (name, pin) in old.driver.items():
        if name == "port" or net not in layout.driver:
            continue
        layout_name, layout_pin = layout.driver[net]
        if layout_name == name and layout_pin == pin:
            reuse.setdefault(old.signature(net), net)
            level = old.value(net, leaves, mask)
            if 0.02 * PATTERNS < bin(level).count("1") < 0.98 * PATTERNS:
                reuse_value.setdefault((level, old.leaf_set(net)), net)

    lines = ["# Generated by scripts/eco_patch.py from the two synthesized netlists; do not edit", ""]
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_db [ord::get_db]")
    lines.append("set eco_new_insts {}")
    lines.append("set eco_new_flops {}")
    lines.append("set eco_clock_pins {}")
    lines.append("set eco_touched_nets {}")
    lines.append("set eco_removed_flops {}")
    lines.append("set eco_anchors {}")
    lines.append("proc eco_net {name} {")
    lines.append("  set net [$::eco_block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} { utl::error FLW 90 \"ECO patch: no net $name\" }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc eco_inst {name} {")
    lines.append("  set inst [$::eco_block findInst $name]")
    lines.append("  if {$inst eq \"NULL\"} { utl::error FLW 91 \"ECO patch: no cell $name\" }")
    lines.append("  return $inst")
    lines.append("}")
    lines.append("proc eco_connect {inst pin net} {")
    lines.append("  set iterm [$inst findITerm $pin]")
    lines.append("  if {$iterm eq \"NULL\"} { utl::error FLW 92 \"ECO patch: no pin $pin on [$inst getName]\" }")
    lines.append("  set old [$iterm getNet]")
    lines.append("  if {$old ne \"NULL\"} { $iterm disconnect; lappend ::eco_touched_nets [$old getName] }")
    lines.append("  $iterm connect $net")
    lines.append("  lappend ::eco_touched_nets [$net getName]")
    lines.append("}")
    lines.append("")

    counter = {"cell": 0, "net": 0}
    realized = {}
    new_cells = []
    reused = set()

    # Create the layout cell of a new register, macro pin aside
    layout_names = {}

    def create_register(key):
        name = new_regs[key]
        master, pins = new.instances[name]
        target = swap.get(master, master)
        # The layout keeps the brackets of a synthesized name escaped, as its netlist reader does.
        name = name.replace("[", "\\[").replace("]", "\\]")
        layout_names[key] = name
        lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {target}] {tcl_name(name)}]")
        lines.append("lappend eco_new_insts $inst")
        if target != master:
            lines.append("lappend eco_new_flops $inst")
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                net_name = f"eco_net_{counter['net']}"
                counter["net"] += 1
                lines.append(f"set net [odb::dbNet_create $eco_block {net_name}]")
                lines.append(f"[$inst findITerm {pin}] connect $net")
                realized[net] = net_name
        new_cells.append((name, target))

    for key in added:
        create_register(key)

    def layout_leaf(net):
        name, pin = new.driver[net]
        key = SUFFIX.sub("", name)
        if key in layout_regs:
            layout_inst = layout_regs[key]
            layout_net = layout.instances[layout_inst][1].get(pin)
            if layout_net is None:
                fail(f"{layout_inst}/{pin} has no net in the layout")
            return layout_net
        if key in layout_names:
            return realized[net]
        fail(f"no layout cell for {key}")

    def realize(net):
        if net in realized:
            return realized[net]
        signature = new.signature(net)
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the patched design has no driver")
        if driver[0] == "port":
            fail(f"register input {net} comes straight from port {driver[1]}")
        if new.boundary(driver[0]):
            result = layout_leaf(net)
        elif signature in reuse:
            result = reuse[signature]
            reused.add(result)
        elif (new.value(net, leaves, mask), new.leaf_set(net)) in reuse_value:
            result = reuse_value[(new.value(net, leaves, mask), new.leaf_set(net))]
            reused.add(result)
        else:
            master, pins = new.instances[driver[0]]
            inputs = {}
            for pin, input_net in sorted(pins.items()):
                if new.direction(master, pin) != "output":
                    inputs[pin] = realize(input_net)
            cell = f"eco_cell_{counter['cell']}"
            counter["cell"] += 1
            lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {cell}]")
            lines.append("lappend eco_new_insts $inst")
            for pin, input_net in sorted(inputs.items()):
                lines.append(f"[$inst findITerm {pin}] connect [eco_net {tcl_name(input_net)}]")
            result = None
            for pin, output_net in sorted(pins.items()):
                if new.direction(master, pin) == "output":
                    net_name = f"eco_net_{counter['net']}"
                    counter["net"] += 1
                    lines.append(f"set net [odb::dbNet_create $eco_block {net_name}]")
                    lines.append(f"[$inst findITerm {pin}] connect $net")
                    realized[output_net] = net_name
                    if output_net == net:
                        result = net_name
            new_cells.append((cell, master))
        realized[net] = result
        return result

    # Rewire every changed register input
    rewired = []
    for key, pin, net in changed:
        target = realize(net)
        if key in layout_names:
            inst = layout_names[key]
        else:
            inst = layout_regs[key]
            current = layout.instances[inst][1].get(pin)
            if current == target:
                continue
        master = new.instances[new_regs[key]][0]
        # A pad keeps the buffers that repair put before it: the first buffer of the chain
        # takes the new register, which stands where the pad's old register stood.
        if master.startswith("sg13g2_IOPad") and key in layout_regs:
            chain_net = layout.instances[layout_regs[key]][1].get(pin)
            chain = []
            first = None
            while chain_net in layout.driver and layout.driver[chain_net][0] != "port":
                driver = layout.driver[chain_net][0]
                driver_master, driver_pins = layout.instances[driver]
                if layout.cells[driver_master]["kind"] != "buffer":
                    break
                chain.append(chain_net)
                first = driver
                chain_net = driver_pins[layout.cells[driver_master]["input"]]
            new_driver = SUFFIX.sub("", new.driver.get(net, ("port", ""))[0])
            if first is not None and chain_net in layout.driver and new_driver in layout_names:
                # Other loads on the chain keep the old register's value: they move to its output.
                chain_cells = {layout.driver[n][0] for n in chain} | {layout_regs[key]}
                for chain_part in chain:
                    for load, load_pin in layout.loads[chain_part]:
                        if load in chain_cells or layout.instances[load][0] == "sg13g2_antennanp":
                            continue
                        lines.append(f"eco_connect [eco_inst {tcl_name(load)}] {load_pin} [eco_net {tcl_name(chain_net)}]")
                first_master = layout.instances[first][0]
                inst, pin = first, layout.cells[first_master]["input"]
                lines.append(f"lappend eco_anchors [eco_inst {tcl_name(layout_names[new_driver])}] "
                             f"[eco_inst {tcl_name(layout.driver[chain_net][0])}]")
        clock = new.cells[master]["sequential"] and pin in ("CLK", "CLK_N")
        rewired.append((key, pin, target))
        lines.append(f"eco_connect [eco_inst {tcl_name(inst)}] {pin} [eco_net {tcl_name(target)}]")
        if clock:
            lines.append(f"lappend eco_clock_pins [[eco_inst {tcl_name(inst)}] findITerm {pin}]")

    # Registers of the frozen design that the patched one drops
    for key in removed:
        lines.append(f"lappend eco_removed_flops [eco_inst {tcl_name(layout_regs[key])}]")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.report, "w") as out:
        out.write(f"registers added   {len(added)}\n")
        out.write(f"registers removed {len(removed)}\n")
        out.write(f"inputs rewired    {len(rewired)}\n")
        out.write(f"cells created     {len(new_cells)}\n")
        out.write(f"nets reused       {len(reused)}\n\n")
        for key in added:
            out.write(f"added     {key}\n")
        for key in removed:
            out.write(f"removed   {key}\n")
        for key, pin, target in rewired:
            out.write(f"rewired   {key}/{pin} <- {target}\n")
        for name, master in new_cells:
            out.write(f"cell      {name} {master}\n")
    progress(f"{len(added)} registers added, {len(rewired)} inputs rewired, {len(new_cells)} cells created, "
             f"{len(reused)} nets of the layout reused; patch in {args.tcl}")


if __name__ == "__main__":
    main()
