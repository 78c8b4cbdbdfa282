#!/usr/bin/env python3
"""Sums of two builds of one release."""

import argparse
import hashlib
import pathlib
import struct
import sys

# GDS records that hold dates: BGNLIB and BGNSTR
DATED_RECORDS = (0x0102, 0x0502)


def raw_sum(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def gds_content_sum(path):
    """Sum of a GDS with the dates of the library and its cells zeroed."""
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            digest.update(data[offset:])
            break
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    return digest.hexdigest()


def spef_content_sum(path):
    """Sum of a SPEF without its *DATE line."""
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def content_sum(path):
    if path.suffix == ".gds":
        return gds_content_sum(path)
    if path.suffix == ".spef":
        return spef_content_sum(path)
    return raw_sum(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=pathlib.Path, help="build folder")
    parser.add_argument("second", type=pathlib.Path, help="build folder")
    parser.add_argument("files", nargs="+", help="paths below both folders")
    args = parser.parse_args()

    # Compare each file, raw and without dates
    print(f"release-sums: {args.first} against {args.second}")
    print(f"{'file':34} {'sha256 first':16} {'sha256 second':16} result")
    failed = 0
    for name in args.files:
        first, second = args.first / name, args.second / name
        missing = [str(path) for path in (first, second) if not path.is_file()]
        if missing:
            print(f"{name:34} missing {', '.join(missing)}")
            failed += 1
            continue
        first_raw, second_raw = raw_sum(first), raw_sum(second)
        if first_raw == second_raw:
            result = "identical"
        elif content_sum(first) == content_sum(second):
            result = "dates differ, content identical"
        else:
            result = "DIFFERENT"
            failed += 1
        print(f"{name:34} {first_raw[:16]} {second_raw[:16]} {result}")

    # Judge the whole set
    if failed:
        sys.exit(f"release-sums: FAIL, {failed} of {len(args.files)} files missing or different")
    print(f"release-sums: PASS, {len(args.files)} files identical but for dates")


if __name__ == "__main__":
    main()
