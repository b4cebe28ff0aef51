#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

MACROS = ["u_tm0", "u_tm1", "u_dp", "u_cb0", "u_cb1", "u_cb2", "u_cb3"]
HISTOGRAMS = {"read_gap", "write_gap", "row_gap", "read_to_write", "write_to_read"}
ACCESS = re.compile(r"^ACCESS \S*\.(u_\w+)\.u_macro\.u_access_stats (.*)$")


def design():
    with open("design.json") as handle:
        return json.load(handle)


def build(settings, out, threads):
    sources = sorted(glob.glob("tb/models/*.v")) + settings["files"] + settings["bench"]["files"]
    sources.append("tb/ceq_access_stats.sv")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", settings["bench"]["top"],
               "--Mdir", f"{out}/obj", "-o", "bench"] + sources
    print(" ".join(command))
    with open(f"{out}/build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"build failed, see {out}/build.log")


def run(out, name, args, period, timeout):
    log_path = f"{out}/logs/{name}.log"
    command = [f"{out}/obj/bench"] + args.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            code = str(error)
    return name, code, time.time() - start, log_path


def parse(log_path):
    figures = {}
    verdict = None
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BENCH "):
                verdict = verdict or line
            match = ACCESS.match(line)
            if not match:
                continue
            macro = figures.setdefault(match.group(1), {})
            for field in match.group(2).split():
                key, value = field.split("=")
                numbers = [int(part) for part in value.split(",")]
                macro[key] = numbers if key in HISTOGRAMS else numbers[0]
    return verdict, figures


def summary(bins):
    total = sum(bins)
    if total == 0:
        return "-", "-"
    least = next(index for index, count in enumerate(bins) if count)
    common = max(range(len(bins)), key=lambda index: bins[index])
    label = lambda index: f"{index}+" if index == len(bins) - 1 else str(index)
    return label(least), label(common)


def tables(results, order):
    lines = []
    for macro in MACROS:
        lines += [f"### {macro}", ""]
        lines.append("| run | cycles | reads | writes | read gap 1/2/3/4/5+ | longest run | bursts | "
                     "most in 20 | most in 18 | write gap 1/2/3/4/5+ | row write after read 0/1/2/3+/none | "
                     "word write after read, least / usual | word read after write, least / usual |")
        lines.append("|" + "---|" * 13)
        for name in order:
            status, figures = results[name]
            if status != "pass" or macro not in figures:
                lines.append(f"| {name} | {status} |" + " |" * 11)
                continue
            entry = figures[macro]
            lines.append("| " + " | ".join([
                name, str(entry["cycles"]), str(entry["reads"]), str(entry["writes"]),
                "/".join(map(str, entry["read_gap"])), str(entry["longest_run"]), str(entry["bursts"]),
                str(entry["window_20"]), str(entry["window_18"]), "/".join(map(str, entry["write_gap"])),
                "/".join(map(str, entry["row_gap"])), " / ".join(summary(entry["read_to_write"])),
                " / ".join(summary(entry["write_to_read"]))]) + " |")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Port access statistics of every SRAM macro over the testbench runs.")
    parser.add_argument("runs", nargs="*", help="run names (default: every run of design.json)")
    parser.add_argument("--out", default="build/access")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200.0)
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    settings = design()
    period = settings["clocks"][0]["period_ns"]
    plusargs = {re.sub(r"^\+test=", "", entry): entry for entry in settings["bench"]["plusargs"]}
    order = args.runs or list(plusargs)
    unknown = [name for name in order if name not in plusargs]
    if unknown:
        sys.exit(f"unknown runs: {' '.join(unknown)}")

    os.makedirs(f"{args.out}/logs", exist_ok=True)
    if not args.no_build:
        build(settings, args.out, min(args.jobs, 4))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        jobs = [pool.submit(run, args.out, name, plusargs[name], period, args.timeout) for name in order]
        for job in concurrent.futures.as_completed(jobs):
            name, code, seconds, log_path = job.result()
            verdict, figures = parse(log_path)
            missing = [macro for macro in MACROS if "read_to_write" not in figures.get(macro, {})]
            if code == 0 and verdict == "BENCH PASS" and not missing:
                status = "pass"
            elif code == "timeout":
                status = "timeout"
            else:
                status = "fail"
            results[name] = (status, figures if status == "pass" else {})
            detail = verdict or f"exit {code}"
            if missing and status != "timeout":
                detail += f", no figures for {' '.join(missing)}"
            print(f"{name:14s} {status:8s} {seconds:7.1f} s  {detail}")

    with open(f"{args.out}/access.json", "w") as handle:
        json.dump({name: {"status": status, "macros": figures} for name, (status, figures) in results.items()},
                  handle, indent=1)
    with open(f"{args.out}/access.md", "w") as handle:
        handle.write(tables(results, order))
    print(f"tables in {args.out}/access.md")

    failed = [name for name in order if results[name][0] != "pass"]
    if failed:
        print(f"runs without figures: {' '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
