#!/usr/bin/env python3
"""Fail where a hand-off view sources or names a file of the machine that built it."""

import argparse
import os
import re
import sys

# a top reads the views elsewhere, so a view may name no file outside itself
SOURCED = re.compile(r"^\s*(source|include|`include|read_\w+|INCLUDE)\s+\S")
MACHINE_PATH = re.compile(r"(?<![\w.$-])/(opt|work|var|usr|root|tmp|home|etc)/\S*")


def scan(path):
    misses = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        return [f"{path}: unreadable: {error}"]
    with handle:
        for number, line in enumerate(handle, 1):
            if SOURCED.match(line):
                misses.append(f"{path} line {number}: reads another file: {line.strip()[:100]}")
            found = MACHINE_PATH.search(line)
            if found:
                misses.append(f"{path} line {number}: names a path of the build machine: {found.group(0)[:100]}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    misses = []
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            misses.append(f"{path}: missing or empty")
            continue
        misses.extend(scan(path))
    for line in misses:
        print(f"view files: {line}")
    if misses:
        print(f"view files: FAIL, {len(misses)} findings in {len(args.files)} files")
        return 1
    print(f"view files: {len(args.files)} files name no file of the build machine")
    return 0


if __name__ == "__main__":
    sys.exit(main())
