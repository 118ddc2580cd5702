"""Plan of a metal-only change: each cell of the change's netlist, which
synthesis mapped onto the spare kinds alone, takes the nearest free spare of
its kind, and each port of the change is bound to a net or pin of the start
layout. The plan lists the cells by kind, the chosen spares, every leg with
its length against the reach, and the nets that the change draws again or
extends. Nothing is routed here."""

import argparse
import re
import sys

KINDS = {
    "sky130_fd_sc_hd__dfrtp_1": "rflop",
    "sky130_fd_sc_hd__dfxtp_1": "flop",
    "sky130_fd_sc_hd__nand2_1": "nand2",
    "sky130_fd_sc_hd__nor2_1": "nor2",
    "sky130_fd_sc_hd__o21ai_1": "o21ai",
    "sky130_fd_sc_hd__a22oi_1": "a22oi",
    "sky130_fd_sc_hd__inv_1": "inv",
    "sky130_fd_sc_hd__buf_2": "buf",
}
OUTPUTS = {"Q", "Y", "X"}

# Wire that each kind drives within the slew budget at the slow corner, and
# the reach of a leg from a cell of the start layout (Specification of
# lamp_detector, section Spare cells, Reach).
WIRE_UM = {"inv": 387, "nand2": 299, "nor2": 155, "o21ai": 141, "a22oi": 120, "buf": 671, "flop": 340, "rflop": 340}
REACH_UM = 140


def branch_limit(master):
    """The leg that a cell of the start layout drives to a new pin: the reach
    for a small gate, a flop's wire, more for a larger drive. Extraction in
    the ECO stage judges the slew that results."""
    if re.match(r"sky130_fd_sc_hd__s?dfr?tp_", master):
        return WIRE_UM["flop"]
    size = re.search(r"_(\d+)$", master)
    if size and int(size.group(1)) >= 4:
        return 600
    if size and int(size.group(1)) >= 2:
        return 300
    return REACH_UM
REPEATERS = re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+$")


def fail(text):
    sys.exit(f"eco plan: {text}")


def read_def(path):
    components = {}
    nets = {}
    layers = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match and not line.lstrip().startswith("- (") and "( " not in line.split()[0]:
                    current = match.group(1)
                    nets[current] = []
                    layers[current] = set()
                if current is None:
                    continue
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if inst not in {"PIN", "*"} and not re.match(r"-?\d+$", inst):
                        nets[current].append((inst, pin))
                for layer in re.findall(r"\b(met[1-5]|li1)\b", line):
                    layers[current].add(layer)
                for via in re.findall(r"\b(M\dM\d\w*|L1M1\w*)\b", line):
                    layers[current].add(via.split("_")[0])
    return components, nets, layers


def read_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(\S+);", text, re.M):
        ports[name] = direction
    cells = []
    for master, name, pins in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            connections[pin] = net.strip()
        if master not in KINDS:
            fail(f"{name} is a {master}, which no spare kind is")
        cells.append((name, master, connections))
    for name, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M):
        fail(f"the netlist joins {name} to {net} by an assignment, which the plan does not map")
    return ports, cells


def read_bindings(path):
    bindings = {}
    checks = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "check":
            checks.append(words[1:])
            continue
        if len(words) != 3:
            fail(f"binding line not understood: {line}")
        port, kind, target = words
        if kind not in {"clock", "tree", "net", "pin", "cut"}:
            fail(f"binding kind {kind} of {port} is unknown")
        bindings[port] = (kind, target)
    return bindings, checks


def read_spare_plan(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, kind, master, group, x, y, orient = line.split()
        spares[name] = (kind, master, group, int(x), int(y), orient)
    return spares


def read_used(path):
    used = set()
    if path:
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            used.add(line.split()[0])
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bindings", required=True)
    parser.add_argument("--spares", required=True, help="the spare plan of the place stage")
    parser.add_argument("--used", default="", help="spares that earlier changes used")
    parser.add_argument("--avoid", default="", help="spares that an earlier round could not route")
    parser.add_argument("--force", default="", help="nets of the change that an earlier round buffers")
    parser.add_argument("--clocks", default="", help="clock nets near their slew limit, whose spare flops stay free")
    parser.add_argument("--nets-out", default="", help="each net of the change with its net in the layout")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--plan", required=True, help="the readable plan")
    parser.add_argument("--tcl", required=True, help="the connections for the ECO stage")
    parser.add_argument("--used-out", required=True, help="the spares used, with the earlier ones")
    arguments = parser.parse_args()

    components, nets, layers = read_def(arguments.def_path)
    sizes = read_sizes(arguments.lef)
    ports, cells = read_netlist(arguments.netlist)
    bindings, checks = read_bindings(arguments.bindings)
    spares = read_spare_plan(arguments.spares)
    earlier = read_used(arguments.used)
    avoided = read_used(arguments.avoid)
    slow_clocks = read_used(arguments.clocks)

    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def place(inst):
        if inst not in components:
            fail(f"no cell {inst} in the start layout")
        master, x, y, _ = components[inst]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x / 1000.0 + width / 2, y / 1000.0 + height / 2)

    def split_pin(text):
        inst, pin = text.rsplit("/", 1)
        return inst, pin

    def driver(net):
        for inst, pin in nets[net]:
            if pin in OUTPUTS:
                return inst, pin
        return None

    def tree_nets(net):
        # up through repeaters to the root, then every net below it through repeaters
        seen = set()
        while True:
            source = driver(net)
            if source is None or not REPEATERS.match(components[source[0]][0]) or net in seen:
                break
            seen.add(net)
            net = pin_net.get((source[0], "A"))
            if net is None:
                break
        found = [net]
        index = 0
        while index < len(found):
            for inst, pin in nets[found[index]]:
                if pin == "A" and REPEATERS.match(components[inst][0]):
                    below = pin_net.get((inst, "X"))
                    if below and below not in found:
                        found.append(below)
            index += 1
        return found

    for inst, pin, expected in checks:
        net = pin_net.get((inst, pin))
        if net != expected:
            fail(f"check: {inst}/{pin} is on {net}, not on {expected}")
        print(f"eco plan: check {inst}/{pin} on {expected}")

    # ports of the change against the start layout
    port_nets = {}
    cut_pins = {}
    for port, direction in ports.items():
        if port not in bindings:
            fail(f"port {port} of the change has no binding")
        kind, target = bindings[port]
        if kind == "clock":
            port_nets[port] = ("clock", target)
        elif kind == "tree":
            inst, pin = split_pin(target)
            if (inst, pin) not in pin_net:
                fail(f"{target} is on no net")
            port_nets[port] = ("tree", tree_nets(pin_net[(inst, pin)]))
        elif kind == "net":
            if target not in nets:
                fail(f"no net {target} in the start layout")
            port_nets[port] = ("net", target)
        elif kind == "pin":
            inst, pin = split_pin(target)
            if direction == "input":
                if (inst, pin) not in pin_net:
                    fail(f"{target} is on no net")
                port_nets[port] = ("net", pin_net[(inst, pin)])
            else:
                cut_pins[port] = (inst, pin)
        elif kind == "cut":
            inst, pin = split_pin(target)
            if (inst, pin) not in pin_net:
                fail(f"{target} is on no net")
            port_nets[port] = ("net", pin_net[(inst, pin)])

    # kinds
    need = {}
    for name, master, _ in cells:
        need.setdefault(KINDS[master], []).append(name)
    free = {}
    for name, (kind, master, group, x, y, orient) in spares.items():
        if name in earlier or name in avoided:
            continue
        # a used flop's new wires would land beside its clock pin
        if kind in {"flop", "rflop"} and pin_net.get((name, "CLK")) in slow_clocks:
            continue
        free.setdefault(kind, []).append(name)
    for kind, names in need.items():
        if len(names) > len(free.get(kind, [])):
            fail(f"the change needs {len(names)} {kind} and {len(free.get(kind, []))} are free")

    def spare_place(name):
        kind, master, group, x, y, orient = spares[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x / 1000.0 + width / 2, y / 1000.0 + height / 2)

    # nets of the change
    change_nets = {}
    for name, master, connections in cells:
        for pin, net in connections.items():
            change_nets.setdefault(net, []).append((name, pin))

    # first places: each cell at the mean of what it connects to
    places = {name: None for name, _, _ in cells}

    def layout_points(port):
        kind, target = port_nets[port]
        if kind == "clock":
            return []
        names = target if kind == "tree" else [target]
        points = []
        for net in names:
            for inst, pin in nets[net]:
                points.append(place(inst))
        return points

    def nearest(points, x, y):
        return min(points, key=lambda point: abs(point[0] - x) + abs(point[1] - y))

    def targets(name, connections):
        xs, ys = [], []
        here = places[name]
        for pin, net in connections.items():
            if pin == "CLK":
                continue
            if net in ports:
                if net in cut_pins:
                    point = place(cut_pins[net][0])
                else:
                    points = layout_points(net)
                    if not points:
                        continue
                    point = nearest(points, *here) if here else (
                        sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                xs.append(point[0])
                ys.append(point[1])
            for other, _ in change_nets.get(net, []):
                if other != name and places[other]:
                    xs.append(places[other][0])
                    ys.append(places[other][1])
        if not xs:
            return here
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    for _ in range(30):
        for name, master, connections in cells:
            places[name] = targets(name, connections)

    # spares: scarce kinds first, each cell to the nearest free spare of its
    # kind, then again from the chosen places
    order = sorted(cells, key=lambda cell: (KINDS[cell[1]] not in {"rflop", "flop"}, cell[0]))
    chosen = {}
    for _ in range(4):
        taken = set()
        chosen = {}
        for name, master, connections in order:
            kind = KINDS[master]
            target = targets(name, connections) or places[name]
            candidates = [spare for spare in free[kind] if spare not in taken]

            # Used spares that abut crowd each other's pin access, so a
            # neighbour in use costs as much as 25 um of leg.
            def cost(spare):
                x, y = spare_place(spare)
                crowd = sum(1 for other in taken if abs(spare_place(other)[1] - y) < 1
                            and abs(spare_place(other)[0] - x) < 3)
                return abs(x - target[0]) + abs(y - target[1]) + 25 * crowd

            spare = min(candidates, key=cost)
            chosen[name] = spare
            taken.add(spare)
        for name in chosen:
            places[name] = spare_place(chosen[name])

    cell_kind = {name: KINDS[master] for name, master, _ in cells}

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nets_of_change():
        found = {}
        for name, master, connections in cells:
            for pin, net in connections.items():
                found.setdefault(net, []).append((name, pin))
        return found

    def branch_anchor(port, point):
        kind, target = port_nets[port]
        candidates = target if kind == "tree" else [target]
        # A net that gains a pin keeps its wires, and the change draws no
        # met4, so a net with met4 wires is never joined.
        candidates = [net for net in candidates if not layers[net] & {"met4", "M3M4", "met5", "M4M5"}]
        if not candidates:
            fail(f"every net that {port} could join has met4 wires")
        best = None
        for candidate in candidates:
            for inst, _ in nets[candidate]:
                length = distance(place(inst), point)
                if best is None or length < best[0]:
                    best = (length, candidate, inst)
        return best

    # legs of every net of the change, and those over their limit
    def measure():
        legs = []
        misses = []
        for net, pins in nets_of_change().items():
            if net in port_nets and port_nets[net][0] == "clock":
                continue
            loads = [(cell, pin) for cell, pin in pins if pin not in OUTPUTS and pin != "RESET_B"]
            if net in ports and ports[net] == "input":
                for cell, pin in loads:
                    length, candidate, anchor = branch_anchor(net, places[cell])
                    limit = branch_limit(components[driver(candidate)[0]][0])
                    legs.append((net, f"{candidate} at {anchor}", f"{chosen[cell]}/{pin}", length, limit))
                    if length > limit:
                        misses.append(("branch", net, cell, pin, length))
                continue
            source = [(cell, pin) for cell, pin in pins if pin in OUTPUTS]
            if len(source) != 1:
                fail(f"net {net} of the change has {len(source)} drivers")
            cell = source[0][0]
            limit = WIRE_UM[cell_kind[cell]]
            ends = [(f"{chosen[load]}/{pin}", places[load], load) for load, pin in loads]
            if net in cut_pins:
                inst, cut = cut_pins[net]
                ends.append((f"{inst}/{cut}", place(inst), None))
            for label, end, load in ends:
                legs.append((net, f"{chosen[cell]}/{source[0][1]}", label, distance(end, places[cell]), limit))
            # the net's wire, estimated as its box's half perimeter
            points = [places[cell]] + [end for _, end, _ in ends]
            total = (max(p[0] for p in points) - min(p[0] for p in points)
                     + max(p[1] for p in points) - min(p[1] for p in points))
            if len(points) > 3:
                total *= 1.1
            if total > limit:
                misses.append(("net", net, cell, None, total))
        return legs, misses

    # A spare buffer takes a branch or a net over its limit, or a net that
    # broke its slew limit after extraction in an earlier round.
    forced = [line.split()[0] for line in open(arguments.force) if line.strip()] if arguments.force else []
    counts = {"slew": 0, "leg": 0}
    for _ in range(12 + len(forced)):
        legs, misses = measure()
        ready = [net for net in forced if net in nets_of_change()]
        if ready:
            # a net that the buffering below names comes into being on the way
            net = ready[0]
            forced.remove(net)
            loads = [(cell, pin) for cell, pin in nets_of_change()[net] if pin not in OUTPUTS and pin != "RESET_B"]
            if not loads and net not in cut_pins:
                fail(f"{net}, which an earlier round buffers, has no load")
            if net in ports and ports[net] == "input":
                kind, cell, pin, length = "branch", loads[0][0], loads[0][1], 0.0
            else:
                source_cell = [cell for cell, pin in nets_of_change()[net] if pin in OUTPUTS][0]
                kind, cell, pin, length = "net", source_cell, None, 0.0
            forcing = True
        elif misses:
            kind, net, cell, pin, length = max(misses, key=lambda miss: miss[4])
            forcing = False
        else:
            if forced:
                fail(f"{forced[0]}, which an earlier round buffers, is no net of the change")
            break
        taken = set(chosen.values())
        buffers = [spare for spare in free.get("buf", []) if spare not in taken]
        if not buffers:
            fail("no free spare buffer is left")
        # the two kinds are numbered apart, so that a net that an earlier round
        # named keeps its name when forced buffers come first
        counts["slew" if forcing else "leg"] += 1
        number = counts["slew" if forcing else "leg"]
        name = f"eco_{'slew_' if forcing else ''}buffer_{number}"
        buffered = f"eco_{'slew_' if forcing else ''}buffered_{number}"
        if kind == "branch":
            # the buffer stands at the anchor and takes the port's far loads
            _, candidate, anchor = branch_anchor(net, places[cell])
            point = place(anchor)
            far = [(load, load_pin) for load, load_pin in nets_of_change()[net]
                   if load_pin not in OUTPUTS and load_pin != "RESET_B"
                   and (forcing or branch_anchor(net, places[load])[0]
                        > branch_limit(components[driver(branch_anchor(net, places[load])[1])[0]][0]))]
        else:
            point = places[cell]
            far = [(load, load_pin) for load, load_pin in nets_of_change()[net]
                   if load_pin not in OUTPUTS and (forcing or distance(places[load], point) > 60)]
            # An output port's cut pin goes behind the buffer like a far load,
            # and the port's layout net is then the buffer's output.
            cut_far = net in cut_pins and (forcing or distance(place(cut_pins[net][0]), point) > 60)
            if not far and not cut_far:
                fail(f"{net}: over its limit with every load near its driver")
        spare = min(buffers, key=lambda spare: distance(spare_place(spare), point))
        for index, (name_, master, connections) in enumerate(cells):
            for load, load_pin in far:
                if name_ == load:
                    connections[load_pin] = buffered
        if kind != "branch" and cut_far:
            cut_pins[buffered] = cut_pins.pop(net)
        cells.append((name, "sky130_fd_sc_hd__buf_2", {"A": net, "X": buffered}))
        cell_kind[name] = "buf"
        chosen[name] = spare
        places[name] = spare_place(spare)
        need.setdefault("buf", []).append(name)
        reason = "slew after extraction" if forcing else f"{kind}, {length:.0f} um"
        print(f"eco plan: {spare} buffers {net} for {len(far)} loads{' and its cut pin' if kind != 'branch' and cut_far else ''} ({reason})")
    legs, misses = measure()
    misses = [f"{net}: {'branch to ' + chosen[cell] + '/' + pin if kind == 'branch' else 'legs from ' + chosen[cell]} "
              f"{length:.0f} um, over its limit" for kind, net, cell, pin, length in misses]

    extended = {}
    extended_ports = {}
    new_nets = {}
    for net, pins in nets_of_change().items():
        if net in port_nets and port_nets[net][0] == "clock":
            continue
        if net in ports and ports[net] == "input":
            for cell, pin in pins:
                if pin in OUTPUTS or pin == "RESET_B":
                    continue
                _, candidate, _ = branch_anchor(net, places[cell])
                extended.setdefault(candidate, []).append((chosen[cell], pin))
                extended_ports.setdefault(net, set()).add(candidate)
            continue
        source = [(cell, pin) for cell, pin in pins if pin in OUTPUTS][0]
        if cell_kind[source[0]] in {"flop", "rflop"}:
            # a spare flop's output already feeds the next flop of its chain
            chain = pin_net.get((chosen[source[0]], "Q"))
            if chain is None:
                fail(f"{chosen[source[0]]}/Q is on no net")
            new_nets[net] = chain
            extended.setdefault(chain, []).extend((chosen[cell], pin) for cell, pin in pins if pin not in OUTPUTS)
        else:
            new_nets[net] = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"

    # nets that lose a pin are drawn again, and must hold nothing on the kept layers
    redrawn = set()
    for name, master, connections in cells:
        spare = chosen[name]
        for pin in connections:
            if pin in OUTPUTS or pin == "CLK":
                continue
            net = pin_net.get((spare, pin))
            if net:
                redrawn.add(net)
    for port, (inst, pin) in cut_pins.items():
        redrawn.add(pin_net[(inst, pin)])
    for name, master, connections in cells:
        if "RESET_B" in connections:
            redrawn.add(pin_net[(chosen[name], "RESET_B")])
    for net in sorted(redrawn):
        kept = layers[net] & {"met4", "M3M4", "met5", "M4M5"}
        if kept:
            fail(f"{net} loses a pin and would be drawn again, but holds {', '.join(sorted(kept))}")

    # reset flops take the nearest net of the core reset tree
    reset_taps = {}
    for name, master, connections in cells:
        if "RESET_B" in connections:
            port = connections["RESET_B"]
            kind, target = port_nets.get(port, (None, None))
            if kind != "tree":
                fail(f"{name}: its reset {port} is not bound to a reset tree")
            best = branch_anchor(port, places[name])
            reset_taps[name] = best[1]
            extended.setdefault(best[1], []).append((chosen[name], "RESET_B"))
            legs.append(("reset", f"{best[1]} at {best[2]}", f"{chosen[name]}/RESET_B", best[0], REACH_UM))
            if best[0] > REACH_UM:
                misses.append(f"reset: branch to {chosen[name]}/RESET_B is {best[0]:.0f} um, over the reach")

    # a net that loses a pin is drawn again whole, with the branches it gains
    for net in redrawn:
        extended.pop(net, None)

    # written plan
    with open(arguments.plan, "w") as out:
        out.write("cells by kind\n")
        for kind in ["rflop", "flop", "nand2", "nor2", "o21ai", "a22oi", "inv", "buf"]:
            count = len(need.get(kind, []))
            out.write(f"  {kind:6} {count:3}  of {len(free.get(kind, []))} free\n")
        out.write(f"  all    {len(cells):3}\n\ncells and spares\n")
        for name, master, connections in cells:
            spare = chosen[name]
            x, y = spare_place(spare)
            out.write(f"  {name:45} {KINDS[master]:6} {spare:22} group {spares[spare][2]} ({x:.1f}, {y:.1f})\n")
        out.write("\nlegs (um, against the limit)\n")
        for net, start, end, length, limit in legs:
            out.write(f"  {net:32} {start:60} -> {end:36} {length:7.1f} {limit:5}\n")
        out.write("\nnets drawn again (a pin removed)\n")
        for net in sorted(redrawn):
            out.write(f"  {net}\n")
        out.write("\nnets extended (a branch added, their wires kept)\n")
        for net in sorted(extended):
            out.write(f"  {net}: {' '.join(spare + '/' + pin for spare, pin in extended[net])}\n")
        out.write("\nnew nets\n")
        for net in sorted(new_nets):
            out.write(f"  {net} -> {new_nets[net]}\n")
        out.write(f"\nlegs over their limit: {len(misses)}\n")
        for miss in misses:
            out.write(f"  {miss}\n")

    # connections for the ECO stage
    with open(arguments.tcl, "w") as out:
        out.write("# generated by flow/eco_plan.py from the change's netlist and bindings\n")
        out.write("set eco_connections {\n")
        for name, master, connections in cells:
            spare = chosen[name]
            for pin, net in sorted(connections.items()):
                if pin == "CLK":
                    continue
                if pin == "RESET_B":
                    layout = reset_taps[name]
                elif net in port_nets and port_nets[net][0] in {"net"}:
                    layout = port_nets[net][1]
                elif net in port_nets and port_nets[net][0] == "tree":
                    layout = next(candidate for candidate, pins in extended.items() if (spare, pin) in pins)
                else:
                    layout = new_nets[net]
                out.write(f"    {{{spare}}} {pin} {{{layout}}}\n")
        for port, (inst, pin) in cut_pins.items():
            out.write(f"    {{{inst}}} {pin} {{{new_nets[port]}}}\n")
        out.write("}\n")
        out.write("set eco_redrawn {\n")
        for net in sorted(redrawn):
            out.write(f"    {{{net}}}\n")
        out.write("}\n")

    if arguments.nets_out:
        with open(arguments.nets_out, "w") as out:
            for net in sorted(new_nets):
                out.write(f"{net} {new_nets[net]}\n")
            for net in sorted(extended_ports):
                for layout in sorted(extended_ports[net]):
                    out.write(f"{net} {layout}\n")

    with open(arguments.used_out, "w") as out:
        out.write("# spares used by the metal-only changes: spare kind cell_of_the_change\n")
        if arguments.used:
            for line in open(arguments.used):
                if not line.startswith("#") and line.strip():
                    out.write(line)
        for name, master, _ in cells:
            out.write(f"{chosen[name]} {KINDS[master]} {name}\n")

    print(open(arguments.plan).read(), end="")
    if misses:
        fail(f"{len(misses)} legs over their limit")


if __name__ == "__main__":
    main()
