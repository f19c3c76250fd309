#!/usr/bin/env python3
# ==================================================================
# ir_sum.py  static IR drop of both levels added per rail
# ==================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def rail_drops(level, report_path, layout, recorded_as, misses):
    """Drop in percent of each supply net, from one sign-off report."""
    if not report_path.is_file():
        misses.append(f"{level}: {report_path} is missing, run the ir check of sign-off")
        return {}
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        misses.append(f"{level}: {report_path} can't be read ({error})")
        return {}

    if report.get("top") != level:
        misses.append(f"{level}: {report_path} is the report of {report.get('top')}")

    # The figures must be of the layout that is there now.
    def_file = recorded_as
    recorded = report.get("inputs", {}).get(def_file)
    if recorded is None:
        misses.append(f"{level}: {report_path} names no {def_file} among its inputs")
    elif not Path(layout).is_file():
        misses.append(f"{level}: {layout} is missing")
    elif recorded != sha256(layout):
        misses.append(f"{level}: {report_path} was made on another layout than {layout}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") in (None, "not_run", "error", "skipped"):
        misses.append(f"{level}: the ir check did not run in {report_path}")
        return {}

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if item.get("status") == "error":
            misses.append(f"{level}: the ir check ended in error ({item.get('text', '')[:160]})")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            misses.append(f"{level}: unread ir item {name}: {item.get('text')!r}")
            continue
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        misses.append(f"{level}: the ir check of {report_path} gives no drop per net")
    return drops


def design_activity(level, report_path, design, instance, misses, lines):
    """The report must be made from the design file as it is now.

    The design file names the bench instance whose activity the level's
    power and drop are taken from.
    """
    try:
        inputs = json.loads(report_path.read_text()).get("inputs", {})
        bench = json.loads(Path(design).read_text()).get("bench", {}).get("instance")
    except (OSError, ValueError) as error:
        misses.append(f"{level}: {report_path} or {design} can't be read ({error})")
        return
    recorded = inputs.get(design)
    if recorded is None:
        misses.append(f"{level}: {report_path} was not made from {design}")
    elif recorded != sha256(design):
        misses.append(f"{level}: {report_path} was made from another {design} than the one there now")
    if instance and bench != instance:
        misses.append(f"{level}: {design} takes its activity from {bench}, not from {instance}")
    lines.append(f"activity {level}: {bench} of {design}")


def block_power_mw(level, report_path, misses):
    """Power figure of a hardened block's own sign-off run."""
    try:
        figures = json.loads(report_path.read_text()).get("figures", {})
    except (OSError, ValueError) as error:
        misses.append(f"{level}: {report_path} can't be read ({error})")
        return None
    value = figures.get("power_mw")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        misses.append(f"{level}: {report_path} gives no power_mw")
        return None
    return float(value)


def drop_loads(top, report_path, block, power_mw, rails, misses, lines):
    """Each copy of the block must load the top's drop analysis with its power.

    The watts that the top's analysis gives each instance stand in its
    script for each rail. A copy that draws less than its own run's power
    leaves the top's grid with part of the real current.
    """
    folder = report_path.parent
    table = folder / "power" / "instances.tsv"
    try:
        rows = [line.split("\t") for line in table.read_text().splitlines()[1:]]
    except OSError as error:
        misses.append(f"{top}: {table} can't be read ({error})")
        return
    copies = sorted(row[0] for row in rows if len(row) > 1 and row[1] == block)
    if not copies:
        misses.append(f"{top}: {table} holds no instance of {block}")
        return
    for rail in rails:
        script = folder / "ir" / f"{rail}.tcl"
        try:
            text = script.read_text()
        except OSError as error:
            misses.append(f"{top}: {script} can't be read ({error})")
            continue
        match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
        if not match:
            misses.append(f"{top}: {script} states no instance power")
            continue
        words = re.findall(r'"([^"]*)"', match.group(1))
        watts = dict(zip(words[0::2], words[1::2]))
        for copy in copies:
            try:
                drawn = 1000 * float(watts.get(copy, "nan"))
            except ValueError:
                drawn = float("nan")
            lines.append(f"{top} {rail}: {copy} draws {drawn:.3f} mW, its own run {power_mw:.3f} mW")
            if not drawn >= 0.99 * power_mw:
                misses.append(f"{top} {rail}: {copy} draws {drawn:.3f} mW in the drop analysis, "
                              f"its own run gives {power_mw:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH", required=True)
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=PATH",
                        help="layout the report must be of (default build/LEVEL/6_final.def)")
    parser.add_argument("--recorded", action="append", default=[], metavar="LEVEL=NAME",
                        help="name of the layout among the report's inputs (default build/LEVEL/6_final.def)")
    parser.add_argument("--design", action="append", default=[], metavar="LEVEL=PATH",
                        help="design file that the level's report must be made from")
    parser.add_argument("--activity", action="append", default=[], metavar="LEVEL=INSTANCE",
                        help="bench instance that the level's design file must take its activity from")
    parser.add_argument("--block", default=None, metavar="LEVEL",
                        help="hardened block whose copies must load the other level's drop analysis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = []
    levels = {}
    layouts = dict(entry.split("=", 1) for entry in args.layout)
    recorded = dict(entry.split("=", 1) for entry in args.recorded)
    for entry in args.report:
        level, _, path = entry.partition("=")
        layout = layouts.get(level, f"build/{level}/6_final.def")
        name = recorded.get(level, f"build/{level}/6_final.def")
        levels[level] = rail_drops(level, Path(path), layout, name, misses)

    rails = sorted({rail for drops in levels.values() for rail in drops})
    lines = [f"{'rail':<6}" + "".join(f"{level:>10}" for level in levels) + f"{'sum':>10}{'limit':>10}"]
    for rail in rails:
        values = [levels[level].get(rail) for level in levels]
        if None in values:
            missing = [level for level, value in zip(levels, values) if value is None]
            misses.append(f"{rail}: no drop given at {', '.join(missing)}")
        total = sum(value for value in values if value is not None)
        cells = "".join(f"{value:>9.3f}%" if value is not None else f"{'-':>10}" for value in values)
        lines.append(f"{rail:<6}{cells}{total:>9.3f}%{LIMIT_PCT:>9.1f}%")
        if total > LIMIT_PCT:
            misses.append(f"{rail}: {total:.3f} % in all, more than {LIMIT_PCT} %")

    reports = dict(entry.split("=", 1) for entry in args.report)
    activities = dict(entry.split("=", 1) for entry in args.activity)
    for entry in args.design:
        level, _, design = entry.partition("=")
        if level not in reports:
            misses.append(f"{level}: no report given for its design file {design}")
            continue
        design_activity(level, Path(reports[level]), design, activities.get(level), misses, lines)

    if args.block:
        if args.block not in reports:
            misses.append(f"{args.block}: no report given for the block")
        else:
            power_mw = block_power_mw(args.block, Path(reports[args.block]), misses)
            for level, path in reports.items():
                if level != args.block and power_mw is not None:
                    drop_loads(level, Path(path), args.block, power_mw, rails, misses, lines)

    for level, path in reports.items():
        lines.append(f"report {level}: {path}")
    lines += [f"miss: {miss}" for miss in misses]
    lines.append(("FAIL" if misses else "PASS") + " ir sum")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL ir sum: {error}", file=sys.stderr)
        sys.exit(1)
