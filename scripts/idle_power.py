#!/usr/bin/env python3
"""Idle standard-cell power against full load, per level and for the whole, over start-state seeds."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.15
GATED_LIMIT = 0.90
NUMBER = r"([-+0-9.eE]+)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%$")
GROUP_ROW = re.compile(rf"^(\S+)\s+(\w+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
ANNOTATION = re.compile(r"^(\w+)\s+(\d+)$")
CLOCK = re.compile(r"^CLOCK clk_period=([0-9.]+) axi_clk_period=([0-9.]+)$")
PARASITICS = re.compile(r"^PARASITICS unannotated=(\d+) partial=(\d+) ties_or_unloaded=(\d+) loaded_unannotated=(\d+)")
GATED = re.compile(r"^(\S+): (\d+) of (\d+) flip-flops behind a clock gate")
SLVT = re.compile(rf"^SLVT level=(\w+) cells=(\d+) leakage={NUMBER} as_lvt={NUMBER} as_rvt={NUMBER}$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
TIME_UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
# The bench rounds its half period to the 1 ps precision of the runs, so its clock may run 1 ps off the
# constraints' period, and the window's ends add a fraction of a cycle over some 2,000 cycles or more.
PERIOD_TOLERANCE_PS = 1.5
STANDARD = {"Sequential", "Combinational", "Clock"}
EXCLUDED = {"Macro", "Pad"}
LEVELS = {"tile": "tiles", "top": "top"}
PARTS = {
    "synthesized_gate": "synthesized gates",
    "unit_gate": "unit and root gates",
    "tree_synthesized": "tree behind a synthesized gate",
    "tree_unit": "tree behind a unit or root gate only",
    "tree_free": "tree on the free clock",
    "register": "registers",
    "hold_buffer": "hold buffers",
    "logic": "other logic",
}
KINDS = set(PARTS) | {"macro"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path, what):
    source = Path(path)
    if not source.is_file():
        fail(f"{what} {path} does not exist")
    return source.read_text(errors="replace").splitlines()


def power_report(path):
    """Standard-cell power of one report, after checking its inputs, clocks, parasitics and activity."""
    lines = read_lines(path, "power report")
    inputs = next((line for line in lines if line.startswith("INPUT ")), None)
    if inputs is None:
        fail(f"{path}: no INPUT line")

    clock = next((match for line in lines if (match := CLOCK.match(line))), None)
    if clock is None:
        fail(f"{path}: no CLOCK line")
    core, axi = float(clock.group(1)), float(clock.group(2))
    if core <= 0 or abs(axi - 2 * core) > 0.001 * core:
        fail(f"{path}: axi_clk period {axi} is not twice the clk period {core}")

    parasitics = next((match for line in lines if (match := PARASITICS.match(line))), None)
    if parasitics is None:
        fail(f"{path}: no PARASITICS line")
    if int(parasitics.group(2)) or int(parasitics.group(4)):
        fail(f"{path}: parasitics missing on loaded drivers: {parasitics.group(0)}")

    try:
        start = next(i for i, line in enumerate(lines) if line.split()[:1] == ["Group"])
    except StopIteration:
        fail(f"{path}: no power table")
    groups = {}
    end = None
    for number, line in enumerate(lines[start + 2:], start + 3):
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        match = ROW.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        name = match.group(1)
        groups[name] = float(match.group(5))
        if name == "Total":
            end = number
            break
        if name not in STANDARD | EXCLUDED:
            fail(f"{path}:{number}: unknown power group {name}")
    missing = (STANDARD | EXCLUDED | {"Total"}) - set(groups)
    if missing:
        fail(f"{path}: power table lacks {', '.join(sorted(missing))}")

    # A pin that the activity file misses would take the reader's default rate and hide an idle fault.
    annotation = {}
    for line in lines[end:]:
        if match := ANNOTATION.match(line.strip()):
            annotation[match.group(1)] = int(match.group(2))
    if "unannotated" not in annotation or "saif" not in annotation:
        fail(f"{path}: no activity annotation report for a SAIF file")
    pins = sum(annotation.values())
    if annotation["saif"] == 0 or annotation["unannotated"] != 0:
        fail(f"{path}: the activity file annotates {annotation['saif']} of {pins} pins")

    standard = sum(groups[name] for name in STANDARD)
    remainder = groups["Total"] - sum(groups[name] for name in EXCLUDED)
    if abs(standard - remainder) > 0.01 * max(abs(groups["Total"]), 1e-15):
        fail(f"{path}: groups add up to {standard:.3e} W, the total without macros to {remainder:.3e} W")

    slvt = {}
    for line in lines[end:]:
        if match := SLVT.match(line.strip()):
            if match.group(1) not in LEVELS or match.group(1) in slvt:
                fail(f"{path}: unexpected SLVT line: {line}")
            slvt[match.group(1)] = (int(match.group(2)), *(float(match.group(n)) for n in range(3, 6)))
        elif line.startswith("SLVT"):
            fail(f"{path}: unparsed line: {line}")
    if slvt and set(slvt) != set(LEVELS):
        fail(f"{path}: no SLVT line for {', '.join(sorted(set(LEVELS) - set(slvt)))}")
    activity = inputs.split(" activity=", 1)[-1] if " activity=" in inputs else None
    if not activity:
        fail(f"{path}: the INPUT line names no activity file")
    return {"inputs": inputs, "standard": standard, "pins": pins, "groups": groups, "core_period": core,
            "slvt": slvt, "activity": activity, "path": path}


def activity_period(path, scope, clock):
    """Period of the clock in an activity file, in ps, from its toggles over the file's duration."""
    names = [name for name in scope.split("/") if name]
    timescale = duration = None
    depth = 0
    if not Path(path).is_file():
        fail(f"activity file {path} does not exist")
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if match := re.match(r"^\(TIMESCALE (\d+) ?(\w+)\)$", line):
                if match.group(2) not in TIME_UNITS_PS:
                    fail(f"{path}:{number}: unknown time unit in {line}")
                timescale = int(match.group(1)) * TIME_UNITS_PS[match.group(2)]
            elif match := re.match(r"^\(DURATION (\d+)\)$", line):
                duration = int(match.group(1))
            elif depth < len(names) and line == f"(INSTANCE {names[depth]}":
                depth += 1
            elif depth == len(names) and (match := SAIF_NET.match(line)) and match.group(1) == clock:
                toggles = int(match.group(5))
                if timescale is None or duration is None or toggles == 0:
                    fail(f"{path}:{number}: {clock} has {toggles} toggles, or the header lacks its time base")
                return 2 * duration * timescale / toggles
            elif (line.startswith("(INSTANCE") and depth == len(names)) or number > 100000:
                break
    fail(f"{path}: no net {clock} in the scope {scope}")


def group_table(path):
    """Cells and power (internal, switching, leakage, total) of each group and part of one group report."""
    lines = read_lines(path, "group report")
    if not lines or lines[0].split()[:3] != ["group", "kind", "cells"]:
        fail(f"{path}: no group header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        match = GROUP_ROW.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        group, kind = match.group(1), match.group(2)
        if kind not in KINDS:
            fail(f"{path}:{number}: unknown part {kind}")
        if kind in table.get(group, {}):
            fail(f"{path}:{number}: a second row of {group} {kind}")
        table.setdefault(group, {})[kind] = (int(match.group(3)), *(float(match.group(n)) for n in range(4, 8)))
    for level in LEVELS:
        missing = KINDS - set(table.get(level, {}))
        if missing:
            fail(f"{path}: {level} lacks the parts {', '.join(sorted(missing))}")
    return table


def level_power(path, standard):
    """Standard-cell power of the top's own cells and of the tiles, from the per-cell groups."""
    table = group_table(path)
    levels = {level: sum(row[4] for kind, row in table[level].items() if kind != "macro") for level in LEVELS}
    if not all(levels.values()):
        fail(f"{path}: no standard cells counted for {[name for name, value in levels.items() if not value]}")
    whole = sum(levels.values())
    if abs(whole - standard) > 0.01 * standard:
        fail(f"{path}: levels add up to {whole:.3e} W, the report's standard cells to {standard:.3e} W")
    levels["whole"] = whole
    return levels


def breakdown(load_path, idle_path):
    """Cells and power of each part by level, full load beside idle, in mW."""
    runs = (group_table(load_path), group_table(idle_path))
    heading = " ".join(f"{name:>9s}" for name in ("internal", "switching", "leakage", "total"))
    lines = [f"{'':54s}{'full load':^39s}   {'idle':^39s}".rstrip(),
             f"{'level':6s} {'part':36s} {'cells':>7s}   {heading}   {heading}"]

    def line(level, label, cells, powers):
        values = "   ".join(" ".join(f"{1e3 * value:9.3f}" for value in run) for run in powers)
        return f"{LEVELS.get(level, level):6s} {label:36s} {cells:7d}   {values}"

    for level in ("tile", "top", "whole"):
        members = list(LEVELS) if level == "whole" else [level]
        total_cells = 0
        totals = [[0.0] * 4 for _ in runs]
        for part, label in PARTS.items():
            counts = [sum(run[member][part][0] for member in members) for run in runs]
            if counts[0] != counts[1]:
                fail(f"{level} {part}: {counts[0]} cells at full load, {counts[1]} idle")
            powers = [[sum(run[member][part][column] for member in members) for column in range(1, 5)] for run in runs]
            lines.append(line(level, label, counts[0], powers))
            total_cells += counts[0]
            totals = [[a + b for a, b in zip(total, power)] for total, power in zip(totals, powers)]
        lines.append(line(level, "standard cells", total_cells, totals))
    return lines


def slvt_lines(seed, load, idle):
    """SLVT cells and their leakage by level, at full load and idle, as table rows in uW."""
    for report in (load, idle):
        if not report["slvt"]:
            fail(f"{report['path']}: no SLVT lines")
    load, idle = load["slvt"], idle["slvt"]
    lines = []
    for level in ("tile", "top", "whole"):
        members = list(LEVELS) if level == "whole" else [level]
        counts = {sum(run[member][0] for member in members) for run in (load, idle)}
        if len(counts) != 1:
            fail(f"seed {seed} {level}: the full-load and idle reports count different SLVT cells")
        values = "   ".join(" ".join(f"{1e6 * sum(run[member][column] for member in members):8.3f}"
                                     for column in (1, 2, 3)) for run in (load, idle))
        lines.append(f"{seed:>4s} {LEVELS.get(level, level):6s} {counts.pop():6d}   {values}")
    return lines


def gated_share(level, path, limit):
    lines = read_lines(path, f"gated-flop log of {level}")
    match = next((match for line in lines if (match := GATED.match(line))), None)
    if match is None:
        fail(f"{path}: no gated-flop count")
    gated, total = int(match.group(2)), int(match.group(3))
    if total == 0:
        fail(f"{path}: no flip-flops counted")
    if gated / total < limit:
        fail(f"{level}: {gated} of {total} flip-flops gated ({100 * gated / total:.2f}%), below {100 * limit:.0f}%")
    return gated, total


def pair(text, what):
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        fail(f"unparsed {what} argument {text}: give NAME=PATH")
    return name, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", action="append", required=True,
                        help="SEED=FOLDER holding workload.rpt, idle.rpt, workload.groups and idle.groups")
    parser.add_argument("--gated", action="append", required=True, help="LEVEL=LOG of the gated-flop script")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--gated-limit", type=float, default=GATED_LIMIT)
    parser.add_argument("--load-limit-mw", type=float, required=True,
                        help="limit of the whole die's standard-cell power at full load")
    parser.add_argument("--period-ps", type=float, required=True,
                        help="the grade's core clock period, in the constraints and in the runs")
    parser.add_argument("--scope", default="power_dump/bench/dut", help="instance path of the top in the activity files")
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    shares = {}
    loads = []
    inputs = set()
    tables = {}
    slvt_rows = []
    periods = []
    print(f"{'seed':>4s} {'level':6s} {'full load (mW)':>15s} {'idle (mW)':>10s} {'idle share':>11s}")
    for text in arguments.seed:
        seed, folder = pair(text, "--seed")
        folder = Path(folder)
        load = power_report(folder / "workload.rpt")
        idle = power_report(folder / "idle.rpt")
        inputs.update({load["inputs"].split(" activity=")[0], idle["inputs"].split(" activity=")[0]})
        for test, report in (("workload", load), ("idle", idle)):
            if abs(report["core_period"] - arguments.period_ps) > 0.05:
                fail(f"seed {seed} {test}: the constraints give {arguments.clock} {report['core_period']} ps, "
                     f"not {arguments.period_ps:g} ps")
            period = activity_period(report["activity"], arguments.scope, arguments.clock)
            if abs(period - arguments.period_ps) > PERIOD_TOLERANCE_PS:
                fail(f"seed {seed} {test}: {arguments.clock} runs at {period:.1f} ps in {report['activity']}, "
                     f"not at {arguments.period_ps:g} ps")
            periods.append(period)
        load_levels = level_power(folder / "workload.groups", load["standard"])
        idle_levels = level_power(folder / "idle.groups", idle["standard"])
        for level in ("tile", "top", "whole"):
            share = idle_levels[level] / load_levels[level]
            shares.setdefault(level, []).append(share)
            print(f"{seed:>4s} {LEVELS.get(level, level):6s} {1e3 * load_levels[level]:15.2f} "
                  f"{1e3 * idle_levels[level]:10.3f} {100 * share:10.2f}%")
        loads.append(load_levels["whole"])
        print(f"     seed {seed}: {load['pins']} pins annotated in both runs")
        tables[seed] = breakdown(folder / "workload.groups", folder / "idle.groups")
        slvt_rows.extend(slvt_lines(seed, load, idle))
    if len(inputs) != 1:
        fail(f"the reports were made from different netlists or parasitics: {sorted(inputs)}")
    print(f"{arguments.clock}: {arguments.period_ps:g} ps in the constraints, {min(periods):.1f} to {max(periods):.1f} ps "
          f"in the activity of the runs")

    if len(arguments.seed) > 1:
        for level, values in shares.items():
            print(f"spread of the {LEVELS.get(level, level)} idle share over {len(values)} seeds: "
                  f"{100 * min(values):.3f}% to {100 * max(values):.3f}% ({100 * (max(values) - min(values)):.3f} points)")

    for seed, lines in tables.items():
        print(f"seed {seed}: standard-cell power by part (mW)")
        for line in lines:
            print(f"  {line}")

    print("leakage of the SLVT cells, measured and with each cell at its LVT and RVT twin (uW)")
    heading = " ".join(f"{name:>8s}" for name in ("SLVT", "as LVT", "as RVT"))
    print(f"  {'seed':>4s} {'level':6s} {'cells':>6s}   {'full load':^26s}   {'idle':^26s}")
    print(f"  {'':4s} {'':6s} {'':6s}   {heading}   {heading}")
    for line in slvt_rows:
        print(f"  {line}")

    for text in arguments.gated:
        level, path = pair(text, "--gated")
        gated, total = gated_share(level, path, arguments.gated_limit)
        print(f"gated flops, {level}: {gated} of {total} ({100 * gated / total:.2f}%)")

    heaviest = max(loads)
    if heaviest > arguments.load_limit_mw / 1e3:
        fail(f"standard-cell power at full load is up to {1e3 * heaviest:.2f} mW for the whole die, "
             f"above {arguments.load_limit_mw:g} mW")
    worst = max(shares["whole"])
    if worst > arguments.limit:
        fail(f"idle standard-cell power is up to {100 * worst:.2f}% of full load, above {100 * arguments.limit:.0f}%")
    seeds = f"{len(arguments.seed)} seed" + ("s" if len(arguments.seed) > 1 else "")
    print(f"PASS: full load at most {1e3 * heaviest:.2f} mW (limit {arguments.load_limit_mw:g} mW), "
          f"idle standard-cell power at most {100 * worst:.2f}% of full load over {seeds} "
          f"(limit {100 * arguments.limit:.0f}%), every level's flops at least "
          f"{100 * arguments.gated_limit:.0f}% gated")


if __name__ == "__main__":
    main()
