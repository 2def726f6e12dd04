#!/usr/bin/env python3
"""Fingerprints a layout: the md5 of a database, and of a GDS with its header dates zeroed."""
import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry twelve 2-byte date fields, which the stream step
# fills with the time of the run, so two streams of one database differ there.
DATED = {0x01, 0x05}
ENDLIB = 0x04


def gds_md5(path):
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.md5()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path} has a bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path} has a dated record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        position += length
        if kind == ENDLIB:
            return digest.hexdigest()
    raise ValueError(f"{path} has no ENDLIB record")


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fingerprint(path):
    return gds_md5(path) if path.endswith(".gds") else file_md5(path)


def check(listing):
    failed = 0
    entries = 0
    with open(listing) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f"{listing}:{number}: unparsed line: {line.rstrip()}  FAIL")
                failed += 1
                continue
            want, path = fields
            entries += 1
            try:
                got = fingerprint(path)
            except (OSError, ValueError) as error:
                print(f"{path}: {error}  FAIL")
                failed += 1
                continue
            verdict = "PASS" if got == want else "FAIL"
            failed += verdict == "FAIL"
            print(f"{path}: {got}, expected {want}  {verdict}")
    if entries == 0:
        print(f"{listing}: no fingerprints  FAIL")
        failed += 1
    return failed


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    parser.add_argument("--check", help="a list of fingerprints and paths to compare")
    arguments = parser.parse_args()
    if arguments.check:
        failures = check(arguments.check)
        print(f"fingerprint {arguments.check}: {'FAIL' if failures else 'PASS'}")
        sys.exit(1 if failures else 0)
    if not arguments.files:
        sys.exit("usage: fingerprint.py FILE ... | --check LIST")
    for name in arguments.files:
        try:
            print(f"{fingerprint(name)}  {name}")
        except (OSError, ValueError) as error:
            sys.exit(f"fingerprint: {error}")
