#!/usr/bin/env python3
"""Sums of a released grade's views, and their comparison with the committed sums.

The views are each released configuration's GDS, netlist and parasitics. A sum covers the file's bytes apart from
what only records when it was written: the *DATE line of a parasitics file, a netlist comment line that names a date,
and the modification and access dates of a GDS library and its structures.

  release_sums.py write --build DIR --out FILE CONFIG...   write the sums of CONFIG's views under DIR
  release_sums.py check --build DIR --sums FILE            compare the views under DIR with FILE

A check fails on a missing or unreadable file, an unparsed line of FILE, a file that FILE does not list, or a sum
that differs.
"""

import argparse
import hashlib
import os
import re
import struct
import sys

VIEWS = ("final.gds", "final.v", "final.spef")

# GDS record types whose data holds two dates of six 16-bit fields each
GDS_BGNLIB = 0x0102
GDS_BGNSTR = 0x0502
DATE_LINE = re.compile(rb"^(\*DATE\b.*|//.*\b(19|20)\d\d-\d\d-\d\d\b.*)$")


def gds_sum(path):
    """Sum a GDS stream with the library and structure dates cleared."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {position} runs past the end")
        record = data[position:position + length]
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            digest.update(b"padding %d" % (len(data) - position))
            break
    else:
        raise ValueError(f"{path}: no end of library")
    return digest.hexdigest()


def text_sum(path):
    """Sum a text file without the lines that only record a date."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not DATE_LINE.match(line.rstrip(b"\r\n")):
                digest.update(line)
    return digest.hexdigest()


def view_sum(path):
    return gds_sum(path) if path.endswith(".gds") else text_sum(path)


def write(args):
    lines = ["# Sums of released views, written by scripts/release_sums.py; dates left out (see the script)"]
    for config in args.configs:
        for view in VIEWS:
            name = f"{config}/{view}"
            lines.append(f"{view_sum(os.path.join(args.build, name))}  {name}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"release-sums: wrote {len(lines) - 1} sums to {args.out}")
    return 0


def check(args):
    failed = 0
    count = 0
    with open(args.sums) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+/final\.(gds|v|spef))", line)
            if not match:
                print(f"FAIL {args.sums}:{number}: unparsed line: {line}")
                failed += 1
                continue
            expected, name = match.group(1), match.group(2)
            path = os.path.join(args.build, name)
            count += 1
            try:
                found = view_sum(path)
            except (OSError, ValueError) as error:
                print(f"FAIL {name}: {error}")
                failed += 1
                continue
            if found != expected:
                print(f"FAIL {name}: sum {found[:16]} differs from the released {expected[:16]}")
                failed += 1
            else:
                print(f"PASS {name}")
    if count == 0:
        print(f"FAIL {args.sums}: no sums")
        failed += 1
    if failed:
        print(f"release-sums: {failed} of {count} views differ from the release or could not be read")
        return 1
    print(f"release-sums: all {count} views equal the release")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--build", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("configs", nargs="+")
    checker = commands.add_parser("check")
    checker.add_argument("--build", required=True)
    checker.add_argument("--sums", required=True)
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
