#!/usr/bin/env python3
# ==================================================================
# power_breakdown.py  sign-off power by group, unit and clock gate
# ==================================================================

import argparse
import gzip
import hashlib
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005

PARTITION_UNITS = [
    ("candidate banks",        r"g_lane\[\d+\]\.u_align\.g_candidate"),
    ("rest of the aligner",    r"g_lane\[\d+\]\.u_align\."),
    ("block checker",          r"g_lane\[\d+\]\.u_check\."),
    ("deskew",                 r"g_lane\[\d+\]\.u_deskew\.|u_deskew_ctrl\."),
    ("north output registers", r"(lane_|stat_|rx_locked)"),
    ("input registers",        r"(rx_word|rst_n\$|three_lane)"),
    ("spares",                 r"spare_"),
]

TOP_UNITS = [
    ("selector",               r"u_port_select\."),
    ("elastic buffers",        r"g_lane\[\d+\]\.u_elastic_lane\.|u_elastic_ctrl\."),
    ("parity regenerators",    r"g_lane\[\d+\]\.u_parity_regen\."),
    ("transmit output",        r"u_tx_out\."),
    ("pattern generators",     r"g_lane\[\d+\]\.u_ltp_gen\."),
    ("housekeeping",           r"u_config_regs\.|u_ddc_target\.|g_scdc\[\d+\]\.u_scdc_snoop\.|u_reset_sync_|u_revision_id\."),
    ("spares",                 r"spare_"),
]

LEVEL_UNITS = {"rxport": PARTITION_UNITS, "rtmr": TOP_UNITS}

REGISTER_FILES = "register files"
CLOCK_TREE = "clock tree"
PARTITIONS = "partitions"
PARTITION_FEED = "feed to the partitions"
PHYSICAL = "fill, decap and tap cells"
UNATTRIBUTED = "unattributed"


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_text(path, what):
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def close_enough(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


# ------------------------------------------------------------------
# Sign-off report and configuration
# ------------------------------------------------------------------
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def read_report(path):
    try:
        report = json.loads(read_text(path, "report"))
    except ValueError as error:
        raise Failure(f"{path} can't be read ({error})")
    figures = report.get("figures", {})
    if lost := [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]:
        raise Failure(f"{path} has no {', '.join(lost)}: the power check did not run or did not pass")
    if report.get("top") not in LEVEL_UNITS:
        raise Failure(f"{path} is the report of {report.get('top')}, which has no unit table here")
    return report


def read_config(path):
    """[power] macro_mw of a sign-off configuration and all it includes."""
    macro_mw = {}
    pending = [path]
    while pending:
        current = pending.pop()
        try:
            data = tomllib.loads(read_text(current, "sign-off configuration"))
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{current} can't be read ({error})")
        macro_mw |= data.get("power", {}).get("macro_mw", {})
        included = data.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
    return macro_mw


def partition_reports(report, folder, overrides):
    """{partition cell: its report}, each being the file that the run read."""
    found = {}
    for key, digest in report.get("inputs", {}).items():
        match = re.search(r"(?:^|/)signoff/([^/]+)/report\.json$", key)
        if not match:
            continue
        path = Path(overrides.get(match[1], folder.parent / match[1] / "report.json"))
        if not path.is_file():
            raise Failure(f"the partition report {path} is missing (the run read {key})")
        if sha256(path) != digest:
            raise Failure(f"{path} is not the partition report that the run read ({key})")
        partition = read_report(path)
        found[partition["top"]] = (path, partition)
    return found


# ------------------------------------------------------------------
# Instance table and activity
# ------------------------------------------------------------------
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path):
    lines = read_text(path, "instance table").split("\n")
    if lines[0] != HEADER:
        raise Failure(f"{path}:1: the header is not '{HEADER}'")
    if lines[-1] != "":
        raise Failure(f"{path}:{len(lines)}: the last line has no line end, so the table was cut short")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY = re.compile(r"^(foreach \{objects setter\} .*|\s+foreach object \$objects \{|\s+set name .*"
                   r"|\s+if \{\[info exists ::so::activity\(\$name\)\]\} .*|\s*\})$")


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path, "activity").splitlines(), 1):
        if match := ACTIVITY.match(line):
            try:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        elif not APPLY.match(line):
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
    return activity


def read_clocks(path):
    clocks = {}
    for source, period in re.findall(r"^CLOCK (\S+) (\S+) \d+$", read_text(path, "clock log"), re.M):
        clocks[source] = float(period) * 1e9
    if not clocks:
        raise Failure(f"{path} names no clock source")
    return clocks


def liberty_paths(power_script, folder):
    """Liberty files of the power session, moved with the sign-off folder."""
    text = read_text(power_script, "power script")
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "(.*)"$', text, re.M)
    if not listed or not here:
        raise Failure(f"{power_script} names no Liberty files")
    recorded = Path(here[1]).parent
    paths = []
    for name in re.findall(r'"([^"]+)"', listed[1]):
        path = Path(name)
        if path.is_relative_to(recorded):
            path = folder / path.relative_to(recorded)
        paths.append(path)
    return paths


# ------------------------------------------------------------------
# Liberty: pin directions, registers, clock gates
# ------------------------------------------------------------------
CELL = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
PIN = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{([^{}]*)")


def top_level(text, start):
    """The attributes of a group that starts at start, without its inner groups."""
    depth, kept, position = 0, [], start
    for match in re.finditer(r"[{}]", text[start:]):
        if depth == 0:
            kept.append(text[position:start + match.start()])
        depth += 1 if match[0] == "{" else -1
        if depth < 0:
            break
        position = start + match.end()
    return "".join(kept)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path, "Liberty file")
        starts = [(match.start(), match[1]) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            pins, clocks = {}, set()
            for match in PIN.finditer(body):
                pin, head = match[2], match[3]
                if not re.search(r"\bdirection\s*:", head):
                    head = top_level(body, match.start(3))
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", head)
                if direction:
                    pins.setdefault(re.sub(r"\[\d+\]$", "", pin), direction[1])
                if re.search(r"\bclock\s*:\s*\"?true", head):
                    clocks.add(pin)
            cells.setdefault(name, {
                "pins": pins,
                "clocks": clocks,
                "gate": "clock_gating_integrated_cell" in body,
                "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)),
            })
    return cells


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Failure(f"{where}: unparsed connection '{expression[:60]}'")
        nets = []
        for part in re.findall(rf"{IDENTIFIER}(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+", expression[1:-1]):
            nets += expand(part, widths, where)
        return nets
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", expression):
        return [None]
    match = re.fullmatch(rf"({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        raise Failure(f"{where}: unparsed connection '{expression[:60]}'")
    name = plain(match[1])
    if match[2] is not None and match[3] is not None:
        high, low = int(match[2]), int(match[3])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if match[2] is not None:
        return [f"{name}[{match[2]}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    """Ports, and each instance's cell and (pin, nets) connections, of a flat netlist."""
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    statements = text.split(";")
    ports, widths, instances = {}, {}, {}
    modules = 0
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path} holds more than one module, and a flat netlist is needed")
            continue
        if head in ("input", "output", "inout", "wire"):
            match = re.fullmatch(rf"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [plain(name.strip()) for name in match[4].split(",")]
            for name in names:
                if match[2] is not None:
                    widths[name] = (int(match[2]), int(match[3]))
                if head != "wire":
                    for net in expand(name, widths, path):
                        ports[net] = head
            continue
        if head in KEYWORDS:
            raise Failure(f"{path}: unparsed statement '{statement[:60]}'")
        match = re.fullmatch(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)", statement, re.S)
        if not match:
            raise Failure(f"{path}: unparsed statement '{statement[:60]}'")
        name = plain(match[2])
        connections = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match[3]):
            connections.append((pin, expand(expression, widths, f"{path}: {name}.{pin}")))
        instances[name] = (plain(match[1]), connections)
    if not instances:
        raise Failure(f"{path} holds no instance")
    return ports, instances


def read_def(path):
    """Ports, and each instance's cell and (pin, nets) connections, of a DEF."""
    text = read_text(path, "layout")
    sections = {}
    for section in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.M | re.S)
        if not match:
            raise Failure(f"{path} has no {section} section")
        sections[section] = [statement.strip() for statement in match[1].split(";") if statement.strip()]
    instances, ports = {}, {}
    for statement in sections["COMPONENTS"]:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Failure(f"{path}: unparsed component '{statement[:60]}'")
        instances[fields[1].replace("\\", "")] = (fields[2], [])
    for statement in sections["PINS"]:
        match = re.match(r"- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+)", statement)
        if not match:
            raise Failure(f"{path}: unparsed pin '{statement[:60]}'")
        if "+ USE POWER" not in statement and "+ USE GROUND" not in statement:
            ports[match[2].replace("\\", "")] = match[3].lower()
    for statement in sections["NETS"]:
        head = re.split(r"\s\+\s", statement, 1)[0]
        match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*$", head)
        if not match:
            raise Failure(f"{path}: unparsed net '{statement[:60]}'")
        net = match[1].replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2]):
            if instance == "PIN":
                continue
            instance = instance.replace("\\", "")
            if instance not in instances:
                raise Failure(f"{path}: the net {net} names {instance}, which is no component")
            instances[instance][1].append((re.sub(r"\[\d+\]$", "", pin), [net]))
    if not instances:
        raise Failure(f"{path} holds no instance")
    return ports, instances


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------
class Design:
    def __init__(self, ports, instances, liberty, register_file_cells, partition_cells):
        self.ports = ports
        self.instances = instances
        self.kind = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        missing = set()
        for name, (cell, connections) in instances.items():
            view = liberty.get(cell)
            if view is None:
                if connections:
                    missing.add(cell)
                self.kind[name] = "physical"
                continue
            if cell in partition_cells:
                self.kind[name] = "partition"
            elif cell in register_file_cells:
                self.kind[name] = "register file"
            elif view["gate"]:
                self.kind[name] = "gate"
            elif view["sequential"]:
                self.kind[name] = "register"
            else:
                self.kind[name] = "logic"
            for pin, nets in connections:
                direction = view["pins"].get(pin)
                if direction is None:
                    raise Failure(f"{cell} has no pin {pin} in Liberty ({name})")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin, pin in view["clocks"]))
                        self.inputs[name].append(net)
        if missing:
            raise Failure(f"no Liberty view of {', '.join(sorted(missing))}")

    def trace_clocks(self, sources):
        """Clock network cells, and the gates in front of each clocked sink."""
        network, gates_of = set(), {}
        pending = []
        for source in sources:
            if source not in self.ports:
                raise Failure(f"the clock source {source} is not a port of the netlist")
            pending.append((source, ()))
        seen = set()
        while pending:
            net, gates = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin, is_clock in self.loads.get(net, []):
                kind = self.kind[name]
                if kind == "gate":
                    if not is_clock:
                        continue
                    network.add(name)
                    pending += [(output, gates + (name,)) for output in self.outputs[name]]
                elif kind == "logic":
                    network.add(name)
                    pending += [(output, gates) for output in self.outputs[name]]
                elif is_clock:
                    gates_of.setdefault(name, gates)
        return network, gates_of


def unit_of_name(name, units):
    for unit, pattern in units:
        if re.match(pattern, name):
            return unit
    return None


def attribute(design, units, network, gates_of):
    """Unit of every instance, with the rule that gave it."""
    unit_names = [unit for unit, _ in units]
    assigned, rule = {}, {}

    # Named instances
    endpoints = []
    for name, kind in design.kind.items():
        if name in network:
            assigned[name], rule[name] = CLOCK_TREE, "clock network"
        elif kind == "partition":
            assigned[name], rule[name] = PARTITIONS, "partition"
            endpoints.append(name)
        elif kind == "register file":
            assigned[name], rule[name] = REGISTER_FILES, "register file"
            endpoints.append(name)
        elif kind in ("register", "gate"):
            assigned[name] = unit_of_name(name, units) or UNATTRIBUTED
            rule[name] = "register name"
            endpoints.append(name)
        elif name.startswith("spare_"):
            assigned[name], rule[name] = "spares", "spare cell"

    # Endpoint bits: registers by their unit, register files and
    # partitions by the unit that holds them
    bit_of = {name: index for index, name in enumerate(endpoints)}
    unit_masks = defaultdict(int)
    for name in endpoints:
        kind = design.kind[name]
        if kind == "partition":
            unit = PARTITION_FEED
        elif kind == "register file":
            unit = unit_of_name(name, units)
        else:
            unit = assigned[name]
        if unit and unit != UNATTRIBUTED:
            unit_masks[unit] |= 1 << bit_of[name]
    gated = defaultdict(int)
    for name, gates in gates_of.items():
        if name in bit_of:
            for gate in gates:
                gated[gate] |= 1 << bit_of[name]

    def forward(name):
        children, direct = [], 0
        for net in design.outputs[name]:
            for load, pin, is_clock in design.loads.get(net, []):
                if load in network:
                    if design.kind[load] == "gate" and not is_clock:
                        direct |= gated.get(load, 0)
                elif load in bit_of:
                    if not is_clock:
                        direct |= 1 << bit_of[load]
                elif design.kind[load] == "logic":
                    children.append(load)
        return children, direct

    def backward(name):
        children, direct = [], 0
        for net in design.inputs[name]:
            source = design.drivers.get(net, (None,))[0]
            if source in bit_of:
                direct |= 1 << bit_of[source]
            elif source is not None and source not in network and design.kind[source] == "logic":
                children.append(source)
        return children, direct

    def cone(start, step, cache):
        """Endpoint mask of a cell's cone, memoized and without recursion."""
        stack, on_path = [start], set()
        while stack:
            name = stack[-1]
            if name in cache:
                stack.pop()
                continue
            children, direct = step(name)
            if name not in on_path:
                on_path.add(name)
                stack += [child for child in children if child not in cache and child not in on_path]
                continue
            for child in children:
                direct |= cache.get(child, 0)
            cache[name] = direct
            on_path.discard(name)
            stack.pop()
        return cache[start]

    forward_cache, backward_cache = {}, {}

    def majority(mask):
        counts = [(bin(mask & unit_masks[unit]).count("1"), -order, unit)
                  for order, unit in enumerate(unit_names + [PARTITION_FEED])]
        best = max(counts)
        return best[2] if best[0] else None

    for name, kind in design.kind.items():
        if name in assigned or kind != "logic":
            continue
        unit = majority(cone(name, forward, forward_cache))
        if unit:
            assigned[name], rule[name] = unit, "forward cone"
            continue
        unit = majority(cone(name, backward, backward_cache))
        if unit:
            assigned[name], rule[name] = unit, "backward cone"
        else:
            assigned[name], rule[name] = UNATTRIBUTED, "no register in either cone"
    return assigned, rule


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def table(heading, rows, aligns):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return " ".join(cells).rstrip()
    return "\n".join([rule, line(heading), rule] + [line(row) for row in rows] + [rule])


def total_row(rows, label, columns):
    return [label] + [f"{sum(float(row[column]) for row in rows):.3f}" if column in columns else "" for column in range(1, len(rows[0]))]


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def breakdown(arguments):
    folder = Path(arguments.folder)
    report_path = Path(arguments.report or folder / "report.json")
    report = read_report(report_path)
    level, name = report["top"], report.get("name", "")
    figures = report["figures"]
    units = LEVEL_UNITS[level]

    config = Path(arguments.config or f"signoff/{name}.toml")
    macro_mw = read_config(config)
    overrides = dict(item.split("=", 1) for item in arguments.partition_report)
    partitions = partition_reports(report, folder, overrides)
    if level == "rtmr" and not partitions:
        raise Failure(f"{report_path} names no partition report among its inputs")

    # A top's run of the power check alone counts each partition at
    # nothing, so its figure is the top's own logic and fixed files.
    counted = 0.0 if arguments.partitions_uncounted else 1.0
    if arguments.partitions_uncounted and not partitions:
        raise Failure(f"{report_path} is not a top's run, so it has no partitions to leave out")

    instances = read_instances(Path(arguments.instances or folder / "power" / "instances.tsv"))
    activity = read_activity(Path(arguments.activity or folder / "activity" / "activity.tcl"))
    clocks = read_clocks(Path(arguments.clocks or folder / "power" / "clocks.log"))
    liberty = read_liberty([Path(path) for path in arguments.liberty] or liberty_paths(folder / "power" / "power.tcl", folder))
    netlist_path = Path(arguments.layout or folder / "layout" / "final.def")
    ports, netlist = (read_netlist if netlist_path.suffix == ".v" else read_def)(netlist_path)
    if netlist_path.suffix == ".v":
        netlist |= {instance: (row[0], []) for instance, row in instances.items()
                    if instance not in netlist and row[0] not in liberty}

    if netlist.keys() != instances.keys():
        extra, lost = sorted(netlist.keys() - instances.keys()), sorted(instances.keys() - netlist.keys())
        raise Failure(f"{netlist_path} and the instance table differ: {len(extra)} instances only in the layout"
                      f" ({', '.join(extra[:3])}) and {len(lost)} only in the table ({', '.join(lost[:3])})")
    for instance, (cell, _) in netlist.items():
        if instances[instance][0] != cell:
            raise Failure(f"{instance} is {cell} in the netlist and {instances[instance][0]} in the instance table")

    register_file_cells = {cell for cell in macro_mw if any(view[0] == cell for view in instances.values())}
    if missing := sorted(set(macro_mw) - register_file_cells):
        raise Failure(f"{config} gives a fixed figure to {', '.join(missing)}, which the layout does not place")
    partition_cells = set(partitions)
    design = Design(ports, netlist, liberty, register_file_cells, partition_cells)
    network, gates_of = design.trace_clocks(clocks)
    assigned, rule = attribute(design, units, network, gates_of)

    # Groups
    groups = {"clock network": [0.0] * 4, "registers": [0.0] * 4, "combinational logic": [0.0] * 4,
              REGISTER_FILES: [0.0] * 4, PARTITIONS: [0.0] * 4}
    counts = defaultdict(int)
    for instance, (cell, internal, switching, leakage) in instances.items():
        kind = design.kind[instance]
        if instance in network:
            group = "clock network"
        elif kind in ("register", "gate"):
            group = "registers"
        elif kind == "register file":
            group = REGISTER_FILES
        elif kind == "partition":
            group = PARTITIONS
        else:
            group = "combinational logic"
        counts[group] += 1
        parts = groups[group]
        parts[0] += internal
        parts[1] += switching
        parts[2] += leakage
        if kind == "register file":
            parts[3] += macro_mw[cell] / 1e3
        elif kind == "partition":
            parts[3] += counted * partitions[cell][1]["figures"]["power_mw"] / 1e3

    sums = [sum(parts[index] for parts in groups.values()) for index in range(4)]
    total = sum(sums)
    compared = [
        ("total", total, figures["power_mw"]),
        ("internal", sums[0], figures["internal_power_mw"]),
        ("switching", sums[1], figures["switching_power_mw"]),
        ("leakage", sums[2], figures["leakage_power_mw"]),
        ("clock network", sum(groups["clock network"]), figures["clock_power_mw"]),
        ("registers", sum(groups["registers"]), figures["sequential_power_mw"]),
        ("combinational logic", sum(groups["combinational logic"]), figures["combinational_power_mw"]),
        ("register files and partitions", sum(groups[REGISTER_FILES]) + sum(groups[PARTITIONS]), figures["macro_power_mw"]),
    ]
    misses = [f"{label} {value * 1e3:.4f} mW against {reference:.4f} mW in {report_path}"
              for label, value, reference in compared if not close_enough(value * 1e3, reference)]

    # Units
    unit_order = [unit for unit, _ in units] + [REGISTER_FILES, CLOCK_TREE]
    if level == "rtmr":
        unit_order.append(PARTITION_FEED)
    unit_order += [PHYSICAL, UNATTRIBUTED]
    unit_power, unit_registers, unit_cells = defaultdict(float), defaultdict(int), defaultdict(int)
    rule_power, rule_cells = defaultdict(float), defaultdict(int)
    partition_power = 0.0
    for instance, (cell, internal, switching, leakage) in instances.items():
        unit = assigned.get(instance)
        watts = internal + switching + leakage
        if design.kind[instance] == "register file":
            watts += macro_mw[cell] / 1e3
        if unit == PARTITIONS:
            partition_power += watts + counted * partitions[cell][1]["figures"]["power_mw"] / 1e3
            continue
        if unit is None:
            unit = PHYSICAL if design.kind[instance] == "physical" else UNATTRIBUTED
        unit_power[unit] += watts
        unit_cells[unit] += 1
        if design.kind[instance] in ("register", "gate") and instance not in network:
            unit_registers[unit] += 1
        if design.kind[instance] == "logic" and instance not in network:
            rule_power[rule[instance]] += watts
            rule_cells[rule[instance]] += 1
    unit_total = sum(unit_power.values()) + partition_power
    if not close_enough(unit_total * 1e3, figures["power_mw"]):
        misses.append(f"units add up to {unit_total * 1e3:.4f} mW against {figures['power_mw']:.4f} mW")
    if misses:
        raise Failure("the breakdown does not match the sign-off figures: " + "; ".join(misses))

    # Clock gates
    clocked = [instance for instance, kind in design.kind.items() if kind == "register" and instance in gates_of]
    unclocked = [instance for instance, kind in design.kind.items() if kind == "register" and instance not in gates_of]
    behind = [instance for instance in clocked if gates_of[instance]]
    behind_power = sum(sum(instances[instance][1:]) for instance in behind)
    register_power = sum(sum(instances[instance][1:]) for instance in clocked + unclocked)
    gate_rows = []
    for gate in sorted(instance for instance, kind in design.kind.items() if kind == "gate"):
        registers = sum(1 for instance in behind if gate in gates_of[instance] and design.kind[instance] == "register")
        files = sum(1 for instance, gates in gates_of.items() if gate in gates and design.kind[instance] == "register file")
        enable, clock_in, clock_out = (activity.get(f"{gate}.{pin}") for pin in ("ENA", "CLK", "GCLK"))
        if enable is None or clock_in is None or clock_out is None:
            raise Failure(f"the activity has no ENA, CLK or GCLK of the clock gate {gate}")
        passed = clock_out[0] / clock_in[0] * 100 if clock_in[0] else 0.0
        gate_rows.append([gate, str(registers), str(files), f"{enable[1] * 100:.2f}",
                          f"{enable[0] / clock_in[0] * 2e3:.2f}" if clock_in[0] else "0.00", f"{passed:.2f}"])

    # Output
    out = []
    label = f", {arguments.label}" if arguments.label else ""
    out.append(f".. Made by scripts/power_breakdown.py from the sign-off run {name}{label} "
               f"(report.json sha256 {sha256(report_path)[:12]}, verdict {report.get('verdict')}).")
    out.append("")
    title = f"Power of {name}"
    out += ["=" * len(title), title, "=" * len(title), ""]
    total_item = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                       if item.get("name") == "total"), f"{figures['power_mw']:.4g} mW")
    out.append(f"The power check of sign-off gave {total_item}. The instance table holds {len(instances)} "
               f"instances of the layout's netlist ({netlist_path.name}), and every sum below agrees with the "
               f"report within {TOLERANCE * 100:.1f}%.")
    out.append("")

    out += ["1 Groups", "========", ""]
    out.append("The power of each group of cells is listed in the following table. Fixed is the figure that "
               "sign-off adds to each register file from the configuration"
               + (" and to each partition from the partition's own run" if partitions and counted else "") + "."
               + (" The run counted each partition at 0 mW." if partitions and not counted else ""))
    out.append("")
    rows = []
    for group, parts in groups.items():
        if not counts[group]:
            continue
        rows.append([group, str(counts[group])] + [milliwatts(part) for part in parts] + [milliwatts(sum(parts))])
    rows.append(["total", str(len(instances))] + [milliwatts(part) for part in sums] + [milliwatts(total)])
    out.append(table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Fixed (mW)", "Total (mW)"],
                     rows, "lrrrrrr"))
    out.append("")
    out.append("The sign-off figures that these sums were compared with are listed in the following table.")
    out.append("")
    out.append(table(["Figure", "Here (mW)", "Sign-off (mW)"],
                     [[label, f"{value * 1e3:.3f}", f"{reference:.3f}"] for label, value, reference in compared], "lrr"))
    out.append("")

    out += ["2 Units", "=======", ""]
    out.append("A register, register file or clock gate counts with the unit its name belongs to, and a clock "
               "buffer, inverter or gate with the clock tree. A combinational cell counts with the unit that holds "
               "most of the registers its output cone reaches, tracing forward through combinational cells"
               + (", where a partition pin counts for the feed to the partitions" if level == "rtmr" else "")
               + ". Where that cone reaches no register, the cone behind the cell decides, and a cell with "
               "neither is unattributed. Each unit's power is listed in the following table.")
    out.append("")
    rows = []
    for unit in unit_order:
        if unit in (UNATTRIBUTED,) or unit_cells[unit]:
            rows.append([unit, str(unit_registers[unit]), str(unit_cells[unit]),
                         milliwatts(unit_power[unit]), f"{unit_power[unit] / unit_total * 100:.1f}"])
    if partitions:
        copies = sum(1 for kind in design.kind.values() if kind == "partition")
        each = counted * sum(part[1]['figures']['power_mw'] for part in partitions.values()) / len(partitions)
        rows.append([f"{PARTITIONS} ({copies} x {each:.3f} mW)",
                     "", str(copies), milliwatts(partition_power), f"{partition_power / unit_total * 100:.1f}"])
    rows.append(["total", str(sum(unit_registers.values())), str(sum(unit_cells.values()) + (copies if partitions else 0)),
                 milliwatts(unit_total), "100.0"])
    out.append(table(["Unit", "Registers", "Cells", "Power (mW)", "Share (%)"], rows, "lrrrr"))
    out.append("")
    out.append("The combinational cells were placed by the rules in the following table.")
    out.append("")
    rows = [[rule_name, str(rule_cells[rule_name]), milliwatts(rule_power[rule_name])]
            for rule_name in ("forward cone", "backward cone", "no register in either cone")
            if rule_cells[rule_name] or rule_name == "no register in either cone"]
    out.append(table(["Rule", "Cells", "Power (mW)"], rows, "lrr"))
    out.append("")

    out += ["3 Clock Gates", "=============", ""]
    share = len(behind) / len(clocked) * 100 if clocked else 0.0
    out.append(f"Of the {len(clocked)} clocked registers, {len(behind)} ({share:.1f}%) are behind a clock gate, "
               f"and they draw {behind_power * 1e3:.3f} mW of the registers' {register_power * 1e3:.3f} mW. "
               f"{len(unclocked)} registers have no clock (spare flops with the clock pin tied), and a register "
               f"behind two gates counts with each in the table below.")
    out.append("")
    if gate_rows:
        out.append("Each gate is listed in the following table, from the pin activity of the sign-off run. "
                   "The enable duty is the ENA pin's static probability, the enable toggles are its toggle rate per "
                   "thousand cycles of the gate's clock, and the clock passed is the rate of GCLK over that of CLK.")
        out.append("")
        out.append(table(["Gate", "Registers", "Files", "Enable duty (%)", "Enable toggles", "Clock passed (%)"],
                         gate_rows, "lrrrrr"))
    else:
        out.append("The layout has no clock gate.")
    out.append("")

    if level == "rtmr":
        copies = sum(1 for kind in design.kind.values() if kind == "partition")
        files = sum(1 for kind in design.kind.values() if kind == "register file")
        figure = {cell: counted * part[1]["figures"]["power_mw"] for cell, part in partitions.items()}
        fixed = sum(macro_mw[instances[instance][0]] for instance, kind in design.kind.items() if kind == "register file")
        own = figures["power_mw"] - sum(figure[instances[instance][0]] for instance, kind in design.kind.items()
                                        if kind == "partition") - fixed
        out += ["4 Own Logic", "===========", ""]
        if counted:
            out.append(f"The top's own logic is its power less {copies} times the partition's figure and less the "
                       f"fixed figure of its {files} register files.")
        else:
            out.append(f"The top's own logic is its power less the fixed figure of its {files} register files, "
                       f"since the run counted no partition.")
        out.append("")
        rows = [["top", f"{figures['power_mw']:.3f}"]]
        rows += [[f"{copies} x {cell} (run {part['name']}, {figure[cell]:.3f} mW)" if counted
                  else f"{copies} x {cell} (run {part['name']}, not counted)", f"-{copies * figure[cell]:.3f}"]
                 for cell, (_, part) in partitions.items()]
        rows += [[f"{files} register files, fixed", f"-{fixed:.3f}"], ["own logic", f"{own:.3f}"]]
        out.append(table(["Item", "Power (mW)"], rows, "lr"))
        out.append("")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of one sign-off run")
    parser.add_argument("folder", help="sign-off folder, such as build/signoff/rxport_c")
    parser.add_argument("--report")
    parser.add_argument("--instances")
    parser.add_argument("--activity")
    parser.add_argument("--clocks")
    parser.add_argument("--layout", help="DEF or flat netlist of the layout that was judged")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--config", help="sign-off configuration, signoff/NAME.toml by default")
    parser.add_argument("--partition-report", action="append", default=[], metavar="RUN=REPORT",
                        help="report of a partition's run, in place of the one beside the folder")
    parser.add_argument("--partitions-uncounted", action="store_true",
                        help="the top's run counted each partition at 0 mW, as a run of the power check alone does")
    parser.add_argument("--label", help="name of the run, for the first line")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()
    try:
        text = breakdown(arguments)
    except Failure as failure:
        print(f"FAIL power breakdown: {failure}", file=sys.stderr)
        return 1
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    print(f"PASS power breakdown of {arguments.folder}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
