#!/usr/bin/env python3
"""Kept results of long steps, so that a stopped `make signoff` goes on.

    kept.py current STAMP                      exit 0 if every input is unchanged
    kept.py write STAMP STATUS [--report R] FILE...
    kept.py status STAMP                       print the kept result
"""

import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def current(stamp_path):
    if not os.path.isfile(stamp_path):
        print(f"{stamp_path}: no kept result")
        return 1
    with open(stamp_path) as handle:
        stamp = json.load(handle)
    for path, recorded in sorted(stamp["files"].items()):
        if not os.path.isfile(path):
            print(f"{stamp_path}: {path} is gone")
            return 1
        if digest(path) != recorded:
            print(f"{stamp_path}: {path} has changed")
            return 1
    return 0


def write(stamp_path, status, files, report):
    recorded = {}
    if report is not None:
        # The sign-off run lists the files it read, with their digests as read.
        with open(report) as handle:
            inputs = json.load(handle)["inputs"]
        recorded.update(inputs)
        files = files + [report]
    for path in files:
        # A missing input is recorded as such, so that the step runs again.
        recorded[path] = digest(path) if os.path.isfile(path) else "missing"
    os.makedirs(os.path.dirname(stamp_path) or ".", exist_ok=True)
    with open(stamp_path + ".new", "w") as handle:
        json.dump({"status": status, "files": recorded}, handle, indent=1, sort_keys=True)
    os.replace(stamp_path + ".new", stamp_path)
    return 0


def status(stamp_path):
    with open(stamp_path) as handle:
        print(json.load(handle)["status"])
    return 0


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    command, stamp_path = argv[1], argv[2]
    if command == "current":
        return current(stamp_path)
    if command == "status":
        return status(stamp_path)
    if command == "write" and len(argv) >= 4:
        rest = argv[4:]
        report = None
        if rest[:1] == ["--report"]:
            report, rest = rest[1], rest[2:]
        return write(stamp_path, argv[3], rest, report)
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
