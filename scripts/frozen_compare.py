#!/usr/bin/env python3
# ==================================================================
# frozen_compare.py  power grid and macro places against the start
# ==================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

SEGMENT_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"}


class DefError(Exception):
    pass


# ------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------

def section(lines, name):
    """Lines of one DEF section, without its header and END line."""
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] == name and len(words) >= 2:
            start = index
            count = int(words[1])
        elif start is not None and words[:2] == ["END", name]:
            return count, lines[start + 1:index]
    raise DefError(f"no complete {name} section")


def statements(body):
    """The ';'-ended statements of a section, each as a token list."""
    text = " ".join(body)
    found = []
    for statement in text.split(";"):
        words = statement.split()
        if words:
            if words[0] != "-":
                raise DefError(f"unread text '{' '.join(words[:6])}'")
            found.append(words[1:])
    return found


def expand_points(words):
    """Points in a segment with '*' resolved to the point before."""
    result = []
    previous = None
    index = 0
    while index < len(words):
        if words[index] != "(":
            result.append(words[index])
            index += 1
            continue
        close = words.index(")", index)
        values = words[index + 1:close]
        if previous is not None:
            values = [previous[axis] if value == "*" else value for axis, value in enumerate(values[:2])] + values[2:]
        if "*" in values[:2]:
            raise DefError("a '*' point with no point before it")
        previous = values
        result.append("(" + " ".join(values) + ")")
        index = close + 1
    return tuple(result)


def special_nets(lines):
    count, body = section(lines, "SPECIALNETS")
    nets = {}
    for words in statements(body):
        name = words[0]
        head = []
        segments = Counter()
        kind = None
        current = None
        for index, word in enumerate(words[1:], start=1):
            if word == "NEW" or (word in SEGMENT_STARTS and words[index - 1] == "+"):
                if current is not None:
                    segments[expand_points(current)] += 1
                if word != "NEW":
                    kind = word
                elif kind is None:
                    raise DefError(f"special net {name} has NEW before any wiring")
                current = [kind]
            elif word == "+":
                continue
            elif current is None:
                head.append(word)
            else:
                current.append(word)
        if current is not None:
            segments[expand_points(current)] += 1
        nets[name] = (tuple(head), segments)
    if len(nets) != count:
        raise DefError(f"SPECIALNETS declares {count} nets and holds {len(nets)}")
    return nets


def via_definitions(lines):
    try:
        _, body = section(lines, "VIAS")
    except DefError:
        return {}
    return {words[0]: tuple(words[1:]) for words in statements(body)}


def components(lines, patterns):
    count, body = section(lines, "COMPONENTS")
    found = {}
    total = 0
    for words in statements(body):
        total += 1
        name, master = words[0], words[1]
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            continue
        place = None
        for index, word in enumerate(words):
            if word in {"PLACED", "FIXED", "COVER"} and index + 5 < len(words) and words[index + 1] == "(":
                place = (word, words[index + 2], words[index + 3], words[index + 5])
        if place is None:
            raise DefError(f"component {name} has no place")
        found[name] = (master,) + place
    if total != count:
        raise DefError(f"COMPONENTS declares {count} and holds {total}")
    return found


def read_def(path):
    with open(path) as handle:
        return handle.read().splitlines()


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(start_path, final_path, patterns, limit):
    start = read_def(start_path)
    final = read_def(final_path)
    faults = []

    start_nets = special_nets(start)
    final_nets = special_nets(final)
    shapes = sum(sum(segments.values()) for _, segments in start_nets.values())
    if shapes == 0:
        raise DefError(f"{start_path} has no special wires")
    for name in sorted(set(start_nets) | set(final_nets)):
        if name not in final_nets or name not in start_nets:
            faults.append(f"special net {name} is only in the {'start' if name in start_nets else 'final'} layout")
            continue
        start_head, start_segments = start_nets[name]
        final_head, final_segments = final_nets[name]
        if start_head != final_head:
            faults.append(f"special net {name}: '{' '.join(start_head)}' became '{' '.join(final_head)}'")
        for segment, number in sorted((start_segments - final_segments).items()):
            faults.append(f"special net {name}: {number} x '{' '.join(segment)}' is gone")
        for segment, number in sorted((final_segments - start_segments).items()):
            faults.append(f"special net {name}: {number} x '{' '.join(segment)}' is new")

    start_vias = via_definitions(start)
    final_vias = via_definitions(final)
    used = {word for _, segments in start_nets.values() for segment in segments for word in segment}
    for via in sorted(used & set(start_vias)):
        if start_vias[via] != final_vias.get(via):
            faults.append(f"via {via} of the grid is defined otherwise")

    start_macros = components(start, patterns)
    final_macros = components(final, patterns)
    if not start_macros:
        raise DefError(f"{start_path} has no component of {' '.join(patterns)}")
    for name in sorted(set(start_macros) | set(final_macros)):
        before = start_macros.get(name)
        after = final_macros.get(name)
        if before != after:
            faults.append(f"macro {name}: {' '.join(before or ('missing',))} became {' '.join(after or ('missing',))}")

    print(f"frozen: {len(start_nets)} special nets with {shapes} shapes and vias, "
          f"{len(start_macros)} macros and partitions compared")
    for fault in faults[:limit]:
        print(f"changed {fault}")
    if len(faults) > limit:
        print(f"changed ... and {len(faults) - limit} more")
    return not faults


# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# A case file moves shapes of the final layout by database units:
#   strap NET LAYER INDEX DX DY    the INDEX-th wire of NET on LAYER
#   macro NAME DX DY               a component
def edit(final_path, case_path, out_path):
    lines = read_def(final_path)
    with open(case_path) as handle:
        edits = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    if not edits:
        raise DefError(f"{case_path} holds no edit")
    for words in edits:
        if words[0] == "strap" and len(words) == 6:
            net, layer, index, dx, dy = words[1], words[2], int(words[3]), int(words[4]), int(words[5])
            lines = move_strap(lines, net, layer, index, dx, dy)
        elif words[0] == "macro" and len(words) == 4:
            lines = move_macro(lines, words[1], int(words[2]), int(words[3]))
        else:
            raise DefError(f"unread edit '{' '.join(words)}'")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shift_points(text, dx, dy):
    return re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                  lambda match: f"( {int(match.group(1)) + dx} {int(match.group(2)) + dy} )", text)


def move_strap(lines, net, layer, index, dx, dy):
    inside = False
    seen = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["-"]:
            inside = words[1] == net
        if not inside or "STRIPE" not in words or "*" in words:
            continue
        start = next((position for position, word in enumerate(words) if word in {"ROUTED", "NEW"}), None)
        if start is None or words[start + 1] != layer or words[start + 2] == "0":
            continue
        if seen == index:
            lines[number] = shift_points(line, dx, dy)
            return lines
        seen += 1
    raise DefError(f"no wire {index} of {net} on {layer}")


def move_macro(lines, name, dx, dy):
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["-", name] and ("FIXED" in words or "PLACED" in words):
            lines[number] = shift_points(line, dx, dy)
            return lines
    raise DefError(f"no component {name}")


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--start", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--masters", nargs="+", required=True)
    check.add_argument("--show", type=int, default=20)
    bad = commands.add_parser("edit")
    bad.add_argument("--final", required=True)
    bad.add_argument("--case", required=True)
    bad.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        if options.command == "edit":
            edit(options.final, options.case, options.out)
            print(f"frozen: wrote {options.out} from {options.final} and {options.case}")
            return 0
        same = compare(options.start, options.final, options.masters, options.show)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL frozen: {error}")
        return 1
    print(f"{'PASS' if same else 'FAIL'} frozen: {options.final} against {options.start}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
