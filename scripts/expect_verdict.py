#!/usr/bin/env python3
# ============================================================================
# expect_verdict.py : one own check run against the verdict expected
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
import time

# Lines of a check's output that say what it judged wrong
DETAIL = re.compile(r"\bFAIL\b|\bMOVED\b|\bMISSING\b|cannot run|^ERROR\b")
DETAIL_LINES = 3


def parse_arguments():
    parser = argparse.ArgumentParser(description="Runs one own check and compares its verdict")
    parser.add_argument("--case", required=True, help="name of the check")
    parser.add_argument("--input", required=True, help="good, or the name of the spoiled input")
    parser.add_argument("--expect", required=True, choices=("pass", "fail", "verdict"),
                        help="verdict accepts PASS and FAIL, though neither a crash nor an ERROR")
    parser.add_argument("--verdict", help="tag of the check's last line, TAG PASS or TAG FAIL")
    parser.add_argument("--pass-line", help="pattern of the pass line, for checks without a tag")
    parser.add_argument("--fail-line", help="pattern of the fail line, for checks without a tag")
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command:
        parser.error("no check command after --")
    if arguments.verdict:
        arguments.pass_line = rf"^{arguments.verdict} PASS$"
        arguments.fail_line = rf"^{arguments.verdict} FAIL$"
    if not arguments.pass_line or not arguments.fail_line:
        parser.error("give --verdict, or both --pass-line and --fail-line")
    return arguments


def run(arguments):
    """Outcome PASS, FAIL or ERROR, the verdict line, and the whole output."""
    started = time.time()
    try:
        result = subprocess.run(arguments.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=arguments.timeout)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code, output = None, output + f"\nexpect_verdict: timed out after {arguments.timeout} s\n"
    except OSError as error:
        code, output = None, f"expect_verdict: cannot start {arguments.command[0]}: {error}\n"
    seconds = time.time() - started

    passed = re.search(arguments.pass_line, output, re.M)
    failed = re.search(arguments.fail_line, output, re.M)
    # The exit code alone is not enough, since OpenROAD leaves a Tcl error
    # with 1, the code of a FAIL
    if code == 0 and passed and not failed:
        return "PASS", passed.group(0), output, seconds
    if code == 1 and failed and not passed:
        return "FAIL", failed.group(0), output, seconds
    shown = (passed or failed).group(0) if passed or failed else "no PASS or FAIL line"
    return "ERROR", f"{shown}, exit {code}", output, seconds


def main():
    arguments = parse_arguments()
    outcome, verdict, output, seconds = run(arguments)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    with open(arguments.log, "w") as handle:
        handle.write(output)

    if arguments.expect == "verdict":
        expected = outcome in ("PASS", "FAIL")
    else:
        expected = outcome == arguments.expect.upper()
    wanted = {"pass": "PASS", "fail": "FAIL", "verdict": "PASS or FAIL"}[arguments.expect]
    details = [" ".join(line.split()) for line in output.splitlines()
               if DETAIL.search(line) and not re.search(arguments.fail_line, line)][:DETAIL_LINES]

    lines = [f"{arguments.case:<11} {arguments.input:<9} {outcome:<5} wanted {wanted:<13}"
             f"{'ok' if expected else 'UNEXPECTED'}  {seconds:5.0f} s  {verdict}"]
    lines += [f"{'':<22}{detail}" for detail in details]
    if outcome == "ERROR":
        lines.append(f"{'':<22}see {arguments.log}")

    new = not os.path.isfile(arguments.summary)
    with open(arguments.summary, "a") as handle:
        if new:
            handle.write("# verdicts.txt : own checks on good and spoiled inputs, written by "
                         "scripts/expect_verdict.py\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if expected else 1)


if __name__ == "__main__":
    main()
