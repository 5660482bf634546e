#!/usr/bin/env python3
"""Give each source file the date of its content, so that make rebuilds by content.

A new checkout gives every file a new date, and make would then rerun every
stage of the flow. This script keeps a record of each file's SHA-256 and the
date at which that content was first seen. A file whose content matches its
record gets the recorded date back; any other file keeps its own date, which
is newer than every result built before it, and its record is renewed.

    restamp.py RECORD DIR...
"""
import hashlib
import json
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def files_under(folders):
    for folder in folders:
        for root, _, names in os.walk(folder):
            for name in sorted(names):
                yield os.path.join(root, name)


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: restamp.py RECORD DIR...")
    record_path, folders = argv[1], argv[2:]
    for folder in folders:
        if not os.path.isdir(folder):
            sys.exit(f"restamp: no folder {folder}")
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
    kept = renewed = 0
    for path in files_under(folders):
        content = digest(path)
        seen = record.get(path)
        if seen and seen[0] == content:
            os.utime(path, ns=(seen[1], seen[1]))
            kept += 1
        else:
            record[path] = [content, os.stat(path).st_mtime_ns]
            renewed += 1
    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path + ".new", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".new", record_path)
    print(f"restamp: {kept} files keep the date of their content, {renewed} are new or changed")


if __name__ == "__main__":
    main(sys.argv)
