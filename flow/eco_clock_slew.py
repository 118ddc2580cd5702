"""Clock nets kept away from the change's new wires, with the growth of
their wires on met2 and met3 in nm. Before the first round, every clock net
whose pins start within a margin of the typical corner's slew limit is
listed. After a round, a net whose pins the change pushed over the budget
grows by a step more."""

import argparse
import sys


def read(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"eco clock slew: unread line in {path}: {line.rstrip()}")
            figures[words[0]] = float(words[1]) * 1000.0
    if not figures:
        sys.exit(f"eco clock slew: no clock net in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's worst pin slew of each clock net")
    parser.add_argument("--change", default="", help="the change's, after a round")
    parser.add_argument("--limit", type=float, default=150.0, help="ps")
    parser.add_argument("--near", type=float, default=1.0, help="ps below the limit that lists a net at the start")
    parser.add_argument("--budget", type=float, default=149.8, help="ps, the most a net that gains may reach")
    parser.add_argument("--halos", required=True, help="net and growth in nm, read and rewritten")
    parser.add_argument("--step", type=int, default=800, help="nm added to a net's growth")
    arguments = parser.parse_args()

    start = read(arguments.start)
    halos = {}
    with open(arguments.halos) as handle:
        for line in handle:
            if line.strip():
                net, grow = line.split()
                halos[net] = int(grow)

    if not arguments.change:
        near = sorted((net for net in start if start[net] > arguments.limit - arguments.near),
                      key=lambda net: -start[net])
        for net in near:
            halos[net] = max(halos.get(net, 0), arguments.step)
            print(f"metal eco: clock net {net} starts at {start[net]:.2f} ps, its wires grow by {halos[net]} nm")
        over = []
    else:
        change = read(arguments.change)
        missing = sorted(set(start) - set(change))
        if missing:
            sys.exit(f"eco clock slew: {len(missing)} clock nets of the start are not timed, {missing[0]} first")
        worst = max(start, key=lambda net: change[net])
        print(f"metal eco: worst clock pin slew at the typical corner {change[worst]:.2f} ps on {worst} "
              f"(start {start[worst]:.2f} ps)")
        over = sorted((net for net in start if change[net] > arguments.budget and change[net] > start[net] + 0.01),
                      key=lambda net: -change[net])
        for net in over:
            halos[net] = halos.get(net, 0) + arguments.step
            print(f"metal eco: clock net {net} reaches {change[net]:.2f} ps (start {start[net]:.2f} ps), "
                  f"its wires grow by {halos[net]} nm")
        print(f"metal eco: {len(over)} clock nets over the {arguments.budget} ps budget")

    with open(arguments.halos, "w") as out:
        for net in sorted(halos):
            out.write(f"{net} {halos[net]}\n")


if __name__ == "__main__":
    main()
