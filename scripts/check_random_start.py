#!/usr/bin/env python3
"""Compare the symbols of bench runs started from different random start states."""

import argparse
import re
import sys

SYMBOL = re.compile(r"^[0-9a-f]{2} [0-9a-f]{2} [0-9a-f]$")


def run_problem(log_path):
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        return f"cannot read the log: {error.strerror}"
    code = re.findall(r"^exit (\d+)$", text, re.M)
    if not code:
        return f"no exit code in {log_path}"
    if code[-1] != "0":
        return f"the simulator exited with {code[-1]}, see {log_path}"
    failure = re.search(r"^BENCH FAIL (.*)$", text, re.M)
    if failure:
        return f"bench failed: {failure.group(1)}"
    if not re.search(r"^BENCH PASS$", text, re.M):
        return f"no bench verdict in {log_path}"
    return None


def read_symbols(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    if not lines:
        return None, f"{path} is empty"
    for number, line in enumerate(lines, 1):
        if not SYMBOL.match(line):
            return None, f"{path} line {number} is not a symbol: {line!r}"
    return lines, None


def compare_symbols(streams, seeds):
    compared = min(len(streams[0]), len(streams[1]))
    for index in range(compared):
        if streams[0][index] != streams[1][index]:
            return False, (f"{compared} symbols compared, different, first at symbol {index}: "
                           f"seed {seeds[0]} gave '{streams[0][index]}', seed {seeds[1]} gave '{streams[1][index]}'")
    if len(streams[0]) != len(streams[1]):
        return False, (f"{compared} symbols compared, different, seed {seeds[0]} gave {len(streams[0])} symbols "
                       f"and seed {seeds[1]} gave {len(streams[1])}")
    return True, f"{compared} symbols compared, equal"


def compare_run(root, run, seeds):
    """The comparison, or None where a file is missing, and the problems that fail the run."""
    problems = []
    streams = []
    for seed in seeds:
        problem = run_problem(f"{root}/{seed}/{run}.log")
        if problem:
            problems.append(f"the run with seed {seed} failed, {problem}")
        symbols, problem = read_symbols(f"{root}/{seed}/{run}.sym")
        if problem:
            problems.append(problem)
        streams.append(symbols)
    if None in streams:
        return None, problems
    equal, summary = compare_symbols(streams, seeds)
    if not equal:
        problems.insert(0, summary)
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="folder with SEED/RUN.sym and SEED/RUN.log")
    parser.add_argument("--seeds", nargs=2, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    arguments = parser.parse_args()
    if arguments.seeds[0] == arguments.seeds[1]:
        print(f"check_random_start: FAIL, the two seeds are both {arguments.seeds[0]}")
        return 2

    failed = []
    for run in arguments.runs:
        summary, problems = compare_run(arguments.root, run, arguments.seeds)
        print(f"{run}: {summary or 'not compared'}")
        for problem in problems:
            if problem != summary:
                print(f"{run}: {problem}")
        if problems:
            failed.append(run)

    seeds = " and ".join(arguments.seeds)
    if failed:
        print(f"check_random_start: FAIL, {len(failed)} of {len(arguments.runs)} runs differ or did not finish "
              f"with seeds {seeds}: {', '.join(failed)}")
        return 1
    print(f"check_random_start: PASS, {len(arguments.runs)} runs give the same symbols with seeds {seeds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
