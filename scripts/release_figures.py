#!/usr/bin/env python3
"""Before-and-after tables of two make signoff build folders, one list-table for each level."""

import argparse
import contextlib
import hashlib
import io
import json
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist
import idle_power

LEVELS = ("dsc_tile", "dsc_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
FLAT_SESSIONS = ("func.slow", "func.fast", "shift.slow", "shift.fast")
HOLD_INSTANCE = re.compile(r"^hold\d+$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
PATH_TYPE = {"setup": "max", "hold": "min"}
RAIL_TEXT = re.compile(r"^(-?[0-9.]+(?:[eE][-+]?\d+)?) % .*?, (-?[0-9.]+(?:[eE][-+]?\d+)?) mV\b")
FLAT_NUMBER = r"(-?\d+(?:\.\d+)?)"
FLAT_LINES = {
    "setup": ("SETUP ", re.compile(rf"^SETUP slack_ps={FLAT_NUMBER} from=\S+ to=\S+$")),
    "hold": ("HOLD ", re.compile(rf"^HOLD slack_ps={FLAT_NUMBER} from=\S+ to=\S+$")),
    "skew": ("SKEW ", re.compile(rf"^SKEW spread_ps={FLAT_NUMBER} earliest_ps=\S+ latest_ps=\S+ "
                                 r"earliest=\S+ latest=\S+$")),
}
IDLE_LEVELS = {"tile": "the tiles", "top": "the top's own cells", "whole": "the whole die"}


class Missing(Exception):
    pass


class Build:
    """One build folder, with each file read at most once."""

    def __init__(self, folder):
        self.folder = Path(folder)
        self.cache = {}

    def path(self, relative):
        return self.folder / relative

    def cached(self, key, reader):
        if key not in self.cache:
            try:
                self.cache[key] = reader()
            except Missing as error:
                self.cache[key] = error
        value = self.cache[key]
        if isinstance(value, Missing):
            raise value
        return value

    def text(self, relative):
        path = self.path(relative)
        if not path.is_file():
            raise Missing(f"{path} does not exist")
        return path.read_text(errors="replace")


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"{where} is not a number: {value!r}")
    return value


# sign-off report

def report(build, level):
    relative = f"signoff/{level}/report.json"

    def read():
        try:
            return json.loads(build.text(relative))
        except json.JSONDecodeError as error:
            raise Missing(f"{build.path(relative)}: unparsed JSON: {error}")
    return build.cached(relative, read)


def report_figure(build, level, key):
    where = build.path(f"signoff/{level}/report.json")
    figures = report(build, level).get("figures")
    if not isinstance(figures, dict) or key not in figures:
        raise Missing(f"{where} has no figure {key}")
    return number(figures[key], f"{where} figure {key}")


def verdict(build, level):
    value = report(build, level).get("verdict")
    if not isinstance(value, str) or not value:
        raise Missing(f"{build.path(f'signoff/{level}/report.json')} has no verdict")
    return value


def rail_drop(build, level, rail):
    checks = report(build, level).get("checks", {})
    items = checks.get("ir", {}).get("items") if isinstance(checks, dict) else None
    where = f"{build.path(f'signoff/{level}/report.json')} checks.ir"
    if not isinstance(items, list):
        raise Missing(f"{where} has no items")
    item = next((item for item in items if isinstance(item, dict) and item.get("name") == f"drop/{rail}"), None)
    if item is None:
        raise Missing(f"{where} has no item drop/{rail}")
    match = RAIL_TEXT.match(str(item.get("text", "")))
    if not match:
        raise Missing(f"{where} drop/{rail}: unparsed text {item.get('text')!r}")
    return float(match.group(1)), float(match.group(2))


def ir_figure(build, level, key):
    checks = report(build, level).get("checks", {})
    figures = checks.get("ir", {}).get("figures") if isinstance(checks, dict) else None
    where = f"{build.path(f'signoff/{level}/report.json')} checks.ir"
    if not isinstance(figures, dict) or key not in figures:
        raise Missing(f"{where} has no figure {key}")
    entry = figures[key]
    return number(entry.get("value") if isinstance(entry, dict) else None, f"{where} figure {key}")


# sign-off timing reports

def worst_slack(build, level, check, mode, corner):
    relative = f"signoff/{level}/timing/{mode}/{corner}/{check}.rpt"
    path = build.path(relative)
    slacks = []
    path_types = set()
    for line_number, line in enumerate(build.text(relative).splitlines(), 1):
        if line.startswith("Path Type:"):
            path_types.add(line.split(":", 1)[1].strip())
        if "slack" in line:
            match = SLACK.match(line)
            if not match:
                raise Missing(f"{path}:{line_number}: unparsed slack line: {line.strip()}")
            slacks.append(float(match.group(1)))
    if not slacks:
        raise Missing(f"{path} has no path with a slack")
    if path_types != {PATH_TYPE[check]}:
        raise Missing(f"{path}: path types {sorted(path_types)}, expected {PATH_TYPE[check]}")

    # The reports give times in ns.
    return 1000 * min(slacks)


# sign-off power

def leakage_sum(build, level):
    relative = f"signoff/{level}/power/instances.tsv"

    def read():
        path = build.path(relative)
        lines = build.text(relative).splitlines()
        if len(lines) < 2:
            raise Missing(f"{path} lists no instance")
        header = lines[0].split("\t")
        if "leakage_w" not in header:
            raise Missing(f"{path} has no leakage_w column")
        column = header.index("leakage_w")
        total = 0.0
        for line_number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                value = float(fields[column])
            except (IndexError, ValueError):
                raise Missing(f"{path}:{line_number}: unparsed line: {line}")
            if not math.isfinite(value):
                raise Missing(f"{path}:{line_number}: leakage {fields[column]}")
            total += value
        return 1000 * total
    return build.cached(relative, read)


# final netlist

def layout_mismatch(build, level):
    """A note when the final DEF is not the one that the sign-off report read."""
    relative = f"flow/{level}/final/{level}.def"
    try:
        inputs = report(build, level).get("inputs")
    except Missing:
        return None
    path = build.path(relative)
    if not isinstance(inputs, dict) or f"build/{relative}" not in inputs or not path.is_file():
        return None
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() == inputs[f"build/{relative}"]:
        return None
    return (f"{path} is not the layout that signoff/{level}/report.json read, "
            f"so the netlist counts and the sign-off figures are of different runs")


def netlist_counts(build, level):
    relative = f"flow/{level}/final/{level}.v"

    def read():
        path = build.path(relative)
        if not path.is_file():
            raise Missing(f"{path} does not exist")
        try:
            modules = gate_netlist.read_modules([path])
        except gate_netlist.NetlistError as error:
            raise Missing(f"{path}: {error}")
        if level not in modules:
            raise Missing(f"{path} has no module {level}")
        instances = [instance for module in modules.values() for instance in module.instances]
        if not instances:
            raise Missing(f"{path} has no instance")
        hold = sum(1 for _, name, _ in instances if HOLD_INSTANCE.match(name))
        delay_cells = sum(1 for cell, _, _ in instances if cell.startswith("HB"))
        return hold, delay_cells
    return build.cached(relative, read)


# idle-power check

def idle_shares(build):
    """Worst idle share of each level over the seeds, as the idle-power check computes it."""
    relative = "power"

    def read():
        folder = build.path(relative)
        seeds = sorted(path for path in folder.glob("seed*") if path.is_dir())
        if not seeds:
            raise Missing(f"{folder} has no seed folder of the idle-power check")
        shares = {}
        for seed in seeds:
            # The check's own readers stop the process on a fault, so their message is kept.
            output = io.StringIO()
            try:
                with contextlib.redirect_stdout(output):
                    load = idle_power.power_report(seed / "workload.rpt")
                    idle = idle_power.power_report(seed / "idle.rpt")
                    load_levels = idle_power.level_power(seed / "workload.groups", load["standard"])
                    idle_levels = idle_power.level_power(seed / "idle.groups", idle["standard"])
            except SystemExit:
                raise Missing(output.getvalue().strip().removeprefix("FAIL: ") or f"{seed}: unreadable")
            for level in IDLE_LEVELS:
                shares.setdefault(level, []).append(idle_levels[level] / load_levels[level])
        return {level: (100 * max(values), len(values)) for level, values in shares.items()}
    return build.cached(relative, read)


def idle_sources(build):
    seeds = [f"power/{seed.name}/" for seed in sorted(build.path("power").glob("seed*")) if seed.is_dir()]
    return [f"{seed} (workload and idle .rpt and .groups)" for seed in seeds or ["power/seed*/"]]


# flat timing check

def flat_figure(build, session, key):
    relative = f"flat/{session}.rpt"

    def read():
        path = build.path(relative)
        lines = build.text(relative).splitlines()
        mode, corner = session.split(".")
        if not lines or lines[0].split()[:3] != ["FLAT", f"mode={mode}", f"corner={corner}"]:
            raise Missing(f"{path} is not the report of {session}")
        if lines[-1] != "END":
            raise Missing(f"{path} does not end with END")
        figures = {}
        for name, (prefix, pattern) in FLAT_LINES.items():
            found = [pattern.match(line) for line in lines if line.startswith(prefix)]
            if len(found) != 1 or not found[0]:
                raise Missing(f"{path}: {len(found)} {name} lines, or one unparsed")
            figures[name] = float(found[0].group(1))
        return figures
    return build.cached(relative, read)[key]


# rows

def format_count(value):
    if float(value) != int(value):
        raise Missing(f"count {value} is not whole")
    return f"{int(value):,}"


def rows(level):
    """(figure, reader of one build returning the cell text, sources) for one level."""
    json_source = f"signoff/{level}/report.json"
    table = [("sign-off verdict", lambda build: verdict(build, level), [json_source])]

    def from_report(label, key, form):
        table.append((label, lambda build: form(report_figure(build, level, key)), [f"{json_source} ({key})"]))

    table.append(("die size (um)", lambda build: f"{report_figure(build, level, 'die_width_um'):.3f} x "
                  f"{report_figure(build, level, 'die_height_um'):.3f}",
                  [f"{json_source} (die_width_um, die_height_um)"]))
    from_report("die area (um2)", "die_area_um2", lambda value: f"{value:,.1f}")
    table.append(("core size (um)", lambda build: f"{report_figure(build, level, 'core_width_um'):.3f} x "
                  f"{report_figure(build, level, 'core_height_um'):.3f}",
                  [f"{json_source} (core_width_um, core_height_um)"]))
    from_report("core area (um2)", "core_area_um2", lambda value: f"{value:,.1f}")
    from_report("routed utilization (%)", "utilisation_pct", lambda value: f"{value:.2f}")
    from_report("synthesized cells", "synth_cells", format_count)
    from_report("placed cells (final)", "placed_cells", format_count)
    netlist = f"flow/{level}/final/{level}.v"
    table.append(("hold buffers (holdN instances)", lambda build: f"{netlist_counts(build, level)[0]:,}", [netlist]))
    table.append(("HB cells (all)", lambda build: f"{netlist_counts(build, level)[1]:,}", [netlist]))
    from_report("standard-cell area (um2)", "cell_area_um2", lambda value: f"{value:,.1f}")
    from_report("wire length (um)", "wire_length_um", lambda value: f"{value:,.0f}")

    # timing
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                table.append((f"worst {check} slack, {mode} {corner} (ps)",
                              lambda build, check=check, mode=mode, corner=corner:
                              f"{worst_slack(build, level, check, mode, corner):+.1f}",
                              [f"signoff/{level}/timing/{mode}/{corner}/{check}.rpt"]))

    # power and IR drop
    from_report("sign-off power (mW)", "power_mw", lambda value: f"{value:.3f}")
    table.append(("total leakage (mW)", lambda build: f"{leakage_sum(build, level):.4g}",
                  [f"signoff/{level}/power/instances.tsv (sum of leakage_w)"]))
    table.append(("IR drop, worst rail (% / mV)",
                  lambda build: f"{ir_figure(build, level, 'ir_drop_pct'):.3f} / "
                  f"{ir_figure(build, level, 'ir_drop_mv'):.2f}",
                  [f"{json_source} (checks.ir.figures)"]))
    for rail in RAILS:
        table.append((f"IR drop, {rail} (% / mV)",
                      lambda build, rail=rail: "{:.3f} / {:.2f}".format(*rail_drop(build, level, rail)),
                      [f"{json_source} (checks.ir.items drop/{rail})"]))

    # idle power
    for key in (("tile",) if level == "dsc_tile" else ("top", "whole")):
        table.append((f"idle share, {IDLE_LEVELS[key]} (%)",
                      lambda build, key=key: "{:.2f} (worst of {} seeds)".format(*idle_shares(build)[key]),
                      idle_sources))

    # flat timing of the top with its tiles
    if level == "dsc_top":
        for key in ("setup", "hold", "skew"):
            for session in FLAT_SESSIONS:
                form = "{:.1f}" if key == "skew" else "{:+.1f}"
                table.append((f"flat {key}, {session.replace('.', ' ')} (ps)",
                              lambda build, key=key, session=session, form=form:
                              form.format(flat_figure(build, session, key)),
                              [f"flat/{session}.rpt"]))
    return table


class RecordColumn:
    """One column of a table that this script generated earlier and that a run record holds.

    It stands for a build folder that is no longer kept: the figures are read back from the
    record's list-table of each level, by row label, from the generated block that names the
    commit as its before or after run."""

    COMMIT_LINE = re.compile(r"^   (before|after) commit (\S+)$")

    def __init__(self, record, commit):
        self.record = Path(record)
        self.commit = commit
        self.tables = {}
        lines = self.record.read_text().splitlines()
        starts = [index for index, line in enumerate(lines)
                  if line.startswith(".. Generated by scripts/release_figures.py")]
        for start in starts:
            sides = {}
            index = start + 1
            while index < len(lines) and lines[index].startswith("   "):
                match = self.COMMIT_LINE.match(lines[index])
                if match:
                    sides[match.group(1)] = match.group(2)
                index += 1
            column = next((side for side, named in sides.items() if named == commit), None)
            if column is None:
                continue
            self.read_tables(lines, index, column)
            break
        else:
            raise SystemExit(f"{self.record}: no generated block names commit {commit}")

    def read_tables(self, lines, index, column):
        position = {"before": 1, "after": 2}[column]
        title = None
        while index < len(lines):
            line = lines[index]
            if line.startswith(".. list-table:: "):
                title = line.split("::", 1)[1].strip()
                self.tables[title] = {}
                row = None
            elif title is not None and line.startswith("   * - "):
                row = [line[len("   * - "):]]
            elif title is not None and line.startswith("     - ") and row is not None:
                row.append(line[len("     - "):])
                if len(row) == 3:
                    if row[0] != "Figure":
                        self.tables[title][row[0]] = row[position]
                    row = None
            elif line and not line.startswith(" ") and not line.startswith(".. list-table::"):
                break
            index += 1

    def figure(self, level, label):
        table = self.tables.get(level)
        if table is None:
            raise Missing(f"{self.record}: the generated block of {self.commit} has no table of {level}")
        if label not in table:
            raise Missing(f"{self.record}: the table of {level} for {self.commit} has no row '{label}'")
        value = table[label]
        if value == "missing":
            raise Missing(f"{self.record}: the table of {level} for {self.commit} gives '{label}' as missing")
        return value


def cell(build, reader, missing, side, level, label):
    try:
        if isinstance(build, RecordColumn):
            return build.figure(level, label)
        return reader(build)
    except Missing as error:
        missing.append(f"{side}: {level}: {label}: {error}")
        return "missing"


def source_text(source):
    path, separator, note = source.partition(" (")
    return f"``{path}``" + (f" ({note}" if separator else "")


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {text}" for text in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", nargs="?",
                        help="build folder of the earlier make signoff run (or --before-record)")
    parser.add_argument("after", help="build folder of the later make signoff run")
    parser.add_argument("--before-record",
                        help="run record holding a table that this script generated with the earlier "
                             "commit as one of its runs; its column stands for the earlier build folder")
    parser.add_argument("--levels", default=",".join(LEVELS),
                        help="comma-separated levels to tabulate (default: all)")
    parser.add_argument("--allow-missing", action="store_true",
                        help="print 'missing' for figures that are not found and exit 0")
    parser.add_argument("--sources", action="store_true", help="add a column with the source file of each figure")
    parser.add_argument("--before-commit", required=True, help="commit of the earlier run's clean checkout")
    parser.add_argument("--after-commit", required=True, help="commit of the later run's clean checkout")
    arguments = parser.parse_args()

    levels = [level for level in arguments.levels.split(",") if level]
    unknown = [level for level in levels if level not in LEVELS]
    if unknown or not levels:
        parser.error(f"unknown levels {unknown}; choose from {', '.join(LEVELS)}")
    if (arguments.before is None) == (arguments.before_record is None):
        parser.error("give either the earlier build folder or --before-record, not both or neither")
    if arguments.before_record and arguments.sources:
        parser.error("--sources needs both build folders")

    builds = {}
    for side in ("before", "after"):
        if side == "before" and arguments.before_record:
            if not Path(arguments.before_record).is_file():
                parser.error(f"record {arguments.before_record} does not exist")
            builds[side] = RecordColumn(arguments.before_record, arguments.before_commit)
            continue
        folder = Path(getattr(arguments, side))
        if not folder.is_dir():
            parser.error(f"{side} build folder {folder} does not exist")
        builds[side] = Build(folder)

    missing = []
    tables = []
    for level in levels:
        header = ["Figure", "before", "after"] + (["Source (in each build folder)"] if arguments.sources else [])
        body = []
        for label, reader, sources in rows(level):
            row = [label] + [cell(builds[side], reader, missing, side, level, label) for side in ("before", "after")]
            if arguments.sources:
                if callable(sources):
                    found = []
                    for build in builds.values():
                        found += [name for name in sources(build) if name not in found]
                    sources = found
                row.append(", ".join(source_text(name) for name in sources))
            body.append(row)
        tables.append(list_table(level, header, body))

    warnings = [f"{side}: {note}" for side, build in builds.items() for level in levels
                if isinstance(build, Build) and (note := layout_mismatch(build, level))]

    print(".. Generated by scripts/release_figures.py from the build folders of two")
    print("   make signoff runs on clean checkouts:")
    if arguments.before_record:
        print(f"   the earlier folder is no longer kept, and its column is read back from")
        print(f"   the table that this script generated from it in {arguments.before_record}")
    print(f"   before commit {arguments.before_commit}")
    print(f"   after commit {arguments.after_commit}")
    for text in warnings:
        print(f"   warning: {text}")
    for table in tables:
        print()
        print(table)

    for text in warnings:
        print(f"warning: {text}", file=sys.stderr)
    for text in missing:
        print(f"missing: {text}", file=sys.stderr)
    if missing:
        print(f"{len(missing)} figures missing" + (", allowed by --allow-missing" if arguments.allow_missing else ""),
              file=sys.stderr)
        if not arguments.allow_missing:
            sys.exit(1)


if __name__ == "__main__":
    main()
