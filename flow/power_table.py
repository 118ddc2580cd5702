"""Power of the routed design by cell class and by unit.

Reads sign-off's per-instance power (power/instances.tsv of a sign-off run)
and the final netlist, and prints reStructuredText tables. The classes are
those of the cell census. A flop counts as gated when its clock reaches a
clock gate through buffers and inverters alone.
"""

import argparse
import collections
import re
import sys

CLASSES = [
    ("port_buffers", r"^(input|output)\d+$|^scan_(in|out)_buffer_\d+$|^port_buffer\d+$"),
    ("scan_enable", r"^scan_enable_\d+_\d+$"),
    ("slew_buffers", r"^(load_slew|max_cap|max_length|split|wire)\d+$"),
    ("timing_buffers", r"^rebuffer\d+$"),
    ("rebuilt_logic", r"^remap\d+$"),
    ("hold_buffers", r"^hold\d+$"),
    ("clock_tree", r"^(clkbuf_|clkload|clock_gate_drive)|^(core|sns)_clk_"),
    ("antenna", r"^(ANTENNA_|antload|antbuf)"),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv)_\d+$")
FLOP = re.compile(r"__s?(df|edf)")
INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def read_netlist(path):
    cells = {}
    pins = {}
    drivers = {}
    with open(path) as netlist:
        text = netlist.read()
    for cell, name, body in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        cells[name] = cell
        connections = {pin: net.strip() for pin, net in PIN.findall(body)}
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if not cells:
        raise SystemExit(f"power table: no instances read from {path}")
    return cells, pins, drivers


def clock_gate_of(name, cells, pins, drivers):
    net = pins[name].get("CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        cell = cells[driver]
        if "dlclkp" in cell:
            return driver
        if not REPEATER.search(cell):
            return None
        net = pins[driver].get("A")
    raise SystemExit(f"power table: clock path of {name} does not end")


def unit_of(name):
    parts = name.split(".")
    if parts[0] in ("u_pixel_path", "u_blob_path") and len(parts) > 2:
        return parts[1]
    if parts[0].startswith("u_"):
        return parts[0]
    return None


def class_of(name, cell):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    if "sky130_sram" in cell:
        return "srams"
    if "dlclkp" in cell:
        return "clock_gates"
    if FLOP.search(cell):
        return "flops"
    if "conb_1" in cell:
        return "tie_cells"
    if re.match(r"^_\d+_$", name) or name.startswith("u_"):
        return "logic"
    raise SystemExit(f"power table: {name} ({cell}) fits no class")


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            found = pattern.match(line.strip())
            if found:
                rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not rates:
        raise SystemExit(f"power table: no activity read from {path}")
    return rates


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the final netlist of that run")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="power assumed for each SRAM macro")
    parser.add_argument("--activity", help="activity.tcl of the same run, for the data activity of the flops")
    arguments = parser.parse_args()

    cells, pins, drivers = read_netlist(arguments.netlist)
    by_class = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
    rates = read_activity(arguments.activity) if arguments.activity else None
    changes = collections.defaultdict(list)
    units = collections.defaultdict(float)
    total = 0.0
    macros = 0
    seen = 0
    with open(arguments.instances) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"power table: unexpected header in {arguments.instances}")
        column = header.index("total_w")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            name, cell, power = fields[0], fields[1], float(fields[column]) * 1e3
            if re.search(r"__(tapvpwrvgnd|fill|decap)_\d+$", cell):
                label = "taps_fill_decap"
            else:
                label = class_of(name, cell)
            by_class[label][0] += 1
            by_class[label][1] += power
            total += power
            seen += 1
            if label == "srams":
                macros += 1
            unit = unit_of(name)
            if unit:
                units[unit] += power
            if label == "flops":
                if name not in cells:
                    raise SystemExit(f"power table: {name} is not in the netlist")
                entry = flops[unit or "top"]
                if clock_gate_of(name, cells, pins, drivers):
                    entry[2] += 1
                    entry[3] += power
                else:
                    entry[0] += 1
                    entry[1] += power
                    if rates is not None:
                        clock = rates.get(f"{name}.CLK")
                        output = rates.get(f"{name}.Q")
                        if clock is None or output is None:
                            raise SystemExit(f"power table: no activity for {name}")
                        changes[unit or "top"].append(2 * output / clock if clock else 0.0)
                if "DFFE" in name:
                    entry[4] += 1
    if not seen:
        raise SystemExit(f"power table: no instances in {arguments.instances}")

    assumed = macros * arguments.macro_mw
    print(f"{seen} instances, {total:.2f} mW from the instances and {assumed:.2f} mW assumed for "
          f"{macros} SRAM macros, {total + assumed:.2f} mW in all.\n")
    rows = [[label, count, f"{power:.3f}"] for label, (count, power) in sorted(by_class.items(), key=lambda item: -item[1][1])]
    print(table(["Class", "Cells", "mW"], rows))
    print()
    rows = []
    for unit, (free, free_mw, gated, gated_mw, enabled) in sorted(flops.items(), key=lambda item: -item[1][1]):
        rows.append([unit, free, f"{free_mw:.3f}", gated, f"{gated_mw:.3f}", enabled, f"{units.get(unit, 0.0):.3f}"])
    print(table(["Unit", "Ungated flops", "mW", "Gated flops", "mW", "Hold muxes", "Unit mW"], rows))
    if rates is not None:
        print()
        rows = []
        for unit, shares in sorted(changes.items(), key=lambda item: -len(item[1])):
            shares.sort()
            rows.append([unit, len(shares), f"{sum(shares) / len(shares):.3f}", f"{shares[len(shares) // 2]:.3f}",
                         sum(1 for share in shares if share < 0.01)])
        print(table(["Unit", "Ungated flops", "Mean changes a cycle", "Median", "Under 0.01"], rows))


if __name__ == "__main__":
    sys.exit(main())
