#!/usr/bin/env python3
# ==================================================================
# power_own.py  own-logic power of the top against its goal
# ==================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

PARTITIONS = 4
ELASTIC_FILES = 4
ELASTIC_FILE = "fakeregfile_64x64"


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def whole_run(path, level, misses):
    """power_mw of a whole sign-off run of the level, or None."""
    if not path.is_file():
        misses.append(f"{path} is missing")
        return None
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        misses.append(f"{path} can't be read ({error})")
        return None
    if report.get("top") != level:
        misses.append(f"{path} is the report of {report.get('top')}, not of {level}")
    if report.get("verdict") in (None, "PARTIAL", "ERROR") or report.get("not_run", ["?"]):
        left = ", ".join(report.get("not_run") or []) or "none listed"
        misses.append(f"{path} is not from a whole run (verdict {report.get('verdict')}, checks not run: {left})")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        misses.append(f"{path} has no power_mw")
        return None
    return power


def goal_max(limits, figure):
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return goal["max"]
    return None


def main():
    parser = argparse.ArgumentParser(description="Own-logic power of the top, from the sign-off reports of both levels")
    parser.add_argument("--partition", required=True, help="report.json of the partition's whole run")
    parser.add_argument("--top", required=True, help="report.json of the top's whole run")
    parser.add_argument("--limits", required=True, help="limits of the top, with power.macro_mw and the power goal")
    parser.add_argument("--partition-limits", required=True, help="limits of the partition, with its power goal")
    arguments = parser.parse_args()
    misses = []

    partition_path, top_path = Path(arguments.partition), Path(arguments.top)
    partition = whole_run(partition_path, "rxport", misses)
    top = whole_run(top_path, "rtmr", misses)

    # The top must count the partition with this very report.
    if partition is not None and top is not None:
        inputs = json.loads(top_path.read_text()).get("inputs", {})
        read = {digest for key, digest in inputs.items() if re.search(r"(?:^|/)signoff/[^/]+/report\.json$", key)}
        if sha256(partition_path) not in read:
            misses.append(f"{top_path} was not made over the partition report {partition_path}")

    limits, partition_limits = {}, {}
    for path, target in ((Path(arguments.limits), limits), (Path(arguments.partition_limits), partition_limits)):
        try:
            target |= tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            misses.append(f"{path} can't be read ({error})")
    file_mw = limits.get("power", {}).get("macro_mw", {}).get(ELASTIC_FILE) if limits else None
    if limits and not isinstance(file_mw, (int, float)):
        misses.append(f"{arguments.limits} gives no power.macro_mw.{ELASTIC_FILE}")

    # The own-logic bar is what the two power goals leave to the top.
    top_goal, partition_goal = goal_max(limits, "power_mw"), goal_max(partition_limits, "power_mw")
    if limits and top_goal is None:
        misses.append(f"{arguments.limits} has no power_mw goal")
    if partition_limits and partition_goal is None:
        misses.append(f"{arguments.partition_limits} has no power_mw goal")

    if misses:
        for miss in misses:
            print(f"miss: {miss}")
        print("FAIL check-power-d: the figures can't be compared")
        return 1

    fixed = ELASTIC_FILES * file_mw
    own = top - PARTITIONS * partition - fixed
    bar = round(top_goal - PARTITIONS * partition_goal - fixed, 3)
    print(f"partition       {partition:9.3f} mW  {partition_path}")
    print(f"top             {top:9.3f} mW  {top_path}")
    print(f"register files  {fixed:9.3f} mW  {ELASTIC_FILES} x {file_mw} mW of {ELASTIC_FILE}")
    print(f"own logic       {own:9.3f} mW  = {top:.3f} - {PARTITIONS} x {partition:.3f} - {fixed:.3f}")
    print(f"bar             {bar:9.3f} mW  = {top_goal} - {PARTITIONS} x {partition_goal} - {fixed:.3f}")
    if own > bar:
        print(f"FAIL check-power-d: own logic {own:.2f} mW, at most {bar:.2f} mW")
        return 1
    print(f"PASS check-power-d: own logic {own:.2f} mW, at most {bar:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
