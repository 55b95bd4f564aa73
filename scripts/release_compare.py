#!/usr/bin/env python3
"""Compare built files with a release's table of SHA-256 sums.

Usage: release_compare.py TABLE [--write] [--only PREFIX]

The table has one line per file: the sum and the path. GDS files are summed with the dates of their
library and structure records set to zero, since streaming stamps the time of the run and nothing else
differs between identical builds. With --write the table is written from the files as they stand.
With --only, only the files whose paths start with PREFIX are compared, and the table must name some.
"""

import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            digest.update(data[position:])
            break
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
    return digest.hexdigest()


def file_sum(path):
    if path.endswith(".gds"):
        return gds_sum(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: release_compare.py TABLE [--write]")
    table = sys.argv[1]
    lines = [line.split() for line in open(table) if line.strip() and not line.startswith("#")]
    if "--only" in sys.argv[2:]:
        position = sys.argv.index("--only")
        if position + 1 >= len(sys.argv):
            sys.exit("usage: release_compare.py TABLE [--write] [--only PREFIX]")
        prefix = sys.argv[position + 1]
        lines = [entry for entry in lines if len(entry) != 2 or entry[1].startswith(prefix)]
    if "--write" in sys.argv[2:]:
        header = [line for line in open(table) if line.startswith("#")]
        with open(table, "w") as out:
            out.writelines(header)
            for _, path in lines:
                out.write(f"{file_sum(path)}  {path}\n")
        return
    failed = 0
    for entry in lines:
        if len(entry) != 2:
            print(f"FAIL release compare: unread line {' '.join(entry)}")
            failed += 1
            continue
        expected, path = entry
        try:
            found = file_sum(path)
        except OSError as error:
            print(f"FAIL release compare: {path}: {error.strerror}")
            failed += 1
            continue
        if found != expected:
            print(f"FAIL release compare: {path} differs from the release")
            failed += 1
        else:
            print(f"same {path}")
    if not lines:
        print("FAIL release compare: the table names no file")
        failed = 1
    if failed:
        print(f"FAIL release compare: {failed} of {len(lines)} files differ or are missing")
        sys.exit(1)
    print(f"PASS release compare: {len(lines)} files equal the release's")


if __name__ == "__main__":
    main()
