#!/usr/bin/env python3
# ============================================================================
# integration_figures.py : measured figures of doc/integration.rst
# ============================================================================
import argparse
import functools
import json
import os
import re
import sys

DESIGN = "ut_track_finder"

PORT_GROUPS = (
    ("hit inputs",    "input",  r"hit\d_(valid|eor|data)"),
    ("hit readys",    "output", r"hit\d_ready"),
    ("track ready",   "input",  r"track_ready"),
    ("track outputs", "output", r"track_(valid|eor|data)"),
    ("APB inputs",    "input",  r"apb_(psel|penable|pwrite|paddr|pwdata)"),
    ("APB outputs",   "output", r"apb_(prdata|pready|pslverr)"),
    ("scan inputs",   "input",  r"scan_(en|in)"),
    ("scan output",   "output", r"scan_out"),
    ("resets",        "input",  r"(core|apb)_rst_n"),
)
CHECKS = {"max": ("setup", "output setup", "latch setup"), "min": ("hold", "output hold", "latch hold")}
OTHER_CHECKS = ("recovery", "removal", "clock gating setup", "clock gating hold")

# Held until every section has run, so that a failure prints no partial report
report_lines = []


def fail(message):
    print(f"integration_figures: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as source:
        return source.read().splitlines()


def show(label, value):
    report_lines.append(f"  {label + ':':<46} {value}")


def ps(value, signed=False):
    return f"{value:{'+' if signed else ''},.1f} ps"


def group_of(port):
    for name, direction, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", port)):
            return name, direction
    fail(f"port {port} is in no group of section 5")


@functools.lru_cache(maxsize=None)
def sign_off_check(folder, check):
    path = os.path.join(folder, "report.json")
    try:
        return json.loads("\n".join(read_lines(path))).get("checks", {}).get(check, {})
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def report_item(args, check, name, pattern):
    for item in sign_off_check(args.signoff, check).get("items", []):
        if item.get("name") == name:
            if match := re.match(pattern, item.get("text", "")):
                return match
            fail(f"cannot read report.json item {name}: '{item.get('text')}'")
    fail(f"report.json has no item {name} in checks.{check}")


@functools.lru_cache(maxsize=None)
def read_sta(path):
    ports, slacks, sinks = {}, [], {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[5] == "1")
            elif fields[0] == "slack":
                side, check, _, value, end, start = fields[1:]
                if check not in CHECKS[side] + OTHER_CHECKS:
                    raise ValueError(check)
                slacks.append((side, check, float(value) * 1000.0, end, start))
            elif fields[0] == "sink":
                sinks[fields[2].rpartition("/")[0]] = fields[1]
        except (IndexError, KeyError, ValueError):
            fail(f"{path} line {number}: cannot read '{line[:100]}'")
    if not ports or not slacks or not sinks:
        fail(f"{path} holds no port, slack or sink rows")
    return ports, slacks, sinks


# Worst slack by group and by port, over the worst path of every endpoint
def port_slacks(path):
    ports, slacks, _ = read_sta(path)
    for port, (direction, is_clock) in ports.items():
        if not is_clock and group_of(port)[1] != direction:
            fail(f"{path}: port {port} is an {direction}, unlike its group")
    worst = {}
    for side, check, value, end, start in slacks:
        for port, direction in ((start, "input"), (end, "output")):
            if check not in OTHER_CHECKS and ports.get(port) == (direction, False):
                for key in ((group_of(port)[0], side), (port, side)):
                    worst[key] = min(worst.get(key, (value, port)), (value, port))
    return worst


# ============================================================================
# Sections
# ============================================================================
def power(args):
    text = "\n".join(read_lines(os.path.join(args.results, "views", f"{DESIGN}.lef")))
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.S | re.M)
        body = pin[1] if pin and re.search(rf"USE {use}\s*;", pin[1]) else ""
        rects = ([tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
                 or fail(f"the LEF has no {use.lower()} pin {net} with shapes"))
        layers = ", ".join(sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", body))))
        widths = " and ".join(sorted({f"{rect[2] - rect[0]:.3g}" for rect in rects}))
        edges = sorted(rect[0] for rect in rects)
        pitches = {round(right - left, 3) for left, right in zip(edges, edges[1:])}
        west = ", ".join(f"{edge:g}" for edge in edges) + " um"
        if len(pitches) == 1:
            west = f"{edges[0]:g} + {pitches.pop():g} k um, for k = 0 to {len(edges) - 1}"
        show(f"{net} straps", f"{len(rects)} on {layers}, {widths} um wide")
        show(f"{net} west edges", west)
        show(f"{net} y span", f"{min(rect[1] for rect in rects):g} to {max(rect[3] for rect in rects):g} um")
    for net in ("VDD", "VSS"):
        match = report_item(args, "ir", f"drop/{net}", r"([\d.]+) % \(at most [^)]*\), ([\d.]+) mV at ")
        show(f"{net} static drop", f"{float(match[1]):.2f} %, {float(match[2]):.1f} mV")


def clocks(args):
    figures = sign_off_check(args.signoff, "clocks").get("figures", {})
    for clock in ("core_clk", "apb_clk"):
        for corner in ("SS", "TT", "FF"):
            name = f"clock_arrival_{clock}_func_{corner}_ns"
            figure = figures.get(name) or fail(f"report.json has no figure {name}")
            show(f"{clock} mean arrival, func, {corner}", ps(figure["value"] * 1000.0))
    match = report_item(args, "clocks", "port_skew/func/SS/core_clk",
                        r"(\S+) ns \(at most [^)]*\), (\S+) at \S+, mean \S+; \d+ of (\d+) port registers over$")
    show("core_clk registers on port paths", match[3])
    show("their largest spread from the mean, SS", f"{ps(float(match[1]) * 1000.0)} ({match[2]})")


# The reset pins have no hold check in func mode, so a missing reset hold
# path is reported, not failed.
def budgets(args):
    setup, hold = port_slacks(args.sta("func", "SS")), port_slacks(args.sta("func", "FF"))
    for group, direction, _ in PORT_GROUPS:
        rows = [(f"{group} setup, SS", setup.get((group, "max"))), (f"{group} hold, FF", hold.get((group, "min")))]
        if group == "resets":
            rows = [(f"{port} setup, SS", setup.get((port, "max"))) for port in ("core_rst_n", "apb_rst_n")]
            rows.append(("resets hold, FF", hold.get((group, "min"), (None, "no hold path timed"))))
        for label, worst in rows:
            if worst is None:
                fail(f"no func path {'from' if direction == 'input' else 'to'} the {group} for '{label}'")
            show(label, worst[1] if worst[0] is None else f"{ps(worst[0], True)} ({worst[1]})")

    for side, check, corner in (("max", "setup", "SS"), ("min", "hold", "FF")):
        table = port_slacks(args.sta("shift", corner))
        worst = [(value, group, port) for (group, key), (value, port) in table.items()
                 if key == side and group in {name for name, _, _ in PORT_GROUPS}]
        value, group, port = min(worst or fail(f"no shift {check} path at {corner} on a port"))
        show(f"shift worst port {check}, {corner}", f"{ps(value, True)} ({group}, {port})")


def scan(args):
    path, chains = os.path.join(args.results, "scan_chains.txt"), {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if line.startswith("#") or not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] != str(len(chains.setdefault(int(fields[0]), []))):
            fail(f"{path} line {number}: not 'chain position instance' in order")
        chains[int(fields[0])].append(fields[2])
    if not chains:
        fail(f"{path} lists no chain")

    sinks = read_sta(args.sta("func", "SS"))[2]
    for chain, flops in sorted(chains.items()):
        show(f"chain {chain}", f"{len(flops):,} flops, scan_out {'inverted' if len(flops) % 2 else 'not inverted'}")
        if missing := [flop for flop in flops if flop not in sinks]:
            fail(f"chain {chain}: {len(missing)} flops have no clock in the sign-off, first {missing[0]}")
        on_apb = "".join("a" if sinks[flop] == "apb_clk" else "c" for flop in flops)
        if "a" in on_apb:
            tail = len(on_apb) - len(on_apb.rstrip("a"))
            show(f"chain {chain} apb_clk flops", f"{on_apb.count('a')}, the last {tail} of the chain")


# {pin: {(related pin, timing type): {table: values}}}
def read_liberty(path):
    arcs, pin, arc, table = {}, None, None, None
    for number, line in enumerate(read_lines(path), 1):
        if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line):
            pin = match[1]
        elif re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            arc = {}
            arcs.setdefault(pin, []).append(arc)
        elif match := re.match(r'\s*(related_pin|timing_type)\s*:\s*"?(\w+)"?\s*;', line):
            arc[match[1]] = match[2]
        elif match := re.match(r"\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", line):
            table = match[1]
        elif match := re.match(r'\s*values\s*\(\s*"([-+\d.eE, ]+)"\s*\)\s*;\s*$', line):
            arc[table] = [float(value) for value in match[1].split(",")]
        elif "values" in line:
            fail(f"{path} line {number}: cannot read '{line.strip()[:100]}'")
    if not arcs:
        fail(f"{path} holds no timing arc")
    return {pin: {(arc.pop("related_pin", None), arc.pop("timing_type", None)): arc for arc in pin_arcs}
            for pin, pin_arcs in arcs.items()}


# Only outputs carry clock-to-output arcs, inputs carry setup and hold arcs
def liberty_pair(args):
    for corner in ("SS", "FF"):
        files = [os.path.join(args.results, "views", f"{DESIGN}_{corner.lower()}{end}.lib") for end in ("", "_min")]
        longest, shortest = map(read_liberty, files)
        shifts, constraints = {}, 0
        for pin, pin_arcs in longest.items():
            for (related, kind), tables in pin_arcs.items():
                other = shortest.get(pin, {}).get((related, kind))
                if other is None or other.keys() != tables.keys():
                    fail(f"{files[1]} lacks the {kind} arc of {pin} from {related}")
                if kind in ("rising_edge", "falling_edge"):
                    shift = max(long - short for table in ("cell_rise", "cell_fall")
                                for long, short in zip(tables[table], other[table]))
                    shifts[pin] = max(shift, shifts.get(pin, shift))
                constraints += kind.startswith(("setup", "hold")) and tables != other
        track = ([pin for pin in shifts if group_of(pin)[0] == "track outputs"]
                 or fail(f"{files[0]} has no clock-to-output arc on the track outputs"))

        shifted = sum(abs(shift) >= 0.001 for shift in shifts.values())
        show(f"outputs with a min-file shift, {corner}", f"{shifted} of {len(shifts)}")
        for label, pins in (("largest shift", shifts), ("largest shift on the track outputs", track)):
            largest = max(pins, key=shifts.get)
            show(f"{label}, {corner}", f"{ps(shifts[largest])} ({largest})")
        show(f"setup and hold arcs that differ, {corner}", constraints)


# ============================================================================
# make check-views tables
# ============================================================================
def summary_line(args, name, pattern):
    path = os.path.join(args.view_reports, name)
    lines = read_lines(path)
    found = [match for match in map(re.compile(pattern).fullmatch, lines) if match]
    if len(found) != 1 or lines[-1] not in ("VIEWS PASS", "VIEWS FAIL"):
        fail(f"{path} has no single line '{pattern}' or no verdict")
    return found[0], lines[-1]


# Ports under an exception of the SDC are left out, as the check leaves them out
def derates(args):
    for corner in ("ss", "ff"):
        path, ports, exceptions = os.path.join(args.view_reports, f"views_{corner}_flat.txt"), {}, set()
        for number, line in enumerate(read_lines(path), 1):
            if match := re.fullmatch(r"port (\S+) (?:input|output)((?: (?:none|-?\d+(?:\.\d+)?)){4})", line):
                ports[match[1]] = [None if value == "none" else float(value) for value in match[2].split()]
            elif match := re.fullmatch(r"exception (\S+)", line):
                exceptions.add(match[1])
            elif not re.fullmatch(r"die \S+ \S+|#.*|\s*", line):
                fail(f"{path} line {number}: cannot read '{line}'")
        for check, index in (("setup", 0), ("hold", 1)):
            worth = ([(row[index] - row[index + 2], port) for port, row in ports.items()
                      if re.sub(r"\[\d+\]$", "", port) not in exceptions and None not in (row[index], row[index + 2])]
                     or fail(f"{path} holds no {check} slack both with and without derates"))
            show(f"derate worth, {check}, {corner.upper()}", f"{ps(max(worth)[0])} ({max(worth)[1]})")
        match, _ = summary_line(args, f"views_{corner}.txt", r"derates left out of the view: "
                                r"up to (\S+) ps of setup slack and (\S+) ps of hold slack")
        show(f"derates left out of the model, {corner.upper()}",
             f"setup {ps(float(match[1]))}, hold {ps(float(match[2]))}")


def read_back(args):
    reports = [("model against flat", corner, f"views_{corner}.txt") for corner in ("ss", "ff")]
    reports += [(f"{mode} SDC view", corner, f"views_{corner}_{mode}_sdc.txt")
                for mode in ("func", "shift") for corner in ("ss", "ff")]
    for label, corner, name in reports:
        match, verdict = summary_line(args, name, r"compared (\d+)(?: port)? slacks(?: and the block's)?, "
                                      r"largest difference (\S+) ps, tolerance \S+ ps")
        show(f"{label}, {corner.upper()}", f"{match[1]} slacks, largest difference {float(match[2]):.2f} ps, {verdict}")


# ============================================================================
# Main
# ============================================================================
SECTIONS = {"3": ("Power", power), "4": ("Clocks and resets", clocks), "5": ("Port budgets", budgets),
            "7": ("Scan", scan), "9.2": ("Liberty pair", liberty_pair),
            "9.3": ("What the models leave out", derates), "9.4": ("Read-back", read_back)}


def main():
    parser = argparse.ArgumentParser(description="Measured figures of doc/integration.rst from a built layout")
    parser.add_argument("--signoff", default="build/signoff/full", help="output folder of the full sign-off run")
    parser.add_argument("--results", default=f"build/{DESIGN}", help="flow results, with views/ and scan_chains.txt")
    parser.add_argument("--view-reports", help="tables of make check-views (RESULTS/reports/views)")
    parser.add_argument("--sections", default=",".join(SECTIONS), help=f"comma-separated, of {', '.join(SECTIONS)}")
    args = parser.parse_args()
    args.view_reports = args.view_reports or os.path.join(args.results, "reports", "views")
    args.sta = lambda mode, corner: os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
    sections = {section.strip() for section in args.sections.split(",")}
    if not sections <= SECTIONS.keys():
        fail(f"--sections takes {', '.join(SECTIONS)}, not '{args.sections}'")

    report_lines.extend([f"sign-off     {args.signoff}", f"results      {args.results}"])
    if sections & {"9.3", "9.4"}:
        report_lines.append(f"check-views  {args.view_reports}")
    for section, (title, function) in SECTIONS.items():
        if section in sections:
            report_lines.extend(["", f"{section} {title}"])
            function(args)
    print("\n".join(report_lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
