#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"write_manifest: FAIL: {message}")
    sys.exit(1)


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)} did not run: {error}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with their sizes, checksums and make commands.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--flow", required=True, help="flow folder that the views were taken from")
    parser.add_argument("--make", required=True, help="make command, to which each file's path is added")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=SOURCE",
                        help="file that is a copy of SOURCE")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    sources = dict(item.split("=", 1) for item in args.source)

    # Note the commit and any change to tracked files
    commit = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    print(f"write_manifest: commit {commit}{' (dirty)' if changes else ''}")

    # Measure each file
    entries = []
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        entry = {"file": os.path.basename(path), "bytes": os.path.getsize(path), "sha256": sha256(path),
                 "make": f"{args.make} {path}"}
        if path in sources:
            entry["copy_of"] = sources[path]
        entries.append(entry)
        print(f"write_manifest: {entry['bytes']:>12,}  {entry['sha256'][:16]}  {entry['file']}")

    manifest = {
        "design": args.design,
        "flow": args.flow,
        "commit": commit,
        "dirty": bool(changes),
        "changed_files": changes,
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "files": entries,
    }
    with open(args.output, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    print(f"write_manifest: wrote {args.output} with {len(entries)} files")


if __name__ == "__main__":
    main()
