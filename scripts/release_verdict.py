#!/usr/bin/env python3
# ============================================================================
# release_verdict.py : one verdict over both sign-off runs and own checks
# ============================================================================
"""Give the release run's verdict over both levels and every own check.

Each sign-off run is judged by the verdict in its report.json. Each own
check is a log with its exit status beside it (NAME.log, NAME.status). A
check that exits 0 passes. One that does not must name what failed in
CHECK FAIL lines, and every such item must match a row of the pending list
whose key is 'checks:PATTERN' (a shell pattern over the item's name).
Prints one line per failure and ends with one verdict line:

  RELEASE PASS   every run passed
  RELEASE OPEN   all that failed is listed in the pending list
  RELEASE FAIL   anything else, a missing or unread input among it

Exits 0 on PASS and OPEN, 1 on FAIL.
"""

import argparse
import fnmatch
import json
import pathlib
import sys


def pending_patterns(path):
    patterns = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key = line.split()[0]
        if key.startswith("checks:"):
            patterns.append(key[len("checks:"):])
    return patterns


def judge_signoff(report, failures, listed):
    if not report.is_file():
        failures.append(f"{report}: no report")
        return
    try:
        verdict = json.loads(report.read_text())["verdict"]
    except (ValueError, KeyError) as error:
        failures.append(f"{report}: unreadable ({error})")
        return
    if verdict == "PASS":
        return
    if verdict == "OPEN":
        listed.append(f"sign-off {report.parent.name}: OPEN (pending rows)")
        return
    failures.append(f"sign-off {report.parent.name}: {verdict}")


def judge_check(log, patterns, failures, listed):
    name = log.stem
    status_file = log.with_suffix(".status")
    if not status_file.is_file():
        failures.append(f"{name}: no exit status")
        return
    status = status_file.read_text().strip()
    if status == "0":
        return
    items = []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("CHECK FAIL "):
            fields = line.split()
            if len(fields) < 3:
                failures.append(f"{name}: unreadable line: {line}")
                continue
            items.append(fields[2])
    if not items:
        failures.append(f"{name}: exit {status} without a CHECK FAIL line")
        return
    for item in sorted(set(items)):
        if any(fnmatch.fnmatchcase(item, pattern) for pattern in patterns):
            listed.append(f"{name}: {item} (pending)")
        else:
            failures.append(f"{name}: {item} not in the pending list")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--report", action="append", default=[], type=pathlib.Path,
                        help="report.json of a sign-off run, once for each level")
    parser.add_argument("--checks", required=True, type=pathlib.Path,
                        help="folder of NAME.log and NAME.status, one pair for each own check")
    parser.add_argument("--expect", nargs="+", default=[],
                        help="own checks that must have a log")
    args = parser.parse_args()

    failures = []
    listed = []
    if not args.report:
        failures.append("no sign-off report given")
    if not args.pending.is_file():
        failures.append(f"{args.pending}: missing")
        patterns = []
    else:
        patterns = pending_patterns(args.pending)
    for report in args.report:
        judge_signoff(report, failures, listed)

    logs = sorted(args.checks.glob("*.log")) if args.checks.is_dir() else []
    for name in args.expect:
        if not (args.checks / f"{name}.log").is_file():
            failures.append(f"{name}: no log")
    if not logs:
        failures.append(f"{args.checks}: no own check ran")
    for log in logs:
        judge_check(log, patterns, failures, listed)

    for line in listed:
        print(f"listed  {line}")
    for line in failures:
        print(f"FAILED  {line}")
    checks = len(logs) + len(args.report)
    if failures:
        print(f"RELEASE FAIL: {len(failures)} unlisted failures, {len(listed)} listed, of {checks} runs")
        return 1
    if listed:
        print(f"RELEASE OPEN: {len(listed)} listed failures, of {checks} runs")
        return 0
    print(f"RELEASE PASS: {checks} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
