#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

NAME = "MANIFEST.tsv"
COLUMNS = ["file", "bytes", "sha256", "level", "view", "corner", "mode", "commit", "source"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


# Commit and tree state
def commit_state():
    head = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if not changed:
        return head, head, "clean"
    shown = ", ".join(line[3:] for line in changed[:5]) + (", ..." if len(changed) > 5 else "")
    return head, f"{head}-dirty", f"dirty: {len(changed)} paths differ from the commit ({shown})"


def write(args):
    # Parse the entries
    entries = []
    for text in args.entry:
        fields = text.split(",")
        if len(fields) != 6:
            sys.exit(f"handoff-manifest: entry {text} has {len(fields)} fields, not 6")
        entries.append(fields)

    # Check the views first
    problems = []
    names = {entry[0] for entry in entries}
    for name, *_ in entries:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")
    for name in sorted(os.listdir(args.dir)):
        if name not in names and name != NAME:
            problems.append(f"{name} is in the folder but is no hand-off view; remove it")
    if problems:
        for problem in problems:
            print(f"handoff-manifest: {problem}", file=sys.stderr)
        sys.exit(f"handoff-manifest: {len(problems)} problems in {args.dir}, no manifest written")

    # Header and rows
    head, commit, state = commit_state()
    built = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    lines = [
        "# GSC hand-off views (doc/handoff.rst)",
        f"# commit\t{head}",
        f"# tree\t{state}",
        f"# built\t{built}",
        f"# build_root\t{args.build_root}",
        "\t".join(COLUMNS),
    ]
    total = 0
    for name, level, view, corner, mode, source in entries:
        path = os.path.join(args.dir, name)
        size = os.path.getsize(path)
        total += size
        lines.append("\t".join([name, str(size), sha256(path), level, view, corner or "-", mode or "-", commit, source]))

    # Replace the manifest atomically
    output = os.path.join(args.dir, NAME)
    with open(output + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(output + ".new", output)
    print(f"handoff-manifest: wrote {output}: {len(entries)} views, {total / 1e6:.1f} MB, commit {commit}")


# Read the manifest rows
def read_manifest(path):
    rows = []
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != COLUMNS:
                    raise ValueError(f"line {number} names the columns {header}, not {COLUMNS}")
                continue
            if len(fields) != len(COLUMNS):
                raise ValueError(f"line {number} has {len(fields)} fields, not {len(COLUMNS)}")
            rows.append(dict(zip(COLUMNS, fields)))
    if header is None:
        raise ValueError("no column line")
    return rows


def check(args):
    # Read the manifest
    path = os.path.join(args.dir, NAME)
    if not os.path.isfile(path):
        print(f"FAIL {NAME}: missing")
        return 1
    if os.path.getsize(path) == 0:
        print(f"FAIL {NAME}: empty")
        return 1
    try:
        rows = read_manifest(path)
    except ValueError as error:
        print(f"FAIL {NAME}: {error}")
        return 1

    # Compare folder and rows
    problems = []
    listed = {row["file"]: row for row in rows}
    for name in args.expect:
        if name != NAME and name not in listed:
            problems.append(f"{name} is not listed")
    for name in sorted(os.listdir(args.dir)):
        if name != NAME and name not in listed:
            problems.append(f"{name} is in the folder but not listed")
    commits = set()
    for name, row in listed.items():
        file = os.path.join(args.dir, name)
        commits.add(row["commit"])
        if not os.path.isfile(file):
            problems.append(f"{name} is listed but missing")
            continue
        size = os.path.getsize(file)
        if size == 0:
            problems.append(f"{name} is empty, listed with {row['bytes']} bytes")
        elif str(size) != row["bytes"]:
            problems.append(f"{name} has {size} bytes, listed with {row['bytes']}")
        elif sha256(file) != row["sha256"]:
            problems.append(f"{name} does not match its listed sha256")
    if len(commits) != 1:
        problems.append(f"the rows name {len(commits)} commits")
    if problems:
        more = f" (and {len(problems) - 3} more)" if len(problems) > 3 else ""
        print(f"FAIL {NAME}: {'; '.join(problems[:3])}{more}")
        return 1
    print(f"PASS {NAME}: {len(rows)} views listed, each present with its listed size and sha256,"
          f" commit {commits.pop()}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="list the views of a folder")
    writer.add_argument("--dir", required=True)
    writer.add_argument("--build-root", required=True)
    writer.add_argument("--entry", action="append", default=[],
                        help="FILE,LEVEL,VIEW,CORNER,MODE,SOURCE, with empty fields for none")
    checker = commands.add_parser("check", help="check a folder against its manifest")
    checker.add_argument("--dir", required=True)
    checker.add_argument("--expect", nargs="*", default=[])
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
