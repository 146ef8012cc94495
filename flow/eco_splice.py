#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : DEF splice and wire comparison of the ECO
# ============================================================================
import argparse
import sys

WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


def read_def(path, sections):
    """Header lines and the statements of the named sections, as tokens"""
    header = []
    statements = {name: [] for name in sections}
    current = None
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in HEADER_KEYWORDS:
                    header.append(line.rstrip("\n"))
                elif words[0] in sections:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current and not pending:
                current = None
                continue
            pending.extend(words)
            if pending[-1] == ";":
                statements[current].append(pending)
                pending = []
    if current is not None or pending:
        sys.exit(f"eco_splice: {path} ends inside its {current} section")
    return header, statements


def split_statement(tokens):
    """Name, routing tokens and all other attributes of a net statement"""
    if tokens[0] != "-":
        sys.exit(f"eco_splice: unparsed statement {' '.join(tokens[:6])}")
    name = tokens[1]
    wiring = []
    other = []
    in_wiring = False
    for index in range(2, len(tokens) - 1):
        token = tokens[index]
        if token == "+":
            in_wiring = tokens[index + 1] in WIRE_KEYWORDS
        (wiring if in_wiring else other).append(token)
    return name, wiring, other


def read_nets(path):
    header, statements = read_def(path, ("VIAS", "SPECIALNETS", "NETS"))
    nets = {}
    for tokens in statements["NETS"]:
        name, wiring, _ = split_statement(tokens)
        nets[name] = wiring
    special = {}
    for tokens in statements["SPECIALNETS"]:
        name, wiring, _ = split_statement(tokens)
        special[name] = wiring
    vias = {tokens[1]: tokens[2:] for tokens in statements["VIAS"]}
    return header, vias, special, nets


def read_list(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# ============================================================================
# Splice
# ============================================================================
def wire_ops(name, wiring):
    """Encoder steps of one net's DEF wiring, for the database to read"""
    ops = []
    index = 0
    last = [None, None]

    def take():
        nonlocal index
        if index >= len(wiring):
            sys.exit(f"eco_splice: wiring of {name} ends early")
        index += 1
        return wiring[index - 1]

    wire_type = None
    while index < len(wiring):
        token = take()
        if token == "+":
            wire_type = take()
            layer = take()
            taper = 0
        elif token == "NEW":
            layer = take()
            taper = 0
        elif token == "(":
            values = []
            while (value := take()) != ")":
                values.append(value)
            if len(values) not in (2, 3):
                sys.exit(f"eco_splice: point ( {' '.join(values)} ) of {name}")
            for axis in (0, 1):
                if values[axis] == "*":
                    values[axis] = last[axis]
            last = values[:2]
            ops.append("point " + " ".join(values))
            continue
        elif token == "RECT":
            values = [take() for _ in range(6)]
            ops.append("rect " + " ".join(values[1:5]))
            continue
        elif token == "TAPER":
            ops[-1] = ops[-1][:-1] + "1"
            continue
        elif token in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE"):
            sys.exit(f"eco_splice: {token} in the wiring of {name} is not supported")
        else:
            ops.append(f"via {token}")
            continue
        last = [None, None]
        ops.append(f"path {layer} {wire_type} {taper}")
    return ops


def splice(args):
    header, routed_vias, _, routed_nets = read_nets(args.routed)
    _, patched_vias, _, patched_nets = read_nets(args.patched)
    names = read_list(args.nets)

    missing = sorted(name for name in names if not routed_nets.get(name))
    if missing:
        sys.exit(f"eco_splice: {len(missing)} nets to route have no wires in {args.routed}, first {missing[0]}")
    wired = sorted(name for name in names if patched_nets.get(name))
    if wired:
        sys.exit(f"eco_splice: {len(wired)} nets to route already have wires in {args.patched}, first {wired[0]}")

    # Vias the router made in the scratch session. A name that the block
    # already holds for another via gets a new one.
    renamed = {}
    added = {}
    for name in sorted(names):
        for token in routed_nets[name]:
            if token not in routed_vias or token in renamed or token in added:
                continue
            definition = routed_vias[token]
            if patched_vias.get(token) == definition:
                continue
            if token in patched_vias:
                suffix = 1
                while f"{token}_eco{suffix}" in patched_vias or f"{token}_eco{suffix}" in routed_vias:
                    suffix += 1
                renamed[token] = f"{token}_eco{suffix}"
                added[renamed[token]] = definition
            else:
                added[token] = definition
    wiring = {name: [renamed.get(token, token) for token in routed_nets[name]] for name in names}

    # Patched DEF with the new vias and the routed nets' wiring
    section = None
    pending = []
    with open(args.patched) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if section is None and words and words[0] in ("VIAS", "NETS"):
                section = words[0]
                if section == "VIAS":
                    target.write(f"VIAS {int(words[1]) + len(added)} ;\n")
                    for via, definition in added.items():
                        target.write(f"    - {via} {' '.join(definition)}\n")
                    continue
            elif section and words[:2] == ["END", section] and not pending:
                section = None
            elif section == "NETS":
                pending.extend(words)
                if pending and pending[-1] == ";":
                    net, _, other = split_statement(pending)
                    if net in names:
                        target.write(f"    - {net} {' '.join(other + wiring[net])} ;\n")
                    else:
                        target.write(f"    - {net} {' '.join(pending[2:])}\n")
                    pending = []
                continue
            target.write(line)

    # Steps for the database, vias first
    with open(args.wires, "w") as handle:
        for via, definition in added.items():
            boxes = []
            for index, token in enumerate(definition):
                if token == "+" and definition[index + 1] != "RECT":
                    sys.exit(f"eco_splice: via {via} is not given by its rectangles")
                if token == "RECT":
                    layer = definition[index + 1]
                    x1, y1, x2, y2 = (definition[index + k] for k in (3, 4, 7, 8))
                    boxes.append(f"{layer} {x1} {y1} {x2} {y2}")
            handle.write(f"via {via} {' '.join(boxes)}\n")
        for name in sorted(names):
            handle.write(f"net {name}\n")
            for op in wire_ops(name, wiring[name]):
                handle.write(op + "\n")
    print(f"eco_splice: {len(names)} nets spliced, {len(added)} vias added, {len(renamed)} renamed")


# ============================================================================
# Compare
# ============================================================================
def compare(args):
    _, _, special_before, before = read_nets(args.before)
    _, _, special_after, after = read_nets(args.after)
    rerouted = read_list(args.rerouted)

    changed = []
    kept = 0
    for name, wiring in before.items():
        if name in rerouted:
            continue
        if name not in after:
            changed.append((name, "missing after the ECO"))
        elif after[name] != wiring:
            changed.append((name, "wires differ"))
        else:
            kept += 1
    for name, wiring in special_before.items():
        if special_after.get(name) != wiring:
            changed.append((name, "special wires differ"))
    unlisted = sorted(name for name in after if name not in before and name not in rerouted)
    for name in unlisted:
        changed.append((name, "new net not on the rerouted list"))
    unrouted = sorted(name for name in rerouted if not after.get(name))
    _, _, _, spliced = read_nets(args.spliced)
    moved = sorted(name for name in rerouted if after.get(name) and after[name] != spliced.get(name))

    lines = [
        f"untouched  {len(before) - len(rerouted & before.keys())} nets before the ECO, {kept} with the same wires",
        f"changed    {len(changed)} untouched nets with other wires",
        f"rerouted   {len(rerouted)} nets listed, {len(unrouted)} of them without wires after the ECO, "
        f"{len(moved)} with other wires than the scratch route",
        f"special    {len(special_before)} special nets compared",
    ]
    for name, reason in changed[:20]:
        lines.append(f"  {name}: {reason}")
    for name in unrouted[:20]:
        lines.append(f"  {name}: rerouted net without wires")
    for name in moved[:20]:
        lines.append(f"  {name}: wires differ from the scratch route")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if changed or unrouted or moved or kept == 0:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--output", required=True)
    splice_parser.add_argument("--wires", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--before", required=True)
    compare_parser.add_argument("--after", required=True)
    compare_parser.add_argument("--rerouted", required=True)
    compare_parser.add_argument("--spliced", required=True)
    compare_parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
