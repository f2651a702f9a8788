#!/usr/bin/env python3
# Digest of a GDS without its time stamps

import argparse
import hashlib
import struct
import sys

# Library and structure headers carry the dates of writing, 12 two-byte words after the header
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as file:
        while True:
            header = file.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: a record header is cut short after {records} records")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record {records} has the length {length}")
            body = file.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: record {records} is cut short")
            if kind in DATED_RECORDS:
                body = bytes(24) + body[24:]
            sha.update(header + body)
            records += 1
            if kind == 0x0400:
                break
    if not records:
        raise ValueError(f"{path}: no GDS record")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="Print or check GDS digests that leave out the dates of writing.")
    parser.add_argument("--check", help="file of 'digest  path' lines to compare with")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()
    failed = False
    try:
        if arguments.check:
            lines = [line.split() for line in open(arguments.check) if line.strip()]
            if not lines:
                print(f"gds digest: FAIL, {arguments.check} lists no file")
                return 1
            for expected, path in lines:
                found, records = digest(path)
                same = found == expected
                failed |= not same
                print(f"gds digest: {'PASS' if same else 'FAIL'}  {path}, {records} records")
        else:
            for path in arguments.files:
                found, _ = digest(path)
                print(f"{found}  {path}")
    except (OSError, ValueError) as error:
        print(f"gds digest: FAIL, {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
