#!/usr/bin/env python3
# ==================================================================
# power_steps.py  revision D's power, one layout a step
# ==================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

PARTITIONS = 4
ELASTIC_FILE = "fakeregfile_64x64"
GROUPS = ["clock network", "registers", "combinational logic", "register files"]
SKIPPED_UNITS = {"fill, decap and tap cells", "unattributed", "spares", "total"}


class Failure(Exception):
    pass


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_text(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text()


# ------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------

def power_run(path, level):
    """power_mw of a sign-off run whose power check passed."""
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Failure(f"{path} can't be read ({error})")
    if report.get("top") != level:
        raise Failure(f"{path} is the report of {report.get('top')}, not of {level}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise Failure(f"{path}: the power check did not pass ({status})")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Failure(f"{path} has no power_mw")
    return report, power


def worst_slew(path, level):
    """Worst transition at SS in the functional mode, its pin and limit, in ps."""
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Failure(f"{path} can't be read ({error})")
    if report.get("top") != level:
        raise Failure(f"{path} is the report of {report.get('top')}, not of {level}")
    check = report.get("checks", {}).get("electrical", {})
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: the electrical check did not run ({check.get('status')})")
    item = next((item for item in check.get("items", []) if item.get("name") == "slew/func/SS"), None)
    if item is None:
        raise Failure(f"{path} has no item slew/func/SS")
    match = re.search(r"worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)", item.get("text", ""))
    if not match:
        raise Failure(f"{path}: slew/func/SS can't be read ({item.get('text')})")
    return 1000.0 * float(match[2]), match[1], 1000.0 * float(match[3]), item.get("status")


# ------------------------------------------------------------------
# Breakdown tables
# ------------------------------------------------------------------

def simple_table(text, first_heading, path):
    """Rows of the first reStructuredText simple table whose heading starts so."""
    lines = text.splitlines()
    for index in range(len(lines) - 2):
        rule = lines[index]
        if not re.fullmatch(r"=+( +=+)*", rule) or not lines[index + 1].startswith(first_heading):
            continue
        spans = [match.span() for match in re.finditer(r"=+", rule)]
        rows = []
        for line in lines[index + 3:]:
            if line == rule:
                return rows
            cells = [line[start:spans[number + 1][0] if number + 1 < len(spans) else None].strip()
                     for number, (start, _) in enumerate(spans)]
            rows.append(cells)
        raise Failure(f"{path}: the table of {first_heading} has no end")
    raise Failure(f"{path} has no table of {first_heading}")


def breakdown(path, report_path):
    text = read_text(path)
    made = re.search(r"report\.json sha256 ([0-9a-f]{12})", text.splitlines()[0] if text else "")
    if not made or made[1] != sha256(report_path)[:12]:
        raise Failure(f"{path} was not made from {report_path}")
    groups = {row[0]: [float(value) for value in row[1:]] for row in simple_table(text, "Group ", path)}
    units = {}
    for row in simple_table(text, "Unit ", path):
        if row[0].startswith("partitions"):
            continue
        units[row[0]] = (int(row[2]), float(row[3]))
    if missing := [group for group in GROUPS if group not in groups]:
        raise Failure(f"{path} has no group {', '.join(missing)}")
    if "clock tree" not in units:
        raise Failure(f"{path} has no clock tree unit")
    return groups, units


# ------------------------------------------------------------------
# Layout logs and figures
# ------------------------------------------------------------------

def tree_buffers(path):
    found = re.findall(r"CTS-0018\]\s+Created (\d+) clock buffers", read_text(path))
    if not found:
        raise Failure(f"{path} names no buffer count of the tree builder")
    return sum(int(count) for count in found)


def stage_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        parts = line.split()
        if len(parts) >= 2:
            figures[parts[0]] = parts[1]
    for name in ("setup_wns_ss", "hold_wns_ff"):
        if name not in figures:
            raise Failure(f"{path} has no {name}")
    return float(figures["setup_wns_ss"]), float(figures["hold_wns_ff"])


# ------------------------------------------------------------------
# One step
# ------------------------------------------------------------------

def read_step(build, file_mw):
    step = {}
    partition_path = build / "signoff" / "rxport_d" / "report.json"
    top_path = build / "signoff" / "rtmr_d" / "report.json"
    _, step["partition"] = power_run(partition_path, "rxport")
    top_report, step["top"] = power_run(top_path, "rtmr")

    # The top must have counted this very partition run.
    read = {digest for key, digest in top_report.get("inputs", {}).items()
            if re.search(r"(?:^|/)signoff/[^/]+/report\.json$", key)}
    if sha256(partition_path) not in read:
        raise Failure(f"{top_path} was not made over {partition_path}")

    for level, report_path in (("rxport_d", partition_path), ("rtmr_d", top_path)):
        groups, units = breakdown(build / "power" / f"{level}.rst", report_path)
        step[level] = {
            "groups": groups,
            "units": units,
            "buffers": tree_buffers(build / level / "4_cts.log"),
            "timing": stage_figures(build / level / "6_final.rpt"),
            "slew": worst_slew(build / "signoff_electrical" / level / "report.json", level.removesuffix("_d")),
        }

    # The top's run counts each partition at what its breakdown's group
    # of partitions holds (nothing, in a run of the power check alone).
    step["fixed"] = file_mw * PARTITIONS
    if "partitions" not in step["rtmr_d"]["groups"]:
        raise Failure(f"{build}: the top's breakdown has no group of partitions")
    step["counted"] = step["rtmr_d"]["groups"]["partitions"][-1]
    step["own"] = step["top"] - step["counted"] - step["fixed"]
    parts = step["rtmr_d"]["groups"]
    own = sum(parts[group][-1] for group in GROUPS) - step["fixed"]
    if abs(own - step["own"]) > 0.005 * step["own"]:
        raise Failure(f"{build}: own logic {step['own']:.3f} mW from the report, {own:.3f} mW from the breakdown's groups")
    return step


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def table(heading, rows, left=1):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column < left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()
    return "\n".join([rule, line(heading), rule] + [line(row) for row in rows] + [rule])


def signed(value):
    return f"{value:+.3f}"


def write(steps, names, descriptions):
    out = []

    # The record's first section, on how the runs were made, is written
    # by hand, so these sections start at 2.
    out += ["2 Steps", "=======", ""]
    out.append("The steps are listed in the following table.")
    out.append("")
    out.append(table(["Step", "Change over the step before"], [[name, text] for name, text in zip(names, descriptions)], left=2))
    out.append("")

    # Power and gain
    out += ["3 Power", "=======", ""]
    rows = []
    for index, (name, step) in enumerate(zip(names, steps)):
        before = steps[index - 1] if index else None
        rows.append([name, f"{step['partition']:.3f}", signed(step["partition"] - before["partition"]) if before else "",
                     f"{step['top']:.3f}", signed(step["top"] - before["top"]) if before else "",
                     f"{step['own']:.3f}", signed(step["own"] - before["own"]) if before else ""])
    counted = sorted({f"{step['counted']:.3f}" for step in steps})
    out.append("The routed power of each step and its change over the step before are listed in the "
               "following table. The own logic is the top's figure less the partitions that its run counted "
               f"({' or '.join(counted)} mW) and less {steps[0]['fixed']:.1f} mW for the four 64x64 files' fixed figure.")
    out.append("")
    out.append(table(["Step", "rxport_d (mW)", "Change", "rtmr_d (mW)", "Change", "Own logic (mW)", "Change"], rows))
    out.append("")

    # Groups
    for level, what, text in (("rxport_d", "partition", "The register files include their fixed 1.5 mW each."),
                              ("rtmr_d", "top's own logic", "The register files are their Liberty part alone.")):
        rows = []
        for group in GROUPS:
            values = []
            for step in steps:
                value = step[level]["groups"][group][-1]
                if level == "rtmr_d" and group == "register files":
                    value -= step["fixed"]
                values.append(f"{value:.3f}")
            rows.append([group] + values)
        totals = [step["partition"] if level == "rxport_d" else step["own"] for step in steps]
        rows.append(["total"] + [f"{value:.3f}" for value in totals])
        out.append(f"The groups of the {what} are listed in the following table, in mW. {text}")
        out.append("")
        out.append(table(["Group"] + names, rows))
        out.append("")

    # Units
    out += ["4 Units", "=======", ""]
    for level, what in (("rxport_d", "partition"), ("rtmr_d", "top")):
        units = [unit for unit in steps[0][level]["units"] if unit not in SKIPPED_UNITS]
        for step in steps:
            if list(unit for unit in step[level]["units"] if unit not in SKIPPED_UNITS) != units:
                raise Failure(f"the units of {level} differ between steps")
        rows = [[unit] + [f"{step[level]['units'][unit][1]:.3f}" for step in steps] for unit in units]
        out.append(f"The units of the {what} are listed in the following table, in mW.")
        out.append("")
        out.append(table(["Unit"] + names, rows))
        out.append("")

    # Clock tree
    out += ["5 Clock Trees", "=============", ""]
    rows = []
    for level in ("rxport_d", "rtmr_d"):
        rows.append([f"{level}, buffers built"] + [str(step[level]["buffers"]) for step in steps])
        rows.append([f"{level}, tree cells"] + [str(step[level]["units"]["clock tree"][0]) for step in steps])
        rows.append([f"{level}, tree (mW)"] + [f"{step[level]['units']['clock tree'][1]:.3f}" for step in steps])
        share = [100 * step[level]["units"]["clock tree"][1] / (step["partition"] if level == "rxport_d" else step["own"])
                 for step in steps]
        rows.append([f"{level}, share (%)"] + [f"{value:.1f}" for value in share])
    out.append("The clock trees are listed in the following table. Buffers built is the tree builder's count, "
               "and tree cells are the clock buffers, inverters and gates of the final layout. The share is of "
               "the partition's power and of the top's own logic.")
    out.append("")
    out.append(table(["Clock tree"] + names, rows))
    out.append("")

    # Timing
    out += ["6 Timing", "========", ""]
    rows = []
    for level in ("rxport_d", "rtmr_d"):
        rows.append([f"{level}, setup SS (ps)"] + [f"{step[level]['timing'][0]:+.1f}" for step in steps])
        rows.append([f"{level}, hold FF (ps)"] + [f"{step[level]['timing'][1]:+.1f}" for step in steps])
        rows.append([f"{level}, transition SS (ps)"] + [f"{step[level]['slew'][0]:.1f}" for step in steps])
    out.append("The timing of the final layouts is listed in the following table. Setup at SS and hold at FF "
               "are the flow's final figures, and the worst transition at SS in the functional mode is that of "
               "sign-off's electrical check.")
    out.append("")
    out.append(table(["Figure"] + names, rows))
    out.append("")

    rows = []
    for name, step in zip(names, steps):
        for level in ("rxport_d", "rtmr_d"):
            slew, pin, limit, status = step[level]["slew"]
            rows.append([name, level, pin, f"{slew:.1f}", f"{limit:.1f}", status])
    out.append("The pin of each worst transition is listed in the following table.")
    out.append("")
    out.append(table(["Step", "Level", "Pin", "Transition (ps)", "Limit (ps)", "Check"], rows, left=3))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of revision D's steps from their routed layouts")
    parser.add_argument("--step", nargs=3, action="append", required=True, metavar=("NAME", "BUILD", "CHANGE"),
                        help="a step's name, build folder and change over the step before, in order")
    parser.add_argument("--limits", default="signoff/rtmr_d.limits.toml", help="limits of the top, with power.macro_mw")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        limits = tomllib.loads(read_text(Path(arguments.limits)))
        file_mw = limits.get("power", {}).get("macro_mw", {}).get(ELASTIC_FILE)
        if not isinstance(file_mw, (int, float)):
            raise Failure(f"{arguments.limits} gives no power.macro_mw.{ELASTIC_FILE}")
        steps = [read_step(Path(build), file_mw) for _, build, _ in arguments.step]
        text = write(steps, [name for name, _, _ in arguments.step], [change for _, _, change in arguments.step])
    except (Failure, tomllib.TOMLDecodeError, ValueError, KeyError) as error:
        print(f"FAIL power steps: {error}", file=sys.stderr)
        return 1
    Path(arguments.output).write_text(text)
    print(f"PASS power steps: {len(steps)} steps written to {arguments.output}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
