"""Table of the metal-only change's nets for the release record: each
changed net's kind, its routed wire in um in the start and in the ECO layout
by layer group, the start's wire that the ECO keeps segment for segment, and,
from the stage's finish log, the worst setup and slew at
the slow corner and hold at the fast one over its loads."""

import argparse
import re
import sys
from collections import defaultdict


def wires(path, names):
    lengths = {name: defaultdict(float) for name in names}
    segments = {name: {} for name in names}
    units = 1000.0
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+)", entry)
            name = match.group(1).replace("\\", "") if match else None
            if name in lengths:
                for part in re.split(r"\+ ROUTED|\n\s*NEW", entry)[1:]:
                    words = part.split()
                    if not words:
                        continue
                    layer = words[0]
                    previous = None
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        if previous is not None:
                            length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                            lengths[name][layer] += length
                            segments[name][(layer, min(previous, point), max(previous, point))] = length
                        previous = point
            entry = ""
    return lengths, segments


def group(layers):
    low = sum(length for layer, length in layers.items() if layer in {"li1", "met1", "met2", "met3"})
    high = sum(length for layer, length in layers.items() if layer in {"met4", "met5"})
    return low, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--changed", required=True, help="kind and name of each changed net")
    parser.add_argument("--finish", required=True, help="the stage's finish log")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    changed = []
    with open(arguments.changed) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"eco nets table: unread line in {arguments.changed}: {line.rstrip()}")
            changed.append((words[0], words[1]))
    if not changed:
        sys.exit("eco nets table: no changed net")
    names = {name for _, name in changed}

    legs = defaultdict(list)
    with open(arguments.finish) as handle:
        for line in handle:
            match = re.match(r"metal eco: leg (\S+) (\S+) setup (\S+) hold (\S+) slew (\S+)", line)
            if match:
                legs[match.group(1)].append(tuple(match.group(i) for i in range(3, 6)))
    if not legs:
        sys.exit("eco nets table: no leg in the finish log")

    before, before_segments = wires(arguments.start, names)
    after, after_segments = wires(arguments.eco, names)

    def worst(values, pick):
        numbers = [float(value) for value in values if value not in {"INF", "-INF", ""}]
        return f"{pick(numbers):.3f}" if numbers else "none"

    rows = []
    for kind, name in sorted(changed):
        # a high tie net whose only loads were spares in use keeps its tie output alone
        if name not in legs and kind != "redrawn":
            sys.exit(f"eco nets table: no leg of {name} in the finish log")
        start_low, start_high = group(before[name])
        eco_low, eco_high = group(after[name])
        kept = sum(length for key, length in before_segments[name].items() if key in after_segments[name])
        setups = [leg[0] for leg in legs[name]]
        holds = [leg[1] for leg in legs[name]]
        slews = [leg[2] for leg in legs[name]]
        rows.append([name.replace("\\", ""), kind, f"{start_low:.1f}", f"{start_high:.1f}", f"{eco_low:.1f}",
                     f"{eco_high:.1f}", f"{kept:.1f}", str(len(legs[name])), worst(setups, min), worst(holds, min),
                     worst(slews, max)])

    header = ["Net", "Kind", "Start met1-3", "Start met4-5", "ECO met1-3", "ECO met4-5", "Kept", "Loads",
              "Setup ss", "Hold ff", "Slew ss"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.output, "w") as out:
        out.write(".. Generated by flow/eco_nets_table.py from the start and ECO DEFs and the stage's finish log.\n\n")
        out.write(rule + "\n")
        out.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    print(f"eco nets table: {len(rows)} nets")


if __name__ == "__main__":
    main()
