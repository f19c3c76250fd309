#!/usr/bin/env python3
# ==================================================================
# timing_summary.py  signed-off slack and transition of one level
# ==================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = ["SS", "FF"]
AGREE_NS = 0.0005


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise Missing(f"the report gives no figure {name}")
    return float(value)


def item(report, check, name):
    section = report.get("checks", {}).get(check)
    if not isinstance(section, dict) or section.get("status") in (None, "not_run", "error", "skipped"):
        raise Missing(f"the {check} check did not run")
    for entry in section.get("items", []):
        if entry.get("name") == name:
            return entry
    raise Missing(f"the {check} check has no item {name}")


def endpoint_slacks(folder):
    """Slack of every timed endpoint, as the sign-off timer wrote it.

    Each line reads: slack, side (max or min), check, flag, slack in ns,
    endpoint, startpoint.
    """
    table = folder / "sta.tsv"
    if not table.is_file():
        raise Missing(f"{table} is missing")
    slacks = {"max": [], "min": []}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7 or words[1] not in slacks:
            raise Missing(f"{table} line {number} is not read: {line[:80]!r}")
        try:
            value = float(words[4])
        except ValueError:
            raise Missing(f"{table} line {number} has no slack: {line[:80]!r}")
        slacks[words[1]].append((value, words[6], words[5], words[2]))
    for side, entries in slacks.items():
        if not entries:
            raise Missing(f"{table} has no {side} slack")
    return slacks


def worst_slew(report, mode, corner):
    entry = item(report, "electrical", f"slew/{mode}/{corner}")
    match = re.search(r"worst (\S+) ([0-9.eE+-]+) ns \(at most ([0-9.eE+-]+)\)", entry.get("text", ""))
    if not match:
        raise Missing(f"electrical item slew/{mode}/{corner} is not read: {entry.get('text')!r}")
    return match.group(1), 1000 * float(match.group(2)), 1000 * float(match.group(3))


def summarize(args):
    report_path = Path(args.report)
    if not report_path.is_file():
        raise Missing(f"{report_path} is missing, run the level's sign-off")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise Missing(f"{report_path} can't be read ({error})")
    if report.get("top") != args.level:
        raise Missing(f"{report_path} is the report of {report.get('top')}, not {args.level}")

    # The figures must be those of the layout that is handed off.
    recorded = report.get("inputs", {}).get(args.recorded)
    if recorded is None:
        raise Missing(f"{report_path} names no {args.recorded} among its inputs")
    if recorded != sha256(args.layout):
        raise Missing(f"{report_path} was made on another layout than {args.layout}")

    timing = report_path.parent / "timing"
    rows = []
    paths = []
    for mode in args.modes:
        for corner in CORNERS:
            slacks = endpoint_slacks(timing / mode / corner)
            row = {"mode": mode, "corner": corner}
            for analysis, side in (("setup", "max"), ("hold", "min")):
                signed = figure(report, f"{analysis}_slack_{mode}_{corner}_ns")
                worst = min(slacks[side])
                if abs(worst[0] - signed) > AGREE_NS:
                    raise Missing(f"{mode} {corner} {analysis}: the timer's endpoints give {worst[0]} ns, "
                                  f"the report {signed} ns")
                row[analysis] = 1000 * signed
                row[analysis + "_tns"] = 1000 * sum(min(0.0, entry[0]) for entry in slacks[side])
                row[analysis + "_failing"] = sum(1 for entry in slacks[side] if entry[0] < 0)
                paths.append((mode, corner, analysis, 1000 * worst[0], worst[1], worst[2], worst[3]))
            row["pin"], row["slew"], row["limit"] = worst_slew(report, mode, corner)
            rows.append(row)

    lines = [
        f"timing summary  {args.level}  revision {args.revision.upper()}",
        f"sign-off        {report_path}  (version {report.get('version')}, verdict {report.get('verdict')})",
        f"layout          {args.layout}  sha256 {recorded[:16]}",
        "",
        "Slack is in ps at each endpoint's worst check. TNS sums the negative endpoint slacks.",
        "",
        f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
        f"{'failing':>8} {'transition':>11} {'limit':>6}",
    ]
    for row in rows:
        failing = row["setup_failing"] + row["hold_failing"]
        lines.append(f"{row['mode']:<6} {row['corner']:<6} {row['setup']:>10.1f} {row['setup_tns']:>10.1f} "
                     f"{row['hold']:>10.1f} {row['hold_tns']:>10.1f} {failing:>8d} {row['slew']:>11.1f} "
                     f"{row['limit']:>6.0f}")
    lines += ["", "Worst path of each analysis:", ""]
    for mode, corner, analysis, slack, start, end, check in paths:
        lines.append(f"{mode:<6} {corner:<6} {analysis:<6} {slack:>7.1f}  {start} -> {end} ({check})")
    lines += ["", "Worst transition of each mode and corner:", ""]
    for row in rows:
        lines.append(f"{row['mode']:<6} {row['corner']:<6} {row['slew']:>7.1f}  {row['pin']}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", required=True, help="routed DEF that the run must be of")
    parser.add_argument("--recorded", required=True, help="name of that DEF among the report's inputs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = summarize(args)
    except (Missing, OSError) as error:
        print(f"FAIL timing summary {args.level}: {error}", file=sys.stderr)
        Path(args.out).unlink(missing_ok=True)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
