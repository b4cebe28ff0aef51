#!/usr/bin/env python3
"""Hold the four-state start-up simulation to known outputs in reset and after it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--design", required=True, help="what was simulated, for the verdict")
    arguments = parser.parse_args()
    name = f"check_fourstate {arguments.design}"
    try:
        with open(arguments.log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"{name}: FAIL, cannot check: {error}")
        return 2
    code = re.findall(r"^exit (\d+)$", text, re.M)
    verdict = re.search(r"^FOURSTATE (PASS|FAIL): (.*)$", text, re.M)
    if not code or not verdict:
        print("\n".join(text.splitlines()[-15:]))
        print(f"{name}: FAIL, cannot check: the simulation ended without a verdict, see {arguments.log}")
        return 2
    if code[-1] != "0" and verdict.group(1) == "PASS":
        print(f"{name}: FAIL, cannot check: the simulator exited with {code[-1]}, see {arguments.log}")
        return 2

    unknown = re.findall(r"^unknown: (\S+) = \S+ at\s+(.*?), (in reset|after reset)$", text, re.M)
    for line in re.findall(r"^unknown: .*$", text, re.M)[:10]:
        print(line)
    if verdict.group(1) == "FAIL" or unknown:
        outputs = sorted({output for output, _, _ in unknown})
        print(f"pending row: fourstate_{arguments.design}  {', '.join(outputs)} unknown after reset in the start-up run")
        print(f"{name}: FAIL, {verdict.group(2)}, first at {unknown[0][1] if unknown else 'an unlisted time'}")
        return 1
    print(f"{name}: PASS, {verdict.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
