#!/usr/bin/env python3
# ============================================================================
# make_bad_inputs.py : spoiled netlists, chain lists and SPEF for own checks
# ============================================================================
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRITER = "scripts/make_bad_inputs.py"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Spoiled inputs for the own checks")
    cases = parser.add_subparsers(dest="case", required=True)

    reset = cases.add_parser("reset", help="one flop fed from its own output, so it never takes its reset")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--flop", required=True, help="register name without the mapping suffix")
    reset.add_argument("--out", required=True)

    swap = cases.add_parser("swap", help="two neighbouring flops of one chain swapped in the chain list")
    swap.add_argument("--chains", required=True)
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--position", type=int, required=True, help="first of the two positions")
    swap.add_argument("--out", required=True)

    cut = cases.add_parser("cut", help="the scan input of one chain flop left open in the netlist")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chains", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, required=True)
    cut.add_argument("--out", required=True)
    lef_pin = cases.add_parser("lef-pin", help="one pin taken out of an abstract LEF")
    lef_pin.add_argument("--lef", required=True)
    lef_pin.add_argument("--pin", required=True)
    lef_pin.add_argument("--out", required=True)

    lef_inset = cases.add_parser("lef-inset", help="one pin of an abstract LEF moved in from the outline")
    lef_inset.add_argument("--lef", required=True)
    lef_inset.add_argument("--pin", required=True)
    lef_inset.add_argument("--inset", type=float, required=True, help="distance moved, in um")
    lef_inset.add_argument("--out", required=True)

    lef_strip = cases.add_parser("lef-strip", help="one layer's obstruction cut short of the north edge")
    lef_strip.add_argument("--lef", required=True)
    lef_strip.add_argument("--layer", required=True)
    lef_strip.add_argument("--width", type=float, required=True, help="strip left open, in um")
    lef_strip.add_argument("--out", required=True)

    sdc_numbers = cases.add_parser("sdc-numbers", help="port delays of an SDC view written as numbers")
    sdc_numbers.add_argument("--sdc", required=True)
    sdc_numbers.add_argument("--arrivals", required=True,
                             help="report of check_views whose reference lines give each pin's arrivals")
    sdc_numbers.add_argument("--out", required=True)

    spef_cap = cases.add_parser("spef-cap", help="one net's grounded capacitance scaled in a SPEF")
    spef_cap.add_argument("--spef", required=True)
    spef_cap.add_argument("--net", required=True)
    spef_cap.add_argument("--factor", type=float, required=True)
    spef_cap.add_argument("--out", required=True)
    return parser.parse_args()


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"make_bad_inputs: {path} is missing or empty")
    with open(path) as handle:
        return handle.read()


def write_text(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Netlist statements
# ============================================================================
def instance_statement(text, pattern, what):
    """Span and pin text of the one instance whose name matches pattern."""
    statement = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?(?:" + pattern + r")\s*\((.*?)\);", re.M | re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit(f"make_bad_inputs: {len(matches)} instances match {what}, expected one")
    return matches[0]


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", statement.group(1))
    if match is None:
        sys.exit(f"make_bad_inputs: no pin {pin} in '{statement.group(0)[:120]}'")
    return match


def replace_pin(text, statement, pin, net):
    match = pin_net(statement, pin)
    start = statement.start(1) + match.start(1)
    end = statement.start(1) + match.end(1)
    return text[:start] + net + text[end:]


def read_chain(path, chain):
    flops = []
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 3 and not line.startswith("#") and fields[0] == str(chain):
            flops.append(fields[2])
    if not flops:
        sys.exit(f"make_bad_inputs: {path} lists no chain {chain}")
    return flops


# ============================================================================
# Cases
# ============================================================================
def spoil_reset(arguments):
    text = read_text(arguments.netlist)
    statement = instance_statement(text, re.escape(arguments.flop) + r"(?:\$\S*)?", arguments.flop)
    output = pin_net(statement, "QN").group(1).strip()
    text = replace_pin(text, statement, "D", output + " ")
    note = (f"// {os.path.basename(arguments.out)} : {relative(arguments.netlist)} with D of "
            f"{arguments.flop} taken from its own QN, written by {WRITER}\n")
    write_text(arguments.out, note + text)
    print(f"make_bad_inputs: {arguments.flop} now loads its own QN ({output}) and keeps its power-up X")


def spoil_swap(arguments):
    first, second = arguments.position, arguments.position + 1
    lines = read_text(arguments.chains).splitlines()
    rows = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 3 and not line.startswith("#") and fields[0] == str(arguments.chain):
            rows[int(fields[1])] = (number, fields)
    if first not in rows or second not in rows:
        sys.exit(f"make_bad_inputs: chain {arguments.chain} has no positions {first} and {second}")
    (first_line, first_fields), (second_line, second_fields) = rows[first], rows[second]
    lines[first_line] = line_with(lines[first_line], first_fields[2], second_fields[2])
    lines[second_line] = line_with(lines[second_line], second_fields[2], first_fields[2])
    note = (f"# {os.path.basename(arguments.out)} : {relative(arguments.chains)} with positions {first} and "
            f"{second} of chain {arguments.chain} swapped, written by {WRITER}")
    write_text(arguments.out, "\n".join([note] + lines) + "\n")
    print(f"make_bad_inputs: chain {arguments.chain} lists {second_fields[2]} at {first} "
          f"and {first_fields[2]} at {second}")


def line_with(line, old, new):
    head, _, tail = line.rpartition(old)
    return head + new + tail


def spoil_cut(arguments):
    flops = read_chain(arguments.chains, arguments.chain)
    if not 0 <= arguments.position < len(flops):
        sys.exit(f"make_bad_inputs: chain {arguments.chain} has no position {arguments.position}")
    flop = flops[arguments.position]
    text = read_text(arguments.netlist)
    statement = instance_statement(text, re.escape(flop), flop)
    net = pin_net(statement, "SI").group(1).strip()
    text = replace_pin(text, statement, "SI", "")
    note = (f"// {os.path.basename(arguments.out)} : {relative(arguments.netlist)} with SI of chain "
            f"{arguments.chain} position {arguments.position} left open, written by {WRITER}\n")
    write_text(arguments.out, note + text)
    print(f"make_bad_inputs: SI of {flop} (chain {arguments.chain} position {arguments.position}) "
          f"cut from {net}")


def spoil_lef_pin(arguments):
    text = read_text(arguments.lef)
    name = re.escape(arguments.pin)
    block = re.compile(r"^\s*PIN " + name + r"\n.*?^\s*END " + name + r"\n", re.M | re.S)
    text, count = block.subn("", text)
    if count != 1:
        sys.exit(f"make_bad_inputs: {count} pins {arguments.pin} in {arguments.lef}, expected one")
    write_text(arguments.out, text)
    print(f"make_bad_inputs: pin {arguments.pin} taken out of {relative(arguments.lef)}")


def spoil_lef_inset(arguments):
    text = read_text(arguments.lef)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    name = re.escape(arguments.pin)
    block = re.search(r"^\s*PIN " + name + r"\n.*?^\s*END " + name + r"\n", text, re.M | re.S)
    if size is None or block is None:
        sys.exit(f"make_bad_inputs: {arguments.lef} has no SIZE or no pin {arguments.pin}")
    width, height = float(size.group(1)), float(size.group(2))

    def moved(rect):
        x_low, y_low, x_high, y_high = (float(rect.group(number)) for number in range(2, 6))
        step_x = arguments.inset if x_low <= 0 else -arguments.inset if x_high >= width else 0.0
        step_y = arguments.inset if y_low <= 0 else -arguments.inset if y_high >= height else 0.0
        return (f"{rect.group(1)}{x_low + step_x:.3f} {y_low + step_y:.3f} {x_high + step_x:.3f} "
                f"{y_high + step_y:.3f}{rect.group(6)}")

    rect = re.compile(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)")
    pin_text, count = rect.subn(moved, block.group(0))
    if count == 0:
        sys.exit(f"make_bad_inputs: pin {arguments.pin} has no RECT in {arguments.lef}")
    write_text(arguments.out, text[:block.start()] + pin_text + text[block.end():])
    print(f"make_bad_inputs: pin {arguments.pin} of {relative(arguments.lef)} moved {arguments.inset:g} um in "
          f"from the outline")


def spoil_lef_strip(arguments):
    text = read_text(arguments.lef)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if size is None or obstruction is None:
        sys.exit(f"make_bad_inputs: {arguments.lef} has no SIZE or no OBS")
    height = float(size.group(2))

    lines = obstruction.group(1).split("\n")
    layer = None
    cut = 0
    for number, line in enumerate(lines):
        named = re.match(r"\s*LAYER\s+(\S+)", line)
        if named:
            layer = named.group(1)
            continue
        rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
        if layer != arguments.layer or rect is None or abs(float(rect.group(5)) - height) > 1e-6:
            continue
        top = f"{height - arguments.width:.3f}"
        lines[number] = f"{rect.group(1)}{rect.group(2)} {rect.group(3)} {rect.group(4)} {top}{rect.group(6)}"
        cut += 1
    if cut == 0:
        sys.exit(f"make_bad_inputs: no obstruction of {arguments.layer} reaches the north edge in {arguments.lef}")

    start, end = obstruction.span(1)
    write_text(arguments.out, text[:start] + "\n".join(lines) + text[end:])
    print(f"make_bad_inputs: the {arguments.layer} obstruction of {relative(arguments.lef)} stops "
          f"{arguments.width:g} um short of the north edge ({cut} rectangles)")


def spoil_sdc_numbers(arguments):
    arrivals = {}
    for line in read_text(arguments.arrivals).splitlines():
        fields = line.split()
        if fields[:1] == ["reference"]:
            if len(fields) != 5:
                sys.exit(f"make_bad_inputs: unparsed line in {arguments.arrivals}: {line}")
            arrivals[fields[1]] = (float(fields[2]), float(fields[3]))
    if not arrivals:
        sys.exit(f"make_bad_inputs: {arguments.arrivals} gives no reference pin")

    reference = re.compile(r"\s-reference_pin\s+\[get_pins\s+(\{[^}]*\}|[^\s\]]+)\]")
    value = re.compile(r"^(\s*set_(?:input|output)_delay\s+)(-?\d+(?:\.\d*)?)(\s)")
    lines = []
    changed = 0
    for line in read_text(arguments.sdc).splitlines():
        found = reference.search(line)
        if found is None:
            lines.append(line)
            continue
        pin = found.group(1).strip("{}").strip()
        delay = value.match(line)
        if pin not in arrivals or delay is None:
            sys.exit(f"make_bad_inputs: no arrival or no delay for '{line[:120]}'")
        early, late = arrivals[pin]
        sides = [flag for flag in ("-max", "-min") if re.search(r"\s" + flag + r"\s", line)]
        if len(sides) != 1:
            sys.exit(f"make_bad_inputs: neither -max nor -min alone in '{line[:120]}'")
        # An input's budget starts at the register's clock and an output's
        # ends there, late for -max and early for -min, as OpenSTA takes it
        arrival = late if sides[0] == "-max" else early
        sign = 1.0 if "set_input_delay" in delay.group(1) else -1.0
        number = float(delay.group(2)) + sign * arrival
        plain = line[:found.start()] + line[found.end():]
        lines.append(value.sub(lambda match: f"{match.group(1)}{number:.4f}{match.group(3)}", plain, count=1))
        changed += 1
    if changed == 0:
        sys.exit(f"make_bad_inputs: {arguments.sdc} sets no port delay against a reference pin")

    note = (f"# {os.path.basename(arguments.out)} : {relative(arguments.sdc)} with each reference pin replaced "
            f"by its arrival in {relative(arguments.arrivals)}, written by {WRITER}")
    write_text(arguments.out, "\n".join([note] + lines) + "\n")
    print(f"make_bad_inputs: {changed} port delays of {relative(arguments.sdc)} written as numbers")


def spoil_spef_cap(arguments):
    text = read_text(arguments.spef)
    indices = re.findall(r"^\*(\d+) " + re.escape(arguments.net) + r"$", text, re.M)
    if len(indices) != 1:
        sys.exit(f"make_bad_inputs: {len(indices)} name-map entries for {arguments.net} in {arguments.spef}")
    index = indices[0]
    section = re.compile(r"^\*D_NET \*" + index + r" (\S+)\n(.*?)^\*END\n", re.M | re.S)
    found = section.search(text)
    if found is None:
        sys.exit(f"make_bad_inputs: no *D_NET *{index} ({arguments.net}) in {arguments.spef}")
    body = found.group(2)
    if "*CAP\n" not in body or "*RES\n" not in body:
        sys.exit(f"make_bad_inputs: *D_NET *{index} has no *CAP or *RES section")
    head, rest = body.split("*CAP\n", 1)
    caps, tail = rest.split("*RES\n", 1)

    scaled = []
    added = 0.0
    for line in caps.splitlines():
        fields = line.split()
        if len(fields) == 3:
            value = float(fields[2])
            added += value * (arguments.factor - 1.0)
            fields[2] = f"{value * arguments.factor:g}"
        elif len(fields) != 4:
            sys.exit(f"make_bad_inputs: unparsed *CAP line of {arguments.net}: {line}")
        scaled.append(" ".join(fields))
    if added <= 0.0:
        sys.exit(f"make_bad_inputs: {arguments.net} has no grounded capacitance to scale")

    total = float(found.group(1)) + added
    replaced = (f"*D_NET *{index} {total:g}\n{head}*CAP\n" + "\n".join(scaled) + "\n*RES\n" + tail
                + "*END\n")
    write_text(arguments.out, text[:found.start()] + replaced + text[found.end():])
    print(f"make_bad_inputs: grounded capacitance of {arguments.net} times {arguments.factor:g} "
          f"(+{added:g}) in {relative(arguments.spef)}")


def main():
    arguments = parse_arguments()
    cases = {"reset": spoil_reset, "swap": spoil_swap, "cut": spoil_cut, "lef-pin": spoil_lef_pin,
             "lef-inset": spoil_lef_inset, "lef-strip": spoil_lef_strip, "sdc-numbers": spoil_sdc_numbers,
             "spef-cap": spoil_spef_cap}
    cases[arguments.case](arguments)


if __name__ == "__main__":
    main()
