#!/usr/bin/env python3
"""Holds a rebuilt final database to a release's recorded checksums: each listed file must exist with that size and SHA-256."""

import argparse
import hashlib
import pathlib
import sys


def digest_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest", help="lines of 'sha256 bytes file'; # starts a comment")
    parser.add_argument("folder", help="the build folder that holds the files")
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(pathlib.Path(args.manifest).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64 or not fields[1].isdigit():
            sys.exit(f"FAIL release_start: line {number} of {args.manifest} is not 'sha256 bytes file'")
        entries.append(fields)
    if not entries:
        sys.exit(f"FAIL release_start: {args.manifest} lists no file")

    failed = 0
    for expected, size, name in entries:
        path = pathlib.Path(args.folder) / name
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failed += 1
            continue
        actual = digest_of(path)
        if actual != expected or path.stat().st_size != int(size):
            print(f"FAIL {name}: {path.stat().st_size} bytes {actual}, released {size} bytes {expected}")
            failed += 1
        else:
            print(f"PASS {name}: {size} bytes {expected}")
    if failed:
        sys.exit(f"FAIL release_start: {failed} of {len(entries)} files differ from the release")
    print(f"PASS release_start: {len(entries)} files equal the release")


if __name__ == "__main__":
    main()
