"""Clock nets whose total capacitance at the typical corner rose over the
start's, from the start's typical parasitics and the change's. The clock
pins' slew at the typical corner stands within 1 ps of its limit in release
1.3, so a clock net that a new wire couples to is kept further from new
wires in the next round."""

import argparse
import re
import sys


def clock_caps(path, names):
    mapping = {}
    caps = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                name = mapping.get(words[1], words[1])
                if name in names:
                    caps[name] = float(words[2])
            elif line.startswith("*") and not mapping.get("done"):
                match = re.match(r"(\*\d+) (\S+)$", line.strip())
                if match:
                    mapping[match.group(1)] = match.group(2).replace("\\", "")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's typical parasitics")
    parser.add_argument("--change", required=True, help="the change's typical parasitics")
    parser.add_argument("--def", dest="def_path", required=True, help="the change's DEF, for the clock nets")
    parser.add_argument("--rise", type=float, default=0.05, help="rise in fF that lists a net")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    names = set()
    with open(arguments.def_path) as handle:
        inside = False
        entry = ""
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                entry += line
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+)", entry)
                    if match and "+ USE CLOCK" in entry:
                        names.add(match.group(1).replace("\\", ""))
                    entry = ""
    if not names:
        sys.exit("eco clock coupling: no clock net in the DEF")
    start = clock_caps(arguments.start, names)
    change = clock_caps(arguments.change, names)
    if len(start) < len(names) // 2 or len(change) < len(names) // 2:
        sys.exit(f"eco clock coupling: {len(start)} and {len(change)} of {len(names)} clock nets found in the parasitics")
    risen = sorted(((change[name] - start[name]) * 1000.0, name) for name in change
                   if name in start and (change[name] - start[name]) * 1000.0 > arguments.rise)
    with open(arguments.output, "w") as out:
        for rise, name in risen:
            out.write(f"{name} {rise:.3f}\n")
    for rise, name in reversed(risen):
        print(f"metal eco: clock net {name} gains {rise:.3f} fF")
    print(f"metal eco: {len(risen)} clock nets gain over {arguments.rise} fF")


if __name__ == "__main__":
    main()
