#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : list the hand-off files with their origin
# ============================================================================
#
# Usage: python3 handoff_manifest.py --folder DIR [--signoff DIR]
#        [--note FILE TEXT ...] --entry FILE SOURCE TARGET LOG ...
#
# FILE is a path inside DIR, SOURCE the project file it was copied or
# resolved from, TARGET the make target and LOG the log of the run that
# wrote SOURCE (or FILE itself, for files made in DIR). Writes
# manifest.json and SHA256SUMS into DIR, and fails on a missing or empty
# file. A log that is missing, or older than the file it should have
# made, is recorded as such. A sign-off run under --signoff that read the
# same bytes of SOURCE is named beside the file.

import argparse
import datetime
import glob
import hashlib
import json
import os
import subprocess
import sys

# Seconds by which a run's log may end before the file it wrote
LOG_SLACK = 300


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def signoff_inputs(folder):
    # {run name: {path: sha256}} of every run whose report can be read
    runs = {}
    if not folder:
        return runs
    for report in sorted(glob.glob(os.path.join(folder, "*", "report.json"))):
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
        runs[os.path.basename(os.path.dirname(report))] = inputs
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--signoff")
    parser.add_argument("--note", nargs=2, action="append", default=[], metavar=("FILE", "TEXT"))
    parser.add_argument("--entry", nargs=4, action="append", required=True,
                        metavar=("FILE", "SOURCE", "TARGET", "LOG"))
    options = parser.parse_args()

    # Commit and tree state
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    notes = dict(options.note)
    runs = signoff_inputs(options.signoff)
    problems = []
    files = []

    # One record a file
    for name, source, target, log in options.entry:
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path}: missing or empty")
            continue
        digest = sha256(path)
        record = {
            "path": name,
            "size": os.path.getsize(path),
            "sha256": digest,
            "source": source,
            "source_written": modified(source),
            "make_target": target,
            "log": log,
        }

        # A log that is gone, or older than the file it should have made,
        # is named as such rather than passed off as that file's run
        if not os.path.isfile(log):
            record["log"] = None
            record["log_missing"] = log
            print(f"manifest: warning: {log} is missing ({name})", file=sys.stderr)
        else:
            record["log_written"] = modified(log)
            if os.path.getmtime(log) < os.path.getmtime(source) - LOG_SLACK:
                record["log_older_than_source"] = True
                print(f"manifest: warning: {log} is older than {source}", file=sys.stderr)
        read_by = [run for run, inputs in runs.items() if inputs.get(source) == digest]
        if read_by:
            record["signoff_runs"] = read_by
        if name in notes:
            record["note"] = notes.pop(name)
        files.append(record)

    problems += [f"{name}: note for a file not listed" for name in notes]
    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        return 1

    # Results
    manifest = {
        "commit": commit,
        "tree_clean": not changes,
        "changed_paths": len(changes),
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "files": files,
    }
    with open(os.path.join(options.folder, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    with open(os.path.join(options.folder, "SHA256SUMS"), "w") as stream:
        for record in files:
            stream.write(f"{record['sha256']}  {record['path']}\n")

    state = "clean" if not changes else f"{len(changes)} changed paths"
    print(f"manifest: {len(files)} files at {commit[:12]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
