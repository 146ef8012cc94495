#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift test of the stitched scan chains
# ============================================================================
import argparse
import os
import random
import re
import sys

import gate_models

ROOT = gate_models.ROOT
BENCH = os.path.join(ROOT, "tb", "ut_scan_shift_tb.v")
TOP = "ut_scan_shift_tb"
RESULT_DIR = os.path.join(ROOT, "build", "ut_track_finder")
MARGIN = 96
SEED = 7


def parse_arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist")
    parser.add_argument("--netlist", default=os.path.join(RESULT_DIR, "final.v"))
    parser.add_argument("--chains", default=os.path.join(RESULT_DIR, "scan_chains.txt"))
    parser.add_argument("--count", type=int, default=int(os.environ.get("SCAN_CHAINS", "8")))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--report", default=os.path.join(RESULT_DIR, "reports", "scan_shift.txt"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the compile and for the run")
    arguments = parser.parse_args()
    for name in ("netlist", "chains", "out", "report"):
        value = getattr(arguments, name, None)
        if isinstance(value, str):
            setattr(arguments, name, os.path.abspath(value))
        elif isinstance(value, list):
            setattr(arguments, name, [os.path.abspath(item) for item in value])
    return arguments


# ============================================================================
# Chain list and netlist
# ============================================================================
def read_chains(path, count):
    gate_models.require_file(path, "chain list")
    chains = {chain: [] for chain in range(count)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise gate_models.CheckError(f"{path}:{number}: not 'chain position instance'")
            chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
            if chain not in chains:
                raise gate_models.CheckError(f"{path}:{number}: chain {chain} outside 0..{count - 1}")
            if position != len(chains[chain]):
                raise gate_models.CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            chains[chain].append(instance)
    empty = [chain for chain, flops in chains.items() if not flops]
    if empty:
        raise gate_models.CheckError(f"{path}: chains {empty} are empty")
    return chains


def instance_masters(path):
    """Cell of every instance in a flat netlist, by its plain name."""
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def chain_inversions(chains, masters):
    """Inversions per chain: each SDFH stage shifts through its QN."""
    inversions = {}
    for chain, flops in chains.items():
        missing = [flop for flop in flops if flop not in masters]
        if missing:
            raise gate_models.CheckError(f"chain {chain}: {len(missing)} listed flops are not in the netlist, "
                                         f"first {missing[0]}")
        others = [flop for flop in flops if not masters[flop].startswith("SDFH")]
        if others:
            raise gate_models.CheckError(f"chain {chain}: {others[0]} is a {masters[others[0]]}, not an SDFH")
        inversions[chain] = len(flops) % 2
    return inversions


# Cells a scan path may pass between two flops, by prefix, input and output
PATH_CELLS = (("BUF", "A", "Y"), ("INV", "A", "Y"), ("HB", "A", "Y"), ("DLL", "D", "Q"))


def netlist_links(path):
    """Cell and pin nets of every instance, loads of every net, and assigns."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    loads = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        if match.group(1) == "module":
            continue
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\")
                for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        instances[name] = (match.group(1), pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    assigned = {}
    for target, source in re.findall(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", text, re.M):
        assigned.setdefault(source.lstrip("\\"), []).append(target.lstrip("\\"))
    return instances, loads, assigned


def chain_order(path, chains):
    """First position of each chain where the netlist's order leaves the list."""
    # A list with two flops swapped shifts just as the right one does, so the
    # simulation alone never sees it
    instances, loads, assigned = netlist_links(path)

    def next_flop(net):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net in seen:
                continue
            seen.add(net)
            pending += assigned.get(net, [])
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if pin == "SI":
                    return name
                for prefix, source, drain in PATH_CELLS:
                    if cell.startswith(prefix) and pin == source and pins.get(drain):
                        pending.append(pins[drain])
        return None

    departures = {}
    for chain, flops in chains.items():
        net = f"scan_in[{chain}]"
        for position, listed in enumerate(flops):
            found = next_flop(net) if net else None
            if found != listed:
                departures[chain] = (position, found)
                break
            net = instances[found][1].get("QN")
    return departures


# ============================================================================
# Patterns
# ============================================================================
def chain_pattern(length, generator):
    """Walking one, walking zero, then random bits."""
    walking_one = [1] + [0] * 15
    walking_zero = [0] + [1] * 15
    bits = (walking_one + walking_zero)[:length]
    bits += [generator.randint(0, 1) for _ in range(length - len(bits))]
    return bits


def main():
    arguments = parse_arguments()
    header = ["# scan_shift.txt : scan shift check, written by scripts/scan_shift_sim.py",
              "# scan_en = 1, core_clk and apb_clk from one tester clock, every flop from X.",
              f"# The chains shift the longest chain's length plus {MARGIN} bits. Each bit must leave",
              "# scan_out after exactly its chain's length, inverted once per SDFH stage.",
              "# Traced from scan_in through SI and QN, the netlist must meet the flops in listed order."]
    lines = []
    try:
        gate_models.require_file(BENCH, "bench")
        gate_models.require_file(arguments.netlist, "stitched netlist")
        if not 1 <= arguments.count <= 8:
            raise gate_models.CheckError(f"{arguments.count} chains, the top has 8 scan ports")
        chains = read_chains(arguments.chains, arguments.count)
        masters = instance_masters(arguments.netlist)
        inversions = chain_inversions(chains, masters)
        departures = chain_order(arguments.netlist, chains)
        lockups = sum(1 for master in masters.values() if master.startswith("DLL"))

        longest = max(len(flops) for flops in chains.values())
        cycles = longest + MARGIN
        generator = random.Random(SEED)
        patterns = {chain: chain_pattern(cycles + 1, generator) for chain in chains}

        os.makedirs(arguments.out, exist_ok=True)
        stimulus = os.path.join(arguments.out, "stimulus.txt")
        with open(stimulus, "w") as handle:
            for cycle in range(cycles + 1):
                word = "".join(str(patterns[chain][cycle]) if chain in patterns else "0"
                               for chain in reversed(range(8)))
                handle.write(word + "\n")

        cells = gate_models.cell_models(arguments.out)
        macros = gate_models.macro_models(arguments.out)
        vvp = os.path.join(arguments.out, "shift.vvp")
        gate_models.compile_bench(TOP, [BENCH] + cells + macros + [arguments.netlist], vvp,
                                  os.path.join(arguments.out, "compile.log"), arguments.timeout,
                                  gate_models.lane_count(arguments.netlist))
        gate_models.require_tool("vvp")
        log = os.path.join(arguments.out, "shift.log")
        code, output = gate_models.run(["vvp", "-n", vvp, f"+stimulus={stimulus}", f"+cycles={cycles}"],
                                       log, arguments.timeout)
        if code != 0 or f"SCAN_SHIFT DONE {cycles}" not in output:
            raise gate_models.CheckError(f"shift run did not complete (exit {code}), see {log}")
        observed = {}
        for match in re.finditer(r"^o (\d+) ([01xz]{8})$", output, re.M):
            observed[int(match.group(1))] = match.group(2)
        if sorted(observed) != list(range(1, cycles + 1)):
            raise gate_models.CheckError(f"{len(observed)} of {cycles} cycles observed, see {log}")
    except gate_models.CheckError as error:
        lines.append(f"ERROR {error}")
        lines.append("SCAN_SHIFT ERROR")
        gate_models.write_report(arguments.report, header + lines)
        print("\n".join(header + lines))
        sys.exit(2)

    # ========================================================================
    # Compare
    # ========================================================================
    lines.append(f"netlist {os.path.relpath(os.path.abspath(arguments.netlist), ROOT)}")
    lines.append(f"chains  {os.path.relpath(os.path.abspath(arguments.chains), ROOT)}")
    lines.append(f"{sum(len(flops) for flops in chains.values())} flops, {lockups} lockup latch(es), "
                 f"{cycles} shift cycles")
    lines.append(f"{'chain':>5} {'listed':>7} {'measured':>9} {'inverts':>8} {'bits':>6} {'errors':>7}  verdict")
    failed = False
    for chain, flops in chains.items():
        length = len(flops)
        column = 7 - chain
        known = [edge for edge in range(1, cycles + 1) if observed[edge][column] in "01"]
        measured = known[0] if known else None
        errors = 0
        first_error = None
        for edge in range(length, cycles + 1):
            expected = str(patterns[chain][edge - length] ^ inversions[chain])
            if observed[edge][column] != expected:
                errors += 1
                if first_error is None:
                    first_error = (edge - length, observed[edge][column], expected)
        chain_failed = errors > 0 or measured != length or chain in departures
        failed = failed or chain_failed
        verdict = "pass"
        if chain_failed:
            verdict = "FAIL"
            if first_error:
                verdict += f" first at pattern bit {first_error[0]}: {first_error[1]} for {first_error[2]}"
            if chain in departures:
                position, found = departures[chain]
                verdict += (f"{',' if first_error else ''} netlist reaches {found or 'no flop'} at position "
                            f"{position}, list has {flops[position]}")
        lines.append(f"{chain:>5} {length:>7} {str(measured):>9} {'yes' if inversions[chain] else 'no':>8} "
                     f"{cycles + 1 - length:>6} {errors:>7}  {verdict}")

    lines.append("SCAN_SHIFT FAIL" if failed else "SCAN_SHIFT PASS")
    gate_models.write_report(arguments.report, header + lines)
    print("\n".join(header + lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
