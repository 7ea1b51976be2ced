#!/usr/bin/env python3
"""Table of the lockstep runs of the mutant survivors against those of the unchanged RTL.

    survivor_summary.py --base DIR --survivors DIR [--out FILE]

DIR holds one folder of `make lockstep` for the unchanged RTL (--base) and, under --survivors,
one folder NAME/out for each survivor. For each bench run it reads the checks that failed ("check
NAME, N failures"), the bench's verdict and every failed assertion of the design (named by its
label in the source line), and counts in how many runs each failed. A survivor is caught when
one of its runs fails something that the same run of the unchanged RTL does not. A folder
without all twelve runs, or a run without its lockstep summary line, stops the script with an
error, so that a run that did not end is never read as one that passed.
"""
import argparse
import collections
import os
import re
import subprocess
import sys

TESTS = "workload paced idle quarter latency two_slice errors stall reset bcast directed fp_edge".split()
CHECK = re.compile(r"^lockstep (\S+): check (\S+), (\d+) failures$")
SUMMARY = re.compile(r"^lockstep (\S+): registers behind the activity gate compared in")
ASSERTION = re.compile(r"^ERROR: (\S+?):(\d+): \[ProcAssertFail\]")
LABEL = re.compile(r"^\s*(\w+)\s*:\s*assert\b")


def read_run(folder, test):
    log = os.path.join(folder, test + ".log")
    if not os.path.exists(log):
        sys.exit(f"survivor_summary: {log} is missing")
    failed = set()
    summary = False
    bench = None
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        match = CHECK.match(line)
        if match and match.group(1) == test:
            failed.add("lockstep " + match.group(2))
        if SUMMARY.match(line):
            summary = True
        if line in ("BENCH PASS", "BENCH FAIL"):
            bench = line
        match = ASSERTION.match(line)
        if match:
            path, number = match.group(1), int(match.group(2))
            label = f"{os.path.basename(path)}:{number}"
            try:
                source = open(path).read().splitlines()[number - 1]
                named = LABEL.match(source)
                if named:
                    label = named.group(1)
            except (OSError, IndexError):
                pass
            failed.add("assertion " + label)
    if not summary or bench is None:
        sys.exit(f"survivor_summary: {log} has no lockstep summary or bench verdict")
    if bench == "BENCH FAIL":
        failed.add("bench")
    return failed


def read_folder(folder):
    return {test: read_run(folder, test) for test in TESTS}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--survivors", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    described = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "survivor_copies.py"),
                                "--describe"], check=True, capture_output=True, text=True).stdout
    base = read_folder(args.base)
    lines = []
    base_counts = collections.Counter(item for failed in base.values() for item in failed)
    lines.append("unchanged RTL: " + (", ".join(f"{item} in {count} runs" for item, count in sorted(base_counts.items()))
                                      or "passes"))
    caught = 0
    total = 0
    for row in described.strip().splitlines():
        name, draws, change = row.split("\t")
        runs = read_folder(os.path.join(args.survivors, name, "out"))
        beyond = collections.Counter()
        for test in TESTS:
            for item in runs[test] - base[test]:
                beyond[item] += 1
        total += 1
        if beyond:
            caught += 1
            verdict = "caught: " + ", ".join(f"{item} in {count} runs" for item, count in sorted(beyond.items()))
        else:
            verdict = "not caught: nothing beyond the unchanged RTL's failures"
        lines.append(f"{name} ({draws}; {change}): {verdict}")
    lines.append(f"lockstep-survivors: {caught} of {total} survivor copies caught beyond the unchanged RTL")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
