#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--notes", help="file of notes, one a line")
    parser.add_argument("--failed", help="file of failed items, one a line")
    parser.add_argument("--release", help="release of the hand-off, written when given")
    parser.add_argument("--target", default="handoff", help="make target that wrote the hand-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain")
    notes = open(args.notes).read().splitlines() if args.notes and os.path.exists(args.notes) else []
    failed = open(args.failed).read().splitlines() if args.failed and os.path.exists(args.failed) else []
    files = []
    for folder, _, names in os.walk(args.dir):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) != os.path.abspath(args.out):
                files.append(os.path.relpath(path, args.dir))
    files.sort()
    if not files:
        sys.exit(f"manifest: no files in {args.dir}")
    print(f"manifest: digests of {len(files)} files")
    digests = {name: digest(os.path.join(args.dir, name)) for name in files}
    first = {}
    for name in files:
        if digests[name] in first:
            notes.append(f"{name} has the same content as {first[digests[name]]}")
        else:
            first[digests[name]] = name

    # Write the manifest
    with open(args.out, "w") as out:
        out.write("# Hand-off manifest\n\n")
        if args.release:
            out.write(f"release  {args.release}\n")
        out.write(f"commit   {commit}{' with uncommitted changes' if changes else ''}\n")
        stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        out.write(f"written  {stamp} by make {args.target} into {args.dir}\n")
        if failed:
            out.write(f"status   INCOMPLETE, not for hand-off: {len(failed)} items failed\n")
        else:
            out.write("status   complete\n")
        for line in failed:
            out.write(f"failed   {line}\n")
        for line in notes:
            out.write(f"note     {line}\n")
        out.write(f"\n{'bytes':>12}  {'sha256':64}  file\n")
        total = 0
        for name in files:
            path = os.path.join(args.dir, name)
            size = os.path.getsize(path)
            total += size
            out.write(f"{size:12}  {digests[name]}  {name}\n")
        out.write(f"{total:12}  {'':64}  {len(files)} files\n")
    print(f"manifest: {len(files)} files, {total} bytes, commit {commit[:7]}{' with changes' if changes else ''}")


if __name__ == "__main__":
    main()
