#!/usr/bin/env python3
"""Writes the hand-off folder's manifest; fails when a required view is missing or empty."""

import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys


def git(repository, *arguments):
    result = subprocess.run(["git", "-C", str(repository), *arguments],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL handoff_manifest: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--repository", required=True, type=pathlib.Path)
    parser.add_argument("--required", nargs="+", required=True, help="views that must be present and not empty")
    parser.add_argument("--note", nargs="*", default=[], help="FILE=TEXT, shown beside the file")
    args = parser.parse_args()

    manifest = args.folder / "MANIFEST"
    manifest.unlink(missing_ok=True)

    notes = {}
    for note in args.note:
        name, separator, text = note.partition("=")
        if not separator or name not in args.required:
            sys.exit(f"FAIL handoff_manifest: note for no required view: {note}")
        notes[name] = text

    misses = []
    for name in args.required:
        path = args.folder / name
        if not path.is_file():
            misses.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            misses.append(f"{name} is empty")
    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        print(f"FAIL handoff_manifest {args.folder}: {len(misses)} of {len(args.required)} views missing or empty")
        return 1

    commit = git(args.repository, "rev-parse", "HEAD").strip()
    changes = git(args.repository, "status", "--porcelain", "--untracked-files=all").splitlines()
    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path != manifest)

    lines = [f"commit {commit}"]
    if changes:
        lines.append(f"work tree with {len(changes)} uncommitted changes:")
        lines += [f"  {change}" for change in changes]
    else:
        lines.append("work tree clean")
    lines.append(f"written {datetime.datetime.now().astimezone().isoformat(timespec='seconds')}")
    lines.append("")
    lines.append(f"{'sha256':64}  {'bytes':>11}  file")
    for path in files:
        name = path.relative_to(args.folder).as_posix()
        line = f"{sha256(path)}  {path.stat().st_size:>11}  {name}"
        if name in notes:
            line += f"  ({notes[name]})"
        lines.append(line)
    manifest.write_text("\n".join(lines) + "\n")

    extra = len(files) - len(args.required)
    print(f"PASS handoff_manifest {args.folder}: {len(args.required)} views, {extra} other files, commit {commit[:12]}"
          + (" with uncommitted changes" if changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
