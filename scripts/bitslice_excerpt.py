# ============================================================================
# bitslice_excerpt.py : bit-slice excerpt and lane slacks for a run record
# ============================================================================
import argparse
import hashlib
import itertools
import json
import os
import sys

PATH_LINES = 70


def fail(message):
    print(f"bitslice_excerpt: cannot run: {message}")
    sys.exit(2)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as source:
        return source.read().splitlines()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Bit-slice report
# ============================================================================
def read_check(path, database):
    lines = read_lines(path)
    if len(lines) < 8 or not lines[-1].startswith("BITSLICE "):
        fail(f"{path} has no verdict line")
    if os.path.getmtime(path) < os.path.getmtime(database):
        fail(f"{path} is older than {database}; run make check-bitslice first")
    header = lines[1:4]
    rows = []
    for line in lines[4:-3]:
        fields = line.split(None, 9)
        if len(fields) < 10:
            fail(f"{path}: '{line}' is not a register line")
        lane, stage, field, bit, sub, row = fields[:6]
        rows.append({"lane": int(lane), "stage": int(stage), "sub": int(sub), "row": int(row),
                     "line": line, "instance": fields[9].split(" now ")[0]})
    if not rows:
        fail(f"{path} lists no register")
    return header, rows, lines[-3:]


def first_of_stages(rows):
    first = {}
    for entry in rows:
        key = (entry["lane"], entry["stage"])
        place = (entry["sub"], entry["row"])
        if key not in first or place < (first[key]["sub"], first[key]["row"]):
            first[key] = entry
    return [first[key]["line"] for key in sorted(first)]


# ============================================================================
# Sign-off slacks
# ============================================================================
# sta.tsv holds one line per endpoint with its worst path:
# slack, max or min, check, flag, slack in ns, endpoint pin, startpoint
def read_slacks(path, side):
    slacks = []
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == "slack" and fields[1] == side:
            slacks.append((float(fields[4]) * 1000.0, fields[2], fields[5], fields[6]))
    if not slacks:
        fail(f"{path} holds no {side} slack")
    return slacks


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def worst_by_lane(slacks, lane_of):
    worst = {}
    for slack, check, end, start in slacks:
        for role, pin in (("to", end), ("from", start)):
            lane = lane_of.get(instance_of(pin))
            if lane is None:
                continue
            key = (lane, role)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, check, end, start)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--check", required=True, help="bitslice_check.txt of make check-bitslice")
    parser.add_argument("--paths", required=True, help="lane_paths.txt of scripts/report_lane_paths.tcl")
    parser.add_argument("--signoff", required=True, help="folder of the full sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail(f"{args.database} is missing")
    header, rows, summary = read_check(args.check, args.database)
    lane_of = {entry["instance"]: entry["lane"] for entry in rows}

    # The sign-off must have timed this database
    report_path = os.path.join(args.signoff, "report.json")
    report = json.loads("\n".join(read_lines(report_path)))
    signed_hash = report.get("inputs", {}).get(args.database)
    if signed_hash != file_hash(args.database):
        fail(f"{report_path} did not time this {args.database}")
    timing = os.path.join(args.signoff, "timing", "func")
    setup = worst_by_lane(read_slacks(os.path.join(timing, "SS", "sta.tsv"), "max"), lane_of)
    hold = worst_by_lane(read_slacks(os.path.join(timing, "FF", "sta.tsv"), "min"), lane_of)

    paths = read_lines(args.paths)
    path_summary = [line for line in paths if line.startswith("lane ")]
    if not path_summary:
        fail(f"{args.paths} reports no lane")

    out = [f"# bitslice.txt : bit-slice registers and lane slacks of run {args.run}, written by scripts/bitslice_excerpt.py",
           "", "make check-bitslice, the first register of each lane and stage:"]
    out += header + first_of_stages(rows) + summary
    out += ["", f"sign-off {report.get('verdict', '?')}, func mode, worst path of each endpoint through a bit-slice register:",
            f"{'lane':<5}{'corner':<7}{'check':<7}{'side':<6}{'slack_ps':>9}  path"]
    for lane in sorted(set(lane_of.values())):
        for corner, check, found in (("SS", "setup", setup), ("FF", "hold", hold)):
            for role in ("to", "from"):
                if (lane, role) not in found:
                    fail(f"the sign-off has no {check} path {role} a bit-slice register of lane {lane}")
                slack, _, end, start = found[(lane, role)]
                out.append(f"{lane:<5}{corner:<7}{check:<7}{role:<6}{slack:>+9.1f}  {start} -> {end}")
    out += ["", "scripts/report_lane_paths.tcl, flow timing of final.spef at SS:"] + path_summary
    worst_lane = min(path_summary, key=lambda line: float(line.split("slack")[1].split()[0]))
    lane_name = " ".join(worst_lane.split()[:2])
    start = next(index for index, line in enumerate(paths) if line.startswith(lane_name + " "))
    body = list(itertools.takewhile(lambda line: not line.startswith("lane "), paths[start + 1:]))[:PATH_LINES]
    out += ["", f"worst lane path, {lane_name} (first {PATH_LINES} lines):"] + body

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as target:
        target.write("\n".join(out) + "\n")
    print("\n".join(summary))
    print(f"bitslice_excerpt: {args.out}")


if __name__ == "__main__":
    main()
