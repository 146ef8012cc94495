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
             "spef-cap": spoil_spef_cap}
    cases[arguments.case](arguments)


if __name__ == "__main__":
    main()
