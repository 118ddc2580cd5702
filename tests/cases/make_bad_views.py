import re
import sys
from pathlib import Path

TOP = "lamp_detector"


def fail(message):
    print(f"bad views: {message}", file=sys.stderr)
    sys.exit(1)


def without_block(text, start, end, what):
    pattern = re.compile(rf"^{re.escape(start)}\n.*?^{re.escape(end)}\n", re.M | re.S)
    edited, count = pattern.subn("", text)
    if count != 1:
        fail(f"found {count} blocks of {what}")
    return edited


def without_group(text, head, what):
    begin = text.find(head)
    if begin < 0 or text.find(head, begin + 1) >= 0:
        fail(f"no single group {what}")
    depth = 0
    for index in range(text.index("{", begin), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                line_start = text.rfind("\n", 0, begin) + 1
                return text[:line_start] + text[index + 2:]
    fail(f"group {what} never closes")


def main():
    results, out = Path(sys.argv[1]), Path(sys.argv[2])
    lef = (results / f"{TOP}.lef").read_text()

    # a signal pin left out
    (out / "no_pin.lef").write_text(without_block(lef, "  PIN pix_valid", "  END pix_valid", "pin pix_valid"))

    # every VDD pin left out
    (out / "no_vdd.lef").write_text(without_block(lef, "  PIN VDD", "  END VDD", "pin VDD"))

    # a met2 obstruction 10 um inside the keep-out
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
    if not size:
        fail("no macro size in the LEF")
    width, height = float(size.group(1)), float(size.group(2))
    rect = f"     RECT  {width - 200:g} {height - 200:g} {width - 190:g} {height - 190:g} ;"
    edited, count = re.subn(r"^(    LAYER met2 ;\n)(?=     RECT)", rf"\g<1>{rect}\n", lef, flags=re.M)
    if count != 1:
        fail(f"found {count} met2 obstruction layers")
    (out / "keepout_met2.lef").write_text(edited)

    # a Liberty pin left out
    liberty = (results / f"{TOP}_slow.lib").read_text()
    (out / "no_pin_slow.lib").write_text(without_group(liberty, 'pin("pix_valid") {', "pin pix_valid"))

    # constraints that name a port the netlist lacks
    sdc = (results / f"{TOP}_func.sdc").read_text()
    sdc += "set_input_delay 1.0000 -clock [get_clocks {core_clk}] -max [get_ports {pix_spare}]\n"
    (out / "extra_port_func.sdc").write_text(sdc)

    # the buffer of pix_lamp[1] fed from the pix_lamp[0] port net again
    netlist = (results / "final.v").read_text()
    driver = re.compile(r"(\n\s*sky130_fd_sc_hd__buf_\w+ \S+ \(\.A\()([^)]*)(\),\s*\.X\(pix_lamp\[1\]\)\);)")
    edited, count = driver.subn(r"\g<1>pix_lamp[0]\g<3>", netlist)
    if count != 1:
        fail(f"found {count} buffers driving pix_lamp[1]")
    (out / "shared_port.v").write_text(edited)


if __name__ == "__main__":
    main()
