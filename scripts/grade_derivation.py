#!/usr/bin/env python3
"""Derivation of a speed grade from the base's layouts: deficit by class, Vt step trials, leakage and power."""

import argparse
import hashlib
import re
import sys
from fractions import Fraction
from pathlib import Path

import liberty_leakage

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "DERIVATION": re.compile(rf"^DERIVATION stage=(flat|tile) grade=(\w+) period_ps={NUMBER} sdc=\S+$"),
    "INPUT": re.compile(r"^INPUT top=(\S+) tile=(\S+)$"),
    "WORST": re.compile(rf"^WORST slack_ps={NUMBER} from=(\S+) to=(\S+)$"),
    "LISTED": re.compile(rf"^LISTED endpoints=(\d+) slack_max_ps={NUMBER}$"),
    "ENDPOINT": re.compile(rf"^ENDPOINT slack_ps={NUMBER} from=(\S+) to=(\S+)$"),
    "PORT": re.compile(rf"^PORT name=(\w+) direction=(input|output) ports=(\d+) slack_ps=(?:none|{NUMBER} from=(\S+) to=(\S+))$"),
    "CONE": re.compile(r"^CONE endpoints=(\d+) cells=(\d+) area_um2=([0-9.]+) rvt=(\d+) lvt=(\d+) slvt=(\d+) other=(\d+)$"),
    "BOUNDARY": re.compile(rf"^BOUNDARY direction=(into_tiles|out_of_tiles) slack_ps=(?:none|{NUMBER} from=(\S+) to=(\S+))$"),
    "STRAPS": re.compile(r"^STRAPS pins=(\d+) drivers=(\S+) timed_paths=(\d+)$"),
    "VT": re.compile(rf"^VT margin_ps={NUMBER} outcome=(\S+) swaps=(\d+) cells=(\d+) slvt=(\d+) "
                     rf"worst_after_ps={NUMBER} failing_after=(\d+)$"),
    "SWAP": re.compile(rf"^SWAP margin_ps={NUMBER} cell=(\S+) from=(\S+) to=(\S+) slack_ps=(none|{NUMBER}) "
                       rf"gain_ps=(none|{NUMBER})$"),
    "VT_UNDONE": re.compile(rf"^VT_UNDONE margin_ps={NUMBER} worst_ps={NUMBER}$"),
    "END": re.compile(r"^END$"),
}
# The clock frequencies are 17 and 18 times 62.5 MHz, and the periods in ps are rounded.
FREQUENCY_RATIO = {"base": Fraction(17, 17), "1125": Fraction(18, 17)}
TILES = 8
STANDARD_KINDS = {"hold_buffer", "logic", "register", "synthesized_gate", "tree_free",
                  "tree_synthesized", "tree_unit", "unit_gate"}
POWER_ROW = re.compile(r"^(\S+)\s+(\w+)\s+(\d+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Parse one session report; any line that does not parse fails."""
    report = {"endpoints": [], "ports": {}, "boundary": {}, "vt": {}, "swaps": {}, "undone": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        key = line.split(" ", 1)[0]
        match = LINES[key].match(line) if key in LINES else None
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        values = match.groups()
        if key == "DERIVATION":
            report.update(stage=values[0], grade=values[1], period=float(values[2]))
        elif key == "INPUT":
            report.update(top=values[0], tile=values[1])
        elif key == "WORST":
            report["worst"] = (float(values[0]), values[1], values[2])
        elif key == "LISTED":
            report["listed"] = (int(values[0]), float(values[1]))
        elif key == "ENDPOINT":
            report["endpoints"].append((float(values[0]), values[1], values[2]))
        elif key == "PORT":
            name, direction, count, slack, start, end = values
            report["ports"][(name, direction)] = (int(count), None if slack is None else float(slack), start, end)
        elif key == "BOUNDARY":
            report["boundary"][values[0]] = (None if values[1] is None else float(values[1]), values[2], values[3])
        elif key == "CONE":
            report["cone"] = tuple(int(value) if "." not in value else float(value) for value in values)
        elif key == "STRAPS":
            report["straps"] = (int(values[0]), values[1], int(values[2]))
        elif key == "VT":
            margin = float(values[0])
            report["vt"][margin] = {"outcome": values[1], "swaps": int(values[2]), "cells": int(values[3]),
                                    "slvt": int(values[4]), "worst": float(values[5]), "failing": int(values[6])}
        elif key == "SWAP":
            margin, cell, before, after, slack, _, gain, _ = values
            report["swaps"].setdefault(float(margin), []).append(
                (cell, before, after, None if slack == "none" else float(slack), None if gain == "none" else float(gain)))
        elif key == "VT_UNDONE":
            report["undone"][float(values[0])] = float(values[1])
        elif key == "END":
            report["complete"] = True
    if not report.get("complete"):
        fail(f"{path}: no END line")
    if report["listed"][0] != len(report["endpoints"]):
        fail(f"{path}: {report['listed'][0]} endpoints announced, {len(report['endpoints'])} listed")
    return report


def register_class(pin):
    """Register or port name without the tile instance, bit indices, synthesis suffix and pin."""
    name = re.sub(r"^gen_tile\[\d+\]\.u_tile/", "", pin)
    name = re.sub(r"/[A-Z]+$", "", name)
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name.replace("gen_tester.u_tester.", "tester.")


def classes(report):
    """{(level, end class): {starts, slacks}} over the listed endpoints."""
    found = {}
    for slack, start, end in report["endpoints"]:
        level = "tile" if report["stage"] == "tile" or end.startswith("gen_tile[") else "top"
        entry = found.setdefault((level, register_class(end)), {"starts": set(), "slacks": []})
        entry["starts"].add(register_class(start))
        entry["slacks"].append(slack)
    return found


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def power_groups(path):
    """Standard-cell power of the tiles and the top in W: (dynamic, leakage)."""
    dynamic = leakage = 0.0
    seen = set()
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["group", "kind", "cells"]:
        fail(f"{path}: no group header")
    for number, line in enumerate(lines[1:], 2):
        match = POWER_ROW.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        group, kind = match.group(1), match.group(2)
        if group not in ("tile", "top") or kind == "macro":
            continue
        if kind not in STANDARD_KINDS:
            fail(f"{path}:{number}: unknown part {kind}")
        seen.add((group, kind))
        dynamic += float(match.group(4)) + float(match.group(5))
        leakage += float(match.group(6))
    missing = {(group, kind) for group in ("tile", "top") for kind in STANDARD_KINDS} - seen
    if missing:
        fail(f"{path}: lacks {sorted(missing)}")
    return dynamic, leakage


def table(heading, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    render = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, render(heading), rule] + [render(row) for row in rows] + [rule]


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="session reports flat.GRADE.rpt and tile.GRADE.rpt")
    parser.add_argument("--base", default="base")
    parser.add_argument("--grade", default="1125")
    parser.add_argument("--libraries", nargs="+", required=True, help="SS Liberty of every threshold voltage")
    parser.add_argument("--power", nargs="+", required=True, help="folders of the base's idle-power seeds")
    parser.add_argument("--aim", type=float, default=5.0, help="flat setup aim of the grade in ps")
    parser.add_argument("--margin", type=float, default=20.0, help="setup margin of the layout's repair in ps")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    reports = {(stage, grade): read_report(folder / f"{stage}.{grade}.rpt")
               for stage in ("flat", "tile") for grade in (arguments.base, arguments.grade)}
    base_flat, grade_flat = reports[("flat", arguments.base)], reports[("flat", arguments.grade)]
    base_tile, grade_tile = reports[("tile", arguments.base)], reports[("tile", arguments.grade)]
    for (stage, grade), report in reports.items():
        if report["stage"] != stage or report["grade"] != grade:
            fail(f"{stage}.{grade}.rpt holds stage {report['stage']} of grade {report['grade']}")
    inputs = {(report["top"], report["tile"]) for report in (base_flat, grade_flat)}
    inputs |= {(base_flat["top"], report["tile"]) for report in (base_tile, grade_tile)}
    if len(inputs) != 1:
        fail(f"the sessions read different layouts: {sorted(inputs)}")
    top_final, tile_final = next(iter(inputs))
    listing = min(report["listed"][1] for report in reports.values())
    loss = base_flat["period"] - grade_flat["period"]
    if not grade_tile["vt"]:
        fail(f"tile.{arguments.grade}.rpt holds no Vt step trial")

    out = []
    out += ["Speed grade derivation", "======================", ""]
    out += [f"Generated by scripts/grade_derivation.py from the sessions of scripts/grade_derivation.tcl",
            "(make grade-derivation). Do not edit by hand.", ""]
    out += ["Inputs", "------", ""]
    rows = []
    for path in (Path(top_final) / "dsc_top.v", Path(top_final) / "dsc_top.spef",
                 Path(tile_final) / "dsc_tile.v", Path(tile_final) / "dsc_tile.spef", Path(tile_final) / "dsc_tile.odb"):
        rows.append([path.name, file_hash(path)])
    out += table(["File", "SHA-256 prefix"], rows) + [""]
    out += [f"Periods: {base_flat['period']:.0f} ps ({arguments.base}) and {grade_flat['period']:.0f} ps "
            f"({arguments.grade}), slow corner, with the flow's extracted parasitics.", ""]

    # deficit by class
    out += ["Setup by endpoint class", "-----------------------", ""]
    for title, base, grade in (("Flat timing of the top with its eight tiles", base_flat, grade_flat),
                               ("One tile on its own constraints", base_tile, grade_tile)):
        out += [f"{title}: worst {base['worst'][0]:+.1f} ps at {base['period']:.0f} ps, "
                f"{grade['worst'][0]:+.1f} ps at {grade['period']:.0f} ps "
                f"(to {register_class(grade['worst'][2])}).", ""]
        base_classes, grade_classes = classes(base), classes(grade)
        rows = []
        for name, entry in sorted(grade_classes.items(), key=lambda item: min(item[1]["slacks"])):
            slacks = entry["slacks"]
            near = sum(slack < arguments.margin for slack in slacks)
            if not near:
                continue
            base_worst = min(base_classes[name]["slacks"]) if name in base_classes else None
            rows.append([name[0], name[1], ", ".join(sorted(entry["starts"])), sum(slack < 0 for slack in slacks),
                         sum(slack < arguments.aim for slack in slacks), near, slack_text(base_worst), f"{min(slacks):+.1f}"])
        out += table(["Level", "Endpoint class", "Start classes", "Failing", f"Under {arguments.aim:+.0f} ps",
                      f"Under {arguments.margin:+.0f} ps", f"Worst at {base['period']:.0f}", f"Worst at {grade['period']:.0f}"],
                     rows) + [""]
        total_failing = sum(slack < 0 for slack, _, _ in grade["endpoints"])
        out += [f"Failing endpoints: {total_failing}. Endpoints listed down to {listing:+.0f} ps: "
                f"{len(base['endpoints'])} at {base['period']:.0f} ps, {len(grade['endpoints'])} at {grade['period']:.0f} ps.", ""]
        cone = grade["cone"]
        out += [f"Cells on the worst path of each failing endpoint: {cone[1]} ({cone[2]:.1f} um2), "
                f"{cone[3]} RVT, {cone[4]} LVT, {cone[5]} SLVT.", ""]

    # top ports and the tile's ports
    for title, base, grade in (("Top ports in flat timing", base_flat, grade_flat),
                               ("Tile ports on the tile's own constraints", base_tile, grade_tile)):
        out += [title, "-" * len(title), ""]
        rows = []
        for key in sorted(grade["ports"], key=lambda key: (grade["ports"][key][1] is None, grade["ports"][key][1] or 0)):
            count, slack, start, end = grade["ports"][key]
            base_slack = base["ports"].get(key, (0, None))[1]
            if slack is None:
                rows.append([key[0], key[1], slack_text(base_slack), "none", "", "no timed path"])
                continue
            change = "" if base_slack is None else f"{slack - base_slack:+.1f}"
            path = f"{register_class(start)} to {register_class(end)}"
            rows.append([key[0], key[1], slack_text(base_slack), f"{slack:+.1f}", change, path])
        out += table(["Port", "Direction", f"At {base['period']:.0f}", f"At {grade['period']:.0f}", "Change", "Worst path"],
                     rows) + [""]

    out += ["Top-to-tile boundary in flat timing", "-----------------------------------", ""]
    rows = []
    for direction in ("into_tiles", "out_of_tiles"):
        if direction not in grade_flat["boundary"] or direction not in base_flat["boundary"]:
            fail(f"no {direction} boundary line")
        slack, start, end = grade_flat["boundary"][direction]
        base_slack = base_flat["boundary"][direction][0]
        path = "" if slack is None else f"{register_class(start)} to {register_class(end)}"
        rows.append([direction.replace("_", " "), slack_text(base_slack), slack_text(slack), path])
    out += table(["Paths", f"At {base_flat['period']:.0f}", f"At {grade_flat['period']:.0f}", "Worst path (scan ports left out)"],
                 rows) + [""]

    pins, drivers, timed = grade_flat["straps"]
    out += ["Tile index straps", "-----------------", "",
            f"In flat timing the {pins} tile_id pins of the eight tiles are driven by {drivers.replace(',', ', ')}, "
            f"and {timed} timed paths pass through them.", ""]

    # Vt step trials
    leakage = liberty_leakage.read_libraries(arguments.libraries)
    out += ["Vt step trials on the tile", "--------------------------", ""]
    out += [f"The tile's worst setup before the step: {grade_tile['worst'][0]:+.1f} ps. A swap's slack is the worst slack",
            "through its cell or the drivers of its inputs with every swap in place, and its gain is that slack less the",
            "same with the cell's old master and the other swaps kept. Leakage is each cell's state-averaged figure at SS,",
            "in nW.", ""]
    summary = []
    for margin in sorted(grade_tile["vt"], reverse=True):
        trial = grade_tile["vt"][margin]
        swaps = grade_tile["swaps"].get(margin, [])
        if len(swaps) != trial["swaps"]:
            fail(f"margin {margin}: {trial['swaps']} swaps announced, {len(swaps)} listed")
        if grade_tile["undone"].get(margin) != grade_tile["worst"][0]:
            fail(f"margin {margin}: the trial was not taken back in full")
        missing = sorted({cell for swap in swaps for cell in swap[1:3] if cell not in leakage})
        if missing:
            fail(f"no leakage for {', '.join(missing)}")
        kinds = {}
        rows = []
        added = 0.0
        for cell, before, after, slack, gain in sorted(swaps, key=lambda swap: (swap[3] is None, swap[3] or 0)):
            change = leakage[after] - leakage[before]
            added += change
            kind = f"{before.rsplit('_', 1)[1]} to {after.rsplit('_', 1)[1]}"
            kinds[kind] = kinds.get(kind, 0) + 1
            rows.append([cell, before, after, slack_text(slack), slack_text(gain),
                         f"{leakage[before]:.2f}", f"{leakage[after]:.2f}", f"{change:+.2f}"])
        gains = sorted(swap[4] for swap in swaps if swap[4] is not None)
        if len(gains) != len(swaps):
            fail(f"margin {margin}: {len(swaps) - len(gains)} swaps without a timed path")
        share = 100.0 * trial["slvt"] / trial["cells"]
        out += [f"Margin {margin:.0f} ps: {trial['swaps']} cells swapped ("
                + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                + f"), {trial['slvt']} of {trial['cells']} cells in SLVT ({share:.2f}%), worst setup "
                f"{trial['worst']:+.1f} ps, {trial['failing']} failing endpoints, step outcome {trial['outcome']}. "
                f"Leakage added: {added / 1e3:.2f} uW a tile, {TILES * added / 1e6:.3f} mW over {TILES} tiles. "
                f"Gains: median {gains[len(gains) // 2]:+.1f} ps, largest {gains[-1]:+.1f} ps, "
                f"{sum(gain < 0.5 for gain in gains)} under +0.5 ps.", ""]
        out += table(["Cell", "From", "To", "Slack", "Gain", "Leakage before", "after", "change"], rows) + [""]
        summary.append((margin, trial, added))

    # power
    out += ["Power at full load", "------------------", ""]
    ratio = FREQUENCY_RATIO[arguments.grade] / FREQUENCY_RATIO[arguments.base]
    out += [f"Internal and switching power scale with the clock ({ratio.numerator}/{ratio.denominator}); "
            "leakage stays. The swaps' leakage is added to both runs of each seed. Standard cells of the whole die, mW.", ""]
    rows = []
    for seed_folder in arguments.power:
        seed = Path(seed_folder).name
        full_dynamic, full_leakage = power_groups(Path(seed_folder) / "workload.groups")
        idle_dynamic, idle_leakage = power_groups(Path(seed_folder) / "idle.groups")
        base_full = 1e3 * (full_dynamic + full_leakage)
        base_idle = 1e3 * (idle_dynamic + idle_leakage)
        rows.append([seed, f"base ({base_flat['period']:.0f} ps)", f"{base_full:.2f}", f"{1e3 * full_leakage:.3f}",
                     f"{base_idle:.3f}", f"{100 * base_idle / base_full:.2f}%"])
        for margin, trial, added in summary:
            extra = TILES * added * 1e-6
            full = 1e3 * float(ratio) * full_dynamic + 1e3 * full_leakage + extra
            idle = 1e3 * float(ratio) * idle_dynamic + 1e3 * idle_leakage + extra
            rows.append([seed, f"{arguments.grade}, step at {margin:.0f} ps", f"{full:.2f}",
                         f"{1e3 * full_leakage + extra:.3f}", f"{idle:.3f}", f"{100 * idle / full:.2f}%"])
    out += table(["Seed", "Layout", "Full load", "Leakage at full load", "Idle", "Idle share"], rows) + [""]

    Path(arguments.output).write_text("\n".join(out))
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
