"""Functional ECO patch: the logic of the changed RTL's netlist that the start layout lacks.

The start is the routed layout's netlist, the new one the changed RTL's
synthesized netlist. Both are flat and keep every register under its RTL
name. Every net gets a signature: its value over a few thousand random
patterns, computed from the cells' Liberty functions, with register and macro
outputs and input ports as the free inputs. A register or clock gate input
whose signature differs from the start's is changed. Its cone in the new
netlist is walked back until it meets a net whose signature the start
layout already has, and only the gates on the way are new. Constant
signatures are never matched, so that a rare condition that no pattern
reaches cannot pass as a constant. The same holds for a signature with fewer
than 64 ones or zeros, since a function that differs only where a rare
condition holds would share it. The equivalence checks of sign-off judge
the result.

The patch is a Tcl file of lists that the ECO stage reads:
  eco_registers   {name master clock_gate {pin netref ...}} of each new register
  eco_cells       {name master {pin netref ...}} of each new gate
  eco_endpoints   {instance pin netref} of each register or gate input to reconnect
where a netref is {new NAME}, {net NAME} (a net of the start layout) or
{port NAME}.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

STATEMENT_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


def liberty_cells(paths):
    """Output pins of every cell, with the function of each that has one."""
    cells = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    cells[cell].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin in cells.get(cell, {}):
                    cells[cell][pin] = match.group(1)
    return cells


def base_name(name):
    """A register's RTL name, without the suffix that tells its inferred kind."""
    return re.sub(r"\$_\w+_$", "", name)


def is_state(master):
    return bool(re.search(r"__(s?e?df\w*|s?dl[^y]\w*)_\d+$", master)) or master.startswith("sky130_sram")


def is_gate(master):
    return bool(re.search(r"__s?dlclkp_\d+$", master))


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = DECLARATION.match(statement)
            if match:
                kind, _, high, low, names = match.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            match = STATEMENT_CELL.match(statement)
            if not match:
                sys.exit(f"eco cones: unparsed statement in {path}: {statement[:200]}")
            master, name, connections = match.groups()
            name = clean(name)
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                value = value.strip()
                if value.startswith("{"):
                    bits = [clean(bit) for bit in value.strip("{}").split(",")]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                elif value:
                    pins[pin] = clean(value)
            if master not in library:
                sys.exit(f"eco cones: {name} is a {master}, which no Liberty file holds")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"eco cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"eco cones: no cells in {path}")
        self.values = {}
        self.functions = {}

    def is_output(self, master, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.library.get(master, {})

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.library[master].get(pin)
            if text is None:
                sys.exit(f"eco cones: {master}/{pin} has no function")
            expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            self.functions[key] = compile(f"({expression}) & MASK", f"{master}/{pin}", "eval")
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if self.ports.get(top) == "input":
                self.values[top] = leaf(f"port:{top}")
                stack.pop()
                continue
            if top not in self.driver:
                self.values[top] = 0
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            if is_state(master):
                if pin == "Q_N":
                    self.values[top] = ~leaf(f"state:{base_name(name)}:Q") & MASK
                else:
                    self.values[top] = leaf(f"state:{base_name(name)}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not self.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            self.values[top] = eval(self.function(master, pin), {"MASK": MASK, "pins": values})
            stack.pop()
        return self.values[net]


LEAVES = {}
SPARSE = 64


def balanced(value):
    """A signature with enough ones and zeros to tell functions apart.

    A condition that only a few patterns reach, such as a state decode
    compared with a count, leaves a nearly constant signature, which a
    function that differs only in that rare corner would share."""
    ones = bin(value).count("1")
    return SPARSE <= ones <= PATTERNS - SPARSE


def leaf(name):
    """Patterns of a free input: half at even odds, a quarter mostly low, a quarter mostly high."""
    if name not in LEAVES:
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
        generator = random.Random(seed)
        quarter = PATTERNS // 4
        even = generator.getrandbits(2 * quarter)
        low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
        high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
        LEAVES[name] = even | low << (2 * quarter) | high << (3 * quarter)
    return LEAVES[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout added or rewired (glob), left out of the comparison")
    args = parser.parse_args()

    library = liberty_cells(args.lib)
    start = Netlist(args.start, library)
    new = Netlist(args.new, library)

    start_state = {base_name(name): name for name, (master, _) in start.cells.items() if is_state(master)}
    new_state = {base_name(name): name for name, (master, _) in new.cells.items() if is_state(master)}
    # clock gate copies of the layout have no twin in a synthesized netlist
    for base, name in start_state.items():
        if base not in new_state and not is_gate(start.cells[name][0]):
            sys.exit(f"eco cones: {base} of the start is gone from the new netlist; removing state is not handled")

    # the start's nets by signature, those that are nearly constant left out
    start_net = {}
    for net in sorted(start.driver) + sorted(p for p, d in start.ports.items() if d == "input"):
        value = start.value(net)
        if not balanced(value):
            continue
        start_net.setdefault(value, net)

    new_registers = sorted(base for base in new_state if base not in start_state)

    # changed inputs of the registers, clock gates and macros that both have
    changed = []
    for base, name in sorted(new_state.items()):
        if base not in start_state:
            continue
        master, pins = new.cells[name]
        start_master, start_pins = start.cells[start_state[base]]
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin) or pin == "CLK":
                continue
            if pin not in start_pins:
                sys.exit(f"eco cones: {start_state[base]} has no pin {pin}")
            if new.value(net) != start.value(start_pins[pin]):
                changed.append((start_state[base], pin, net))
    for port, direction in sorted(new.ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if direction == "output" and new.value(port) != start.value(port):
            sys.exit(f"eco cones: the output port {port} changes; reconnecting ports is not handled")

    created = {}
    order = []

    def reference(net):
        value = new.value(net)
        if balanced(value) and value in start_net:
            found = start_net[value]
            return ["port", found] if start.ports.get(found) == "input" else ["net", found]
        if net not in new.driver:
            sys.exit(f"eco cones: net {net} of the new netlist has no driver and no match in the start")
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if is_state(master):
            if base_name(name) in new_registers:
                return ["new", net]
            sys.exit(f"eco cones: {name}/{pin} of the new netlist has no match in the start")
        if name not in created:
            created[name] = None
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                if new.is_output(master, cell_pin):
                    connections.append((cell_pin, ["new", cell_net]))
                else:
                    connections.append((cell_pin, reference(cell_net)))
            created[name] = (master, connections)
            order.append(name)
        return ["new", net]

    registers = []
    for base in new_registers:
        name = new_state[base]
        master, pins = new.cells[name]
        if not re.search(r"__dfxtp_\d+$", master):
            sys.exit(f"eco cones: new {master} {name} is not handled")
        connections = []
        clock_gate = None
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin):
                connections.append((pin, ["new", net]))
            elif pin == "CLK":
                if net not in new.driver or not is_gate(new.cells[new.driver[net][0]][0]):
                    sys.exit(f"eco cones: the clock of {name} comes from no clock gate")
                clock_gate = start_state.get(base_name(new.driver[net][0]))
                if clock_gate is None:
                    sys.exit(f"eco cones: the clock gate of {name} is not in the start")
            else:
                connections.append((pin, reference(net)))
        registers.append((name, master, clock_gate, connections))

    endpoints = [(name, pin, reference(net)) for name, pin, net in changed]

    def word(text):
        return "{" + text + "}"

    def references(connections):
        return " ".join(f"{pin} {{{kind} {word(value)}}}" for pin, (kind, value) in connections)

    with open(args.output, "w") as handle:
        handle.write("# generated by flow/eco_cones.py from the start layout's and the changed RTL's netlists\n")
        handle.write("set eco_registers {\n")
        for name, master, clock_gate, connections in registers:
            handle.write(f"  {{{word(name)} {master} {word(clock_gate)} {{{references(connections)}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name in order:
            master, connections = created[name]
            handle.write(f"  {{{word(name)} {master} {{{references(connections)}}}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for name, pin, (kind, value) in endpoints:
            handle.write(f"  {{{word(name)} {pin} {{{kind} {word(value)}}}}}\n")
        handle.write("}\n")

    print(f"eco cones: {len(registers)} new registers, {len(changed)} changed register inputs, {len(order)} new gates")
    for name, pin, _ in changed:
        print(f"eco cones: changed {name}/{pin}")
    for name, *_ in registers:
        print(f"eco cones: new {name}")


if __name__ == "__main__":
    main()
