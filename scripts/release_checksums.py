#!/usr/bin/env python3
# ============================================================================
# release_checksums.py : checksums of every release's final layout
# ============================================================================
# Usage: release_checksums.py --write FILE [--release R..] [--build-root DIR]
#        release_checksums.py --check FILE [--release R..] [--build-root DIR]
#
# --write replaces the rows of the selected releases (all by default) in
# FILE and keeps those of the others, and --check compares the rows of FILE, or of the selected
# releases in it, with the builds as they are now. The GDS is hashed with
# the dates of its BGNLIB and BGNSTR records set to zero, because a rebuild
# stamps new dates and changes nothing else. tests/cases/checksums holds a
# small release 1.0 to try it on with --build-root.

import argparse
import hashlib
import os
import re
import struct
import sys
from pathlib import Path

RESULTS  = Path("flow/results/asap7/marjoram_ipf/base")
OUTLINES = ("A", "B")
RELEASES = {
    "1.0": {"A": "marjoram_ipf",        "B": "marjoram_ipf_b"},
    "1.1": {"A": "marjoram_ipf_eco",    "B": "marjoram_ipf_b_eco"},
    "1.2": {"A": "marjoram_ipf_spares", "B": "marjoram_ipf_b_spares"},
    "1.3": {"A": "marjoram_ipf_metal",  "B": "marjoram_ipf_b_metal"},
    "2.0": {"A": "marjoram_ipf",        "B": "marjoram_ipf_b"},
    "2.1": {"A": "marjoram_ipf",        "B": "marjoram_ipf_b"},
}
KINDS = {
    "def":     ("6_final.def", "whole-file"),
    "netlist": ("6_final.v",   "whole-file"),
    "gds":     ("6_final.gds", "dates-zeroed"),
}
CHUNK = 1 << 20


class ChecksumError(Exception):
    pass


# ---------------------------------------------------------------- GDSII

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT2   = 0x02

# Element size by data type: no data, bit array, INT2, INT4, REAL4, REAL8, ASCII
ELEMENT_SIZES = (None, 2, 2, 4, 4, 8, 2)
RECORD = struct.Struct(">HBB")
DATE_BYTES = 24


def gds_stream(path):
    """The stream of a GDS file with every BGNLIB and BGNSTR date set to zero."""
    with open(path, "rb") as handle:
        size = os.fstat(handle.fileno()).st_size
        stream = bytearray(size)
        if handle.readinto(stream) != size:
            raise ChecksumError(f"{path}: short read of {size} bytes")
    at = 0
    end = None
    while at < size:
        if size - at < RECORD.size:
            raise ChecksumError(f"{path}: record header cut off at byte {at}")
        length, record_type, data_type = RECORD.unpack_from(stream, at)
        if length < RECORD.size or length % 2:
            raise ChecksumError(f"{path}: record length {length} at byte {at}")
        if at + length > size:
            raise ChecksumError(f"{path}: record of {length} bytes at byte {at} runs past the end at {size}")
        if at == 0 and record_type != HEADER:
            raise ChecksumError(f"{path}: stream starts with record type {record_type:#04x}, not HEADER")
        if data_type >= len(ELEMENT_SIZES):
            raise ChecksumError(f"{path}: data type {data_type} at byte {at}")
        data_length = length - RECORD.size
        element = ELEMENT_SIZES[data_type]
        if (element is None and data_length) or (element and data_length % element):
            raise ChecksumError(f"{path}: record of {length} bytes at byte {at} for data type {data_type}")
        if record_type == BGNLIB or record_type == BGNSTR:
            if data_type != INT2 or length != RECORD.size + DATE_BYTES:
                raise ChecksumError(f"{path}: date record at byte {at} has {length} bytes of data type {data_type}")
            stream[at + RECORD.size:at + length] = bytes(DATE_BYTES)
        at += length
        if record_type == ENDLIB:
            end = at
            break

    if end is None:
        raise ChecksumError(f"{path}: no ENDLIB record before the end at byte {size}")

    # Writers may pad the stream to a whole block with zeros
    if stream.count(0, end) != size - end:
        raise ChecksumError(f"{path}: {size - end} bytes after ENDLIB are not all zero")
    return stream


# ---------------------------------------------------------------- hashing

def measure(build_root, build, kind):
    """SHA-256 and size in bytes of one final file of a build."""
    path = Path(build_root) / build / RESULTS / KINDS[kind][0]
    if not path.is_file():
        raise ChecksumError(f"{path} is missing")
    try:
        if kind == "gds":
            stream = gds_stream(path)
            return hashlib.sha256(stream).hexdigest(), len(stream)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            while chunk := handle.read(CHUNK):
                digest.update(chunk)
        return digest.hexdigest(), path.stat().st_size
    except OSError as error:
        raise ChecksumError(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------- record

COLUMNS = ("release", "outline", "kind", "sha256", "bytes", "hashed", "build")
ROW = "{:<9} {:<8} {:<8} {:<64} {:>12} {:<13} {}"
SHA256 = re.compile(r"^[0-9a-f]{64}$")


def write_record(path, rows, command):
    lines = [
        "# Generated by scripts/release_checksums.py. Do not edit by hand.",
        f"# Regenerate with: {command}",
        "# The GDS is hashed with the dates of its BGNLIB and BGNSTR records set to zero (dates-zeroed).",
        "#",
        ROW.format("# " + COLUMNS[0], *COLUMNS[1:]),
    ]
    lines += [ROW.format(*row) for row in rows]
    temporary = Path(f"{path}.new.{os.getpid()}")
    try:
        temporary.write_text("\n".join(lines) + "\n")
        os.replace(temporary, path)
    except OSError as error:
        raise ChecksumError(f"cannot write {path}: {error.strerror}")


def read_record(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ChecksumError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    if not text.startswith("# Generated by scripts/release_checksums.py."):
        raise ChecksumError(f"{path} does not start with the generated-file line")

    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        where = f"{path} line {number}"
        if len(fields) != len(COLUMNS):
            raise ChecksumError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        release, outline, kind, sha256, size, hashed, build = fields
        if release not in RELEASES or outline not in OUTLINES or kind not in KINDS:
            raise ChecksumError(f"{where}: unknown release, outline or kind {release} {outline} {kind}")
        if not SHA256.match(sha256) or not size.isdigit() or not re.fullmatch(r"\w+", build):
            raise ChecksumError(f"{where}: unreadable hash, size or build")
        if hashed != KINDS[kind][1]:
            raise ChecksumError(f"{where}: a {kind} row must say {KINDS[kind][1]}, not {hashed}")
        if (release, outline, kind) in rows:
            raise ChecksumError(f"{where}: release {release} outline {outline} {kind} is listed twice")
        rows[(release, outline, kind)] = (sha256, int(size), build)

    # Every listed release must be complete, or a dropped row would go unchecked
    releases = sorted({release for release, _, _ in rows})
    if not releases:
        raise ChecksumError(f"{path} lists no rows")
    for release in releases:
        for outline in OUTLINES:
            builds = {rows[key][2] for key in rows if key[:2] == (release, outline)}
            if len(builds) > 1:
                raise ChecksumError(f"{path}: release {release} outline {outline} names builds {', '.join(sorted(builds))}")
            for kind in KINDS:
                if (release, outline, kind) not in rows:
                    raise ChecksumError(f"{path}: release {release} outline {outline} has no {kind} row")
    return rows


# ---------------------------------------------------------------- commands

def write(args):
    releases = list(dict.fromkeys(args.release)) if args.release else list(RELEASES)
    kept = read_record(args.write) if Path(args.write).exists() else {}
    rows = [(release, outline, kind, *kept[(release, outline, kind)][:2], KINDS[kind][1], kept[(release, outline, kind)][2])
            for release, outline, kind in sorted(kept) if release not in releases]
    for release in releases:
        for outline in OUTLINES:
            build = RELEASES[release][outline]
            for kind in KINDS:
                sha256, size = measure(args.build_root, build, kind)
                rows.append((release, outline, kind, sha256, size, KINDS[kind][1], build))
                print(f"{release:<4} {outline}  {kind:<8} {sha256}  {size:>12}  {build}")

    command = "python3 scripts/release_checksums.py --write " + args.write
    if args.release:
        command += " --release " + " ".join(args.release)
    if args.build_root != "build":
        command += " --build-root " + args.build_root
    rows.sort(key=lambda row: (row[0], row[1], list(KINDS).index(row[2])))
    write_record(args.write, rows, command)
    print(f"RELEASE CHECKSUMS WRITTEN: {args.write}, {len(rows)} rows, release {', '.join(releases)} measured")
    return 0


def check(args):
    record = read_record(args.check)
    listed = sorted({release for release, _, _ in record})
    releases = list(dict.fromkeys(args.release)) if args.release else listed
    absent = [release for release in releases if release not in listed]
    if absent:
        raise ChecksumError(f"{args.check} has no rows of release {', '.join(absent)}")

    counts = {"MATCH": 0, "DIFFER": 0, "ERROR": 0}
    for release in releases:
        for outline in OUTLINES:
            for kind in KINDS:
                recorded, recorded_size, build = record[(release, outline, kind)]
                label = f"{release:<4} {outline}  {kind:<8}"
                try:
                    sha256, size = measure(args.build_root, build, kind)
                except ChecksumError as error:
                    counts["ERROR"] += 1
                    print(f"ERROR  {label} {error}")
                    continue
                status = "MATCH" if (sha256, size) == (recorded, recorded_size) else "DIFFER"
                counts[status] += 1
                print(f"{status:<6} {label} recorded {recorded} {recorded_size:>12}  now {sha256} {size:>12}")

    rows = sum(counts.values())
    if counts["DIFFER"] or counts["ERROR"]:
        print(f"RELEASE CHECKSUMS FAIL: {counts['DIFFER']} of {rows} rows differ, {counts['ERROR']} not read")
        return 1
    print(f"RELEASE CHECKSUMS PASS: {rows} rows of release {', '.join(releases)} match")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checksums of the final DEF, netlist and GDS of every release.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE", help="write the record of the selected releases to FILE")
    action.add_argument("--check", metavar="FILE", help="compare the builds with the record in FILE")
    parser.add_argument("--release", nargs="+", choices=list(RELEASES), help="releases to write or check")
    parser.add_argument("--build-root", default="build", help="folder that holds the builds")
    args = parser.parse_args()

    try:
        return write(args) if args.write else check(args)
    except ChecksumError as error:
        print(f"RELEASE CHECKSUMS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
