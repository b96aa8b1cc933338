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
    parser.add_argument("--grade", nargs="+", action="append", required=True, metavar=("TITLE", "VIEW"),
                        help="a grade's title and the views that it must hold, present and not empty")
    parser.add_argument("--note", nargs="*", default=[], help="FILE=TEXT, shown beside the file")
    args = parser.parse_args()

    grades = []
    for title, *views in args.grade:
        if not views:
            sys.exit(f"FAIL handoff_manifest: grade '{title}' lists no view")
        grades.append((title, views))
    required = [view for _, views in grades for view in views]
    if len(set(required)) != len(required):
        sys.exit("FAIL handoff_manifest: a view is listed twice")

    manifest = args.folder / "MANIFEST"
    manifest.unlink(missing_ok=True)

    notes = {}
    for note in args.note:
        name, separator, text = note.partition("=")
        if not separator or name not in required:
            sys.exit(f"FAIL handoff_manifest: note for no required view: {note}")
        notes[name] = text

    misses = []
    for name in required:
        path = args.folder / name
        if not path.is_file():
            misses.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            misses.append(f"{name} is empty")
    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        print(f"FAIL handoff_manifest {args.folder}: {len(misses)} of {len(required)} views missing or empty")
        return 1

    # Each grade's layout, netlists, parasitics, timing views and constraints
    # are its own, so a file equal to another grade's was copied from the
    # wrong build. The abstracts may be equal, since the grades share pins
    # and outline.
    digests = {name: sha256(args.folder / name) for name in required}
    grade_of = {name: title for title, views in grades for name in views}
    first = {}
    for name in required:
        if name.endswith(".lef"):
            continue
        other = first.setdefault(digests[name], name)
        if grade_of[other] != grade_of[name]:
            misses.append(f"{name} equals {other} of the {grade_of[other]}")
    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        print(f"FAIL handoff_manifest {args.folder}: {len(misses)} views equal to another grade's")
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

    # one table a grade, then any file that no grade lists
    names = [path.relative_to(args.folder).as_posix() for path in files]
    others = [name for name in names if name not in required]
    tables = grades + ([("other files", others)] if others else [])
    for title, views in tables:
        lines.append("")
        lines.append(f"{title}, {len(views)} files")
        lines.append(f"{'sha256':64}  {'bytes':>11}  file")
        for name in sorted(views):
            path = args.folder / name
            digest = digests[name] if name in digests else sha256(path)
            line = f"{digest}  {path.stat().st_size:>11}  {name}"
            if name in notes:
                line += f"  ({notes[name]})"
            lines.append(line)
    manifest.write_text("\n".join(lines) + "\n")

    counts = ", ".join(f"{len(views)} views of the {title}" for title, views in grades)
    print(f"PASS handoff_manifest {args.folder}: {counts}, {len(others)} other files, commit {commit[:12]}"
          + (" with uncommitted changes" if changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
