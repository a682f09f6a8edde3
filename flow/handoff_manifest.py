#!/usr/bin/env python3
"""Writes the hand-off manifest: each file's name, size and SHA-256, and the commit that built them."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                                check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: no commit can be named: {error}")
    # a build from a tree with uncommitted changes is not the commit's
    return head + (" with uncommitted changes" if status.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--root", default=".", help="the repository that built it")
    parser.add_argument("--expect", nargs="*", default=[], help="file names that must be there")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST")
    names = {path.name for path in files}
    missing = [name for name in args.expect if name not in names]
    if missing:
        sys.exit(f"manifest: missing {' '.join(missing)}")
    empty = [path.name for path in files if path.stat().st_size == 0]
    if empty:
        sys.exit(f"manifest: empty {' '.join(empty)}")

    lines = [f"commit {commit_of(args.root)}", "sha256 bytes file"]
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()} {path.stat().st_size} {path.name}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, {lines[0]}")


if __name__ == "__main__":
    main()
