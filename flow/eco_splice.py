"""Splices the routes of a metal-only change into the patched layout: each
changed net takes the route that the change's session drew, which for a net
that only gained pins holds its old wires too. Every other line stays as it
is."""

import argparse
import re
import sys


def net_entries(lines):
    """Index of each net's first and last line in the NETS section."""
    entries = {}
    inside = False
    current = None
    start = 0
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            start = index
        if current is not None and line.rstrip().endswith(";"):
            entries[current] = (start, index)
            current = None
    return entries


def route_of(lines, first, last):
    """The routing statements of a net, without the leading '+ ROUTED' and the closing ';'."""
    text = "".join(lines[first:last + 1])
    position = text.find("+ ROUTED")
    if position < 0:
        return ""
    route = text[position + len("+ ROUTED"):]
    route = route.rstrip()
    if route.endswith(";"):
        route = route[:-1].rstrip()
    if re.search(r"\+ (?!ROUTED)\w+", route):
        sys.exit("eco splice: a net's route holds a further attribute, which the splice does not carry")
    return route


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the layout spliced so far, or the patched one")
    parser.add_argument("--routes", required=True, help="the DEF of the pass")
    parser.add_argument("--changed", required=True, help="the pass's nets, a kind and a name a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    patched = open(arguments.base).readlines()
    routes = open(arguments.routes).readlines()
    changed = [line.split() for line in open(arguments.changed) if line.strip()]
    patched_entries = net_entries(patched)
    route_entries = net_entries(routes)

    replacements = {}
    for kind, net in changed:
        if net not in patched_entries:
            sys.exit(f"eco splice: {net} is not in the layout spliced so far")
        if net not in route_entries:
            sys.exit(f"eco splice: {net} is not in the routes of {arguments.routes}")
        route = route_of(routes, *route_entries[net])
        first, last = patched_entries[net]
        if not route:
            # a tie output whose last load went to the change has nothing to route
            pins = re.findall(r"\( (\S+) (\S+) \)", "".join(patched[first:last + 1]))
            if kind == "redrawn" and len(pins) == 1:
                print(f"eco splice: {kind} {net}, alone on its driver {pins[0][0]}/{pins[0][1]}")
                continue
            sys.exit(f"eco splice: {net} has no route")
        entry = "".join(patched[first:last + 1]).rstrip()
        if not entry.endswith(";"):
            sys.exit(f"eco splice: the entry of {net} does not end")
        entry = entry[:-1].rstrip()
        kept = "+ ROUTED" in entry
        if kind == "extended" and not kept:
            sys.exit(f"eco splice: extended net {net} has no wires of its own")
        if kind != "extended" and kept:
            sys.exit(f"eco splice: {net} should have lost its wires")
        if kept:
            entry = entry[:entry.index("+ ROUTED")].rstrip()
        entry += "\n      + ROUTED" + route + " ;\n"
        replacements[first] = (last, entry)
        print(f"eco splice: {kind} {net}")

    with open(arguments.output, "w") as out:
        index = 0
        while index < len(patched):
            if index in replacements:
                last, entry = replacements[index]
                out.write(entry)
                index = last + 1
            else:
                out.write(patched[index])
                index += 1
    print(f"eco splice: {len(replacements)} nets spliced into {arguments.output}")


if __name__ == "__main__":
    main()
