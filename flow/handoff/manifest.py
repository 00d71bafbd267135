#!/usr/bin/env python3
"""MANIFEST.txt of a hand-off folder: every file with its sha256 and size, and the commit."""

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    if not args.commit.strip():
        sys.exit("no commit: run from a git checkout")
    names = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST.txt")
    if not names:
        sys.exit(f"{args.folder}: nothing to list")

    lines = [args.title, f"Built from commit {args.commit} (git describe --always --dirty).", ""]
    for name in names:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            sys.exit(f"{path}: not a file, or a broken link")
        note = f"  (link to {os.readlink(path)})" if os.path.islink(path) else ""
        lines.append(f"{sha256(path)}  {os.path.getsize(path):>11}  {name}{note}")

    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
