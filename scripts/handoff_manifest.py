#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path


def fail(item, detail):
    print(f"FAIL {item}: {detail}")
    sys.exit(1)


# Read-only git calls, so that building the hand-off never rewrites the index.
def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail("commit", f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# An SDC must read in a plain timer session with nothing but its own folder, so it may read no other file and name no
# absolute path.
FILE_COMMAND = re.compile(r"(?:^|[\s\[;])(source|include|read_sdc|open|load)\s+(\S+)")
ABSOLUTE_PATH = re.compile(r"(?:^|[\s\[{\"'=])(/[\w.+-]+(?:/[\w.+-]+)+)")


def outside_references(folder, sdc):
    found = []
    with open(folder / sdc) as handle:
        for number, line in enumerate(handle, 1):
            code = re.sub(r";\s*#.*$", "", line).strip()
            if code.startswith("#"):
                continue
            match = FILE_COMMAND.search(code) or ABSOLUTE_PATH.search(code)
            if match:
                found.append(f"{sdc}:{number} reads or names {match.group(match.lastindex)}")
    return found


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write MANIFEST.txt of a hand-off folder.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("level")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--note", action="append", default=[], metavar="FILE=TEXT")
    args = parser.parse_args()

    notes = {}
    for note in args.note:
        name, _, text = note.partition("=")
        if name not in args.files or not text:
            fail("note", f"'{note}' names no listed file or has no text")
        notes[name] = text

    # FILES
    problems = []
    for name in args.files:
        path = args.folder / name
        if not path.is_file():
            problems.append(("missing", f"{path} does not exist"))
        elif path.stat().st_size == 0:
            problems.append(("empty", f"{path} has no content"))
    for item, detail in problems:
        print(f"FAIL {item}: {detail}")
    if problems:
        sys.exit(1)

    # CONSTRAINTS
    for name in args.files:
        if name.endswith(".sdc"):
            for reference in outside_references(args.folder, name):
                problems.append(("outside", f"{reference}, outside {args.folder}"))
    for item, detail in problems:
        print(f"FAIL {item}: {detail}")
    if problems:
        sys.exit(1)

    # COMMIT
    # Untracked files count as changes too, since the build may have read them.
    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").splitlines()
    tree = f"dirty, {len(changed)} paths differ from the commit" if changed else "clean"

    rows = [(name, (args.folder / name).stat().st_size, checksum(args.folder / name)) for name in args.files]
    width = max(len(name) for name in args.files)
    lines = [f"level   {args.level}", f"commit  {commit}", f"tree    {tree}", ""]
    lines.append(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  note")
    for name, size, digest in rows:
        lines.append(f"{name:<{width}}  {size:>11}  {digest}  {notes.get(name, '')}".rstrip())
    manifest = args.folder / "MANIFEST.txt"
    manifest.write_text("\n".join(lines) + "\n")
    print(f"PASS manifest: {len(rows)} files in {manifest}, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
