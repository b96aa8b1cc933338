#!/usr/bin/env python3
"""Three worst setup and hold paths of each mode, read from a sign-off run's timing reports."""

import argparse
import pathlib
import re
import sys

CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}


def read_paths(report):
    text = report.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not endpoint or not slack:
            raise ValueError(f"{report}: a path without endpoint or slack")
        paths.append((float(slack.group(1)), start, endpoint.group(1)))
    if not paths:
        raise ValueError(f"{report}: no path")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    timing = args.run / "timing"
    modes = sorted(p.name for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
    if not modes:
        print(f"FAIL: no timing reports under {timing}")
        return 1

    for mode in modes:
        corners = sorted(p.name for p in (timing / mode).iterdir() if p.is_dir())
        for check, name in CHECKS.items():
            rows = []
            for corner in corners:
                report = timing / mode / corner / name
                if not report.is_file():
                    print(f"FAIL: {report} is missing")
                    return 1
                try:
                    rows += [(slack, start, end, corner) for slack, start, end in read_paths(report)]
                except ValueError as error:
                    print(f"FAIL: {error}")
                    return 1
            rows.sort()
            print(f"{mode} {check}: worst {args.count} of {len(rows)} reported paths")
            for slack, start, end, corner in rows[:args.count]:
                print(f"  {slack * 1000:+8.1f} ps  {corner}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
