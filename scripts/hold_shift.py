#!/usr/bin/env python3
# ============================================================================
# hold_shift.py : endpoint hold slack shift between two layouts
# ============================================================================
import argparse
import csv
import math
import os
import sys

CLASSES = ("scan", "functional", "macro", "port")
HEADER = ["endpoint", "class", "unit", "slack_ps", "hold_cells", "marks"]
PERCENTILES = (50, 90, 99)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Hold slack lost per endpoint from one layout to the next")
    parser.add_argument("--before", required=True, help="endpoint CSV of scripts/report_hold_cells.tcl")
    parser.add_argument("--after", required=True, help="endpoint CSV of the later layout")
    parser.add_argument("--title", required=True, help="what the two layouts are")
    parser.add_argument("--skip-marked", action="store_true",
                        help="leave out endpoints that either CSV marks (unrouted or ECO fan-in)")
    parser.add_argument("--near-ps", type=float, default=50.0,
                        help="second table: endpoints under this slack before")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def stop(message):
    print(f"hold_shift: cannot run: {message}")
    print("HOLD_SHIFT ERROR")
    sys.exit(2)


def read_endpoints(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    endpoints = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            stop(f"{path} does not start with {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                stop(f"{path} line {number}: {len(row)} fields")
            name, klass, unit, slack, cells, marks = row
            if klass not in CLASSES:
                stop(f"{path} line {number}: class '{klass}'")
            try:
                value = float(slack)
                cells = int(cells)
            except ValueError:
                stop(f"{path} line {number}: cannot read '{slack}' or '{cells}'")
            if not math.isfinite(value):
                stop(f"{path} line {number}: slack {slack}")
            if name in endpoints:
                stop(f"{path} line {number}: {name} twice")
            endpoints[name] = (klass, unit, value, cells, marks)
    if not endpoints:
        stop(f"{path} lists no endpoint")
    return endpoints


def percentile(values, p):
    index = max(0, math.ceil(p / 100.0 * len(values)) - 1)
    return values[index]


def table(rows):
    lines = [f"{'class':<11} {'endpoints':>9} " + " ".join(f"{'p' + str(p):>8}" for p in PERCENTILES)
             + f" {'worst':>8} {'gained':>7}"]
    for klass in CLASSES:
        losses = sorted(loss for row_class, loss in rows if row_class == klass)
        if not losses:
            lines.append(f"{klass:<11} {0:>9} " + " ".join(f"{'-':>8}" for _ in PERCENTILES)
                         + f" {'-':>8} {0:>7}")
            continue
        gained = sum(1 for loss in losses if loss < 0)
        lines.append(f"{klass:<11} {len(losses):>9} " + " ".join(f"{percentile(losses, p):8.2f}" for p in PERCENTILES)
                     + f" {losses[-1]:8.2f} {gained:>7}")
    return lines


def main():
    arguments = parse_arguments()
    before = read_endpoints(arguments.before)
    after = read_endpoints(arguments.after)

    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    changed_class = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])

    rows = []
    marked = {klass: 0 for klass in CLASSES}
    for name in sorted(set(before) & set(after)):
        klass, _, slack_before, _, marks_before = before[name]
        _, _, slack_after, _, marks_after = after[name]
        if arguments.skip_marked and (marks_before or marks_after):
            marked[klass] += 1
            continue
        rows.append((klass, name, slack_before, slack_after, slack_before - slack_after))

    lines = [f"# {os.path.basename(arguments.out)} : hold slack shift at FF, written by scripts/hold_shift.py",
             f"compared   {arguments.title}",
             f"before     {arguments.before}",
             f"after      {arguments.after}",
             "Loss is the slack before less the slack after, in ps, so a positive loss is slack given up.",
             "Percentiles are nearest-rank over the endpoints of each class; gained counts negative losses.",
             ""]
    lines.append("Every endpoint timed in both:")
    lines += table([(klass, loss) for klass, _, _, _, loss in rows])
    lines.append("")
    lines.append(f"Endpoints under {arguments.near_ps:g} ps before:")
    lines += table([(klass, loss) for klass, _, slack, _, loss in rows if slack < arguments.near_ps])
    lines.append("")
    if arguments.skip_marked:
        lines.append("Left out, their fan-in changed or unrouted: "
                     + ", ".join(f"{klass} {marked[klass]}" for klass in CLASSES) + ".")
    lines.append(f"Endpoints only before: {len(only_before)}, only after: {len(only_after)}, "
                 f"class changed: {len(changed_class)}.")
    for name in (only_before + only_after + changed_class)[:10]:
        lines.append(f"  {name}")

    worst = sorted(rows, key=lambda row: -row[4])[:10]
    lines.append("")
    lines.append("Largest losses:")
    lines.append(f"{'endpoint':<60} {'class':<11} {'before':>8} {'after':>8}")
    for klass, name, slack_before, slack_after, _ in worst:
        lines.append(f"{name:<60} {klass:<11} {slack_before:8.2f} {slack_after:8.2f}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if only_before or only_after or changed_class:
        print("hold_shift: the two layouts do not time the same endpoints in the same classes")
        sys.exit(1)


if __name__ == "__main__":
    main()
