#!/usr/bin/env python3
# ============================================================================
# check_pins.py : outline, rows and pins against a start DEF
# ============================================================================
"""Compares the die, the rows and every pin of a layout's DEF with a start DEF
(signoff/release-1.0-pins.def), and the order of the pins along each edge.
Net names are left out, since buffering renames the net behind a pin."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")


def read_def(path):
    die, rows, pins = None, [], {}
    section, name, text = None, None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] == "DIEAREA":
                die = " ".join(words)
            elif section is None and words[0] == "ROW":
                rows.append(" ".join(words))
            elif section is None and words[0] == "PINS":
                section = "pins"
            elif section == "pins" and words[:2] == ["END", "PINS"]:
                if name is not None:
                    pins[name] = " ".join(text)
                section = "done"
            elif section == "pins":
                match = PIN.match(line)
                if match:
                    if name is not None:
                        pins[name] = " ".join(text)
                    name, text = match.group(1), match.group(2).split()
                elif name is not None:
                    text.extend(words)
                else:
                    sys.exit(f"check_pins: {path}: unparsed line in PINS: {line.strip()}")
    if die is None or not rows or section != "done" or not pins:
        sys.exit(f"check_pins: {path} lacks its DIEAREA, rows or a whole PINS section")
    return die, rows, pins


def edge_orders(die, pins):
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    right, top = numbers[2], numbers[3]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, text in pins.items():
        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        distances = {"west": x, "east": right - x, "south": y, "north": top - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_die, start_rows, start_pins = read_def(args.start)
    die, rows, pins = read_def(args.layout)

    lines = [f"# check_pins.txt : {args.layout} against {args.start}, written by scripts/check_pins.py"]
    failures = []
    lines.append(f"die    start {start_die}")
    lines.append(f"die    layout {die}")
    if die != start_die:
        failures.append("the die differs")
    lines.append(f"rows   {len(start_rows)} in the start, {len(rows)} in the layout")
    if rows != start_rows:
        failures.append("the rows differ")
    lines.append(f"pins   {len(start_pins)} in the start, {len(pins)} in the layout")
    for name in sorted(set(start_pins) | set(pins)):
        if name not in pins:
            failures.append(f"pin {name} is missing")
        elif name not in start_pins:
            failures.append(f"pin {name} is new")
        elif pins[name] != start_pins[name]:
            failures.append(f"pin {name} differs: {pins[name]} against {start_pins[name]}")
    start_edges, edges = edge_orders(start_die, start_pins), edge_orders(die, pins)
    for edge in ("west", "east", "south", "north"):
        lines.append(f"edge   {edge:5s} {len(edges[edge])} pins")
        if edges[edge] != start_edges[edge]:
            failures.append(f"the order of the pins on the {edge} edge differs")

    lines.extend(f"FAIL   {failure}" for failure in failures[:50])
    if len(failures) > 50:
        lines.append(f"FAIL   and {len(failures) - 50} more")
    lines.append("PINS FAIL" if failures else "PINS PASS")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
