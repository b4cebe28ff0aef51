#!/usr/bin/env python3
"""Compare the verdicts of testbench runs with the listed misses: every other run passes,
and every listed run still fails with its listed message."""

import argparse
import re
import sys


def verdict(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return "unread", f"cannot read {path}: {error.strerror}"
    codes = re.findall(r"^exit (\d+)$", text, re.M)
    failure = re.search(r"^BENCH FAIL (.*)$", text, re.M)
    if failure:
        return "fail", failure.group(1)
    if not codes:
        return "unread", f"no exit code in {path}"
    if codes[-1] != "0":
        return "fail", f"the simulator exited with {codes[-1]}"
    if re.search(r"^BENCH PASS$", text, re.M):
        return "pass", ""
    return "unread", f"no bench verdict in {path}"


def read_misses(path):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1]:
                raise ValueError(f"{path} line {number}: want a run and a message fragment, tab apart")
            misses[fields[0]] = fields[1]
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder with RUN.log")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--misses", required=True, help="run, tab, a fragment of its failure message")
    arguments = parser.parse_args()
    try:
        misses = read_misses(arguments.misses)
    except (OSError, ValueError) as error:
        print(f"listed misses: FAIL, {error}")
        return 1
    problems = []
    for name in sorted(set(misses) - set(arguments.runs)):
        problems.append(f"{name}: listed as a miss, but not run")
    for run in arguments.runs:
        outcome, message = verdict(f"{arguments.logs}/{run}.log")
        if run in misses:
            if outcome == "fail" and misses[run] in message:
                print(f"{run}: listed miss, fails as listed: {message}")
            elif outcome == "pass":
                problems.append(f"{run}: listed as a miss, but passes")
            else:
                problems.append(f"{run}: listed as a miss, but {outcome}: {message}")
        elif outcome == "pass":
            print(f"{run}: pass")
        else:
            problems.append(f"{run}: {outcome}: {message}")
    for problem in problems:
        print(problem)
    if problems:
        print(f"listed misses: FAIL, {len(problems)} runs differ from the list")
        return 1
    print(f"listed misses: PASS, {len(arguments.runs) - len(misses)} runs pass and {len(misses)} listed misses fail as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
