#!/usr/bin/env python3
# ==================================================================
# scan_shift.py  chain tracing and cell models for the shift test
# ==================================================================

import argparse
import re
import sys
from pathlib import Path

KIT_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
VT_SUFFIXES = ["R", "L", "SL"]

CHAINS = {
    "rxport": [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(4)],
    "rtmr": [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(20)],
}
PARTITION_MASTER = "rxport"

# ------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unread text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)
    if position != len(text):
        raise ValueError(f"unread text at offset {position}")


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []


def parse_netlist(path):
    """Modules of a structural netlist, with bit-blasted connections."""
    stream = list(tokens(Path(path).read_text()))
    modules = {}
    index = 0

    def expression(start):
        """Bits of one connection, most significant first."""
        kind, value = stream[start]
        if value == "{":
            bits = []
            start += 1
            while stream[start][1] != "}":
                part, start = expression(start)
                bits += part
                if stream[start][1] == ",":
                    start += 1
            return bits, start + 1
        if kind == "const":
            size, _, digits = value.partition("'")
            base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            width = int(size) if size else 32
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(width))], start + 1
        if kind == "escaped":
            return [value], start + 1
        if kind != "name":
            raise ValueError(f"unexpected {value!r} in a connection")
        if stream[start + 1][1] == "[":
            high = int(stream[start + 2][1])
            if stream[start + 3][1] == ":":
                low = int(stream[start + 4][1])
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], start + 6
            return [f"{value}[{high}]"], start + 4
        return [value], start + 1

    while index < len(stream):
        kind, value = stream[index]
        if value != "module":
            index += 1
            continue
        module = Module(stream[index + 1][1])
        modules[module.name] = module
        while stream[index][1] != ";":
            index += 1
        index += 1
        while stream[index][1] != "endmodule":
            statement_start = index
            keyword = stream[index][1]
            if keyword in ("input", "output", "inout", "wire"):
                while stream[index][1] != ";":
                    index += 1
                index += 1
                continue
            if keyword == "assign":
                raise ValueError(f"{module.name}: assign statements are not read")
            master = keyword
            name = stream[index + 1][1]
            index += 2
            if stream[index][1] != "(":
                raise ValueError(f"{module.name}: unread statement at {stream[statement_start]}")
            index += 1
            pins = {}
            while stream[index][1] != ")":
                if stream[index][1] == ",":
                    index += 1
                    continue
                if stream[index][1] != ".":
                    raise ValueError(f"{module.name}/{name}: connections by order are not read")
                pin = stream[index + 1][1]
                index += 3
                bits = []
                if stream[index][1] != ")":
                    bits, index = expression(index)
                pins[pin] = bits
                index += 1
            index += 1
            if stream[index][1] != ";":
                raise ValueError(f"{module.name}/{name}: missing ';'")
            index += 1
            module.instances.append((master, name, pins))
        index += 1
    return modules


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

def is_scan_flop(master):
    return master.startswith("SDFH")


def is_repeater(master):
    return re.match(r"(BUF|HB|INV)", master) is not None


def chain_key(entry):
    """A scan flop, or one scan input of a partition."""
    master, name, pin, bit = entry[:4]
    return f"{name}/{pin}[{bit}]" if master == PARTITION_MASTER else name


def trace_level(module, chains, partition_chains):
    """Length and inversion of each chain of a module, as a list of dicts."""
    loads = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            if is_scan_flop(master) and pin != "SI":
                continue
            if is_repeater(master) and pin != "A":
                continue
            if master == PARTITION_MASTER and not pin.startswith("scan_in"):
                continue
            if not (is_scan_flop(master) or is_repeater(master) or master == PARTITION_MASTER):
                continue
            for offset, net in enumerate(bits):
                loads.setdefault(net, []).append((master, name, pin, len(bits) - 1 - offset, pins))

    on_chain = {}
    results = []
    for scan_in, scan_out in chains:
        net, inversions, flops, fault = scan_in, 0, 0, ""
        members = []
        visited_nets = set()
        while True:
            # Follow buffers and inverters to the next scan input, the
            # chain's output port, or a partition's scan input.
            frontier = [(net, inversions)]
            found = []
            reached_out = None
            while frontier:
                current, parity = frontier.pop()
                if current in visited_nets:
                    continue
                visited_nets.add(current)
                if current == scan_out:
                    reached_out = parity
                for master, name, pin, bit, pins in loads.get(current, []):
                    if is_repeater(master):
                        frontier.append((pins["Y"][0], parity + master.startswith("INV")))
                    else:
                        found.append((master, name, pin, bit, pins, parity))
            if reached_out is not None:
                inversions = reached_out
                break
            found = [entry for entry in found if chain_key(entry) not in on_chain]
            if len(found) != 1:
                fault = f"{scan_in}: {'broken' if not found else 'forks'} after {flops} flops at net {net}"
                break
            master, name, pin, bit, pins, inversions = found[0]
            on_chain[chain_key(found[0])] = scan_in
            if master == PARTITION_MASTER:
                inner = partition_chains[bit]
                flops += inner["length"]
                inversions += inner["inversions"]
                net = pins["scan_out"][len(pins["scan_out"]) - 1 - bit]
            else:
                flops += 1
                inversions += 1
                net = pins["QN"][0]
            members.append((flops, chain_key(found[0])))
        results.append({"scan_in": scan_in, "scan_out": scan_out, "length": flops,
                        "inversions": inversions, "fault": fault, "members": members})

    # Spare flops of revision C have their clock pin on a low tie and
    # belong to no chain. Only such flops are left out. Revision C1
    # takes one of them into a chain, so it counts as a scan flop.
    tied_low = {pins["L"][0] for master, name, pins in module.instances
                if master.startswith("TIELO") and "L" in pins}
    spares = [name for master, name, pins in module.instances
              if is_scan_flop(master) and name not in on_chain and name.startswith("spare_")
              and pins.get("CLK", [None])[0] in tied_low]
    missing = [name for master, name, pins in module.instances
               if is_scan_flop(master) and name not in on_chain and name not in spares]
    if spares:
        print(f"spares: {len(spares)} spare flops with a tied clock, on no chain")
    return results, missing


def is_clock_gate(master):
    return master.startswith("ICG")


def gate_faults(module, enable):
    """Clock gates whose test enable is not the scan enable port.

    A gate's SE pin is traced back through buffers to its source. An
    odd number of inverters on the way is a fault too, since shift then
    closes the gate. Returns the gate count, the scan flops clocked
    through a gate and one fault for each gate that is wrong.
    """
    drivers = {}
    for master, name, pins in module.instances:
        for pin in ("Y", "GCLK"):
            for net in pins.get(pin, []):
                drivers[net] = (master, name, pins)

    def source(net):
        """First driver that is no repeater, and the inversions before it."""
        inversions = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            master, name, pins = drivers[net]
            if not is_repeater(master):
                return (master, name), inversions
            inversions += master.startswith("INV")
            net = pins["A"][0]
        return net, inversions

    gates = [(master, name, pins) for master, name, pins in module.instances if is_clock_gate(master)]
    faults = []
    for master, name, pins in gates:
        start, inversions = source(pins.get("SE", ["unconnected"])[0])
        if start != enable or inversions % 2:
            found = start if isinstance(start, str) else f"{start[1]} ({start[0]})"
            faults.append(f"clock gate {name}: test enable from {found}"
                          f"{' inverted' if inversions % 2 else ''}, not from {enable}")

    gated = 0
    for master, name, pins in module.instances:
        if is_scan_flop(master):
            start, _ = source(pins.get("CLK", [""])[0])
            if isinstance(start, tuple) and is_clock_gate(start[0]):
                gated += 1
    return len(gates), gated, faults


def command_chains(args):
    modules = parse_netlist(args.netlist)
    partition_chains = []
    if args.partition:
        partition_modules = parse_netlist(args.partition)
        partition_chains, partition_missing = trace_level(
            partition_modules[PARTITION_MASTER], CHAINS["rxport"], [])
        if partition_missing or any(chain["fault"] for chain in partition_chains):
            print("partition chains are broken", file=sys.stderr)
            return 1
    results, missing = trace_level(modules[args.level], CHAINS[args.level], partition_chains)

    faults = [chain["fault"] for chain in results if chain["fault"]]
    faults += [chain["scan_in"] + ": no scan flop" for chain in results if chain["length"] == 0]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # Every clock gate must open while the scan enable is high, so that
    # its registers shift with the rest of their chain.
    if args.gate_enable:
        gates, gated, wrong = gate_faults(modules[args.level], args.gate_enable)
        print(f"gates: {gates} clock gates, {gates - len(wrong)} with the test enable on {args.gate_enable}, "
              f"{gated} scan flops clocked through them")
        if not gates or not gated:
            faults.append(f"no scan flop is clocked through a clock gate at {args.level}")
        faults += wrong

    # Flops that a metal ECO stitched in must be found on a chain.
    for name in args.expect:
        places = [(index, position, chain["members"]) for index, chain in enumerate(results)
                  for position, (_, member) in enumerate(chain["members"]) if member == name]
        if not places:
            faults.append(f"{name} is on no chain")
            continue
        index, position, members = places[0]
        before = members[position - 1][1] if position > 0 else results[index]["scan_in"]
        after = members[position + 1][1] if position + 1 < len(members) else results[index]["scan_out"]
        print(f"expected: {name} on chain {index}, flop {members[position][0]} of {results[index]['length']}, "
              f"after {before}, before {after}")
    with open(args.out, "w") as writer:
        for index, chain in enumerate(results):
            writer.write(f"{index} {chain['length']} {chain['inversions'] % 2}\n")
    for index, chain in enumerate(results):
        print(f"chain {index:2d}  {chain['length']:5d} flops  inversions {chain['inversions']:5d}  {chain['fault']}")
    for fault in faults:
        print(f"fault: {fault}")
    return 1 if faults else 0


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

MODULE = re.compile(r"^(`timescale[^\n]*\n)?(`celldefine\n)?module\s+(\w+).*?^endmodule\n(`endcelldefine\n)?",
                    re.MULTILINE | re.DOTALL)


def command_cells(args):
    """The kit's models, which come in RVT only, in every threshold voltage."""
    parts = []
    for file in KIT_FILES:
        text = (KIT_MODELS / file).read_text()
        # UDPs keep their guards, so each is defined once. Modules are
        # cloned for every flavour.
        parts += re.findall(r"^`ifdef _udp_def_\w+\n.*?^`endif\n", text, re.MULTILINE | re.DOTALL)
        for match in MODULE.finditer(text):
            for suffix in VT_SUFFIXES:
                parts.append(match.group(0).replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    Path(args.out).write_text("".join(parts))
    return 0


# ------------------------------------------------------------------
# Bad netlist
# ------------------------------------------------------------------

def command_rewire(args):
    """Copy of a netlist with one scan flop or clock gate pin moved onto another net.

    A flop is given by its count in netlist order or by its name, a
    clock gate by its name.
    """
    fields = [line.split() for line in Path(args.case).read_text().splitlines()
              if line.strip() and not line.lstrip().startswith("#")]
    flop, pin, source = fields[0][:3]
    count = int(flop) if flop.isdigit() else None
    lines = Path(args.netlist).read_text().split("\n")
    seen = 0
    for index, line in enumerate(lines):
        match = re.match(r"\s*(SDFH|ICG)\w+\s+(\S+)", line)
        if match:
            seen += match.group(1) == "SDFH"
            if (match.group(1) != "SDFH" or seen != count) and match.group(2) != flop:
                continue
            block = index
            while not lines[block].rstrip().endswith(";"):
                block += 1
            text = "\n".join(lines[index:block + 1])
            source_net = re.search(rf"\.{source}\(([^)]*)\)", text).group(1)
            rewired = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({source_net})", text)
            lines[index:block + 1] = rewired.split("\n")
            Path(args.out).write_text("\n".join(lines))
            print(f"rewire: {pin} of scan flop {flop} now on the net of its {source} ({source_net.strip()})")
            return 0
    if count is None:
        print(f"rewire: the netlist has no scan flop {flop}", file=sys.stderr)
    else:
        print(f"rewire: the netlist has fewer than {count} scan flops", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--level", choices=sorted(CHAINS), required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--partition")
    chains.add_argument("--expect", action="append", default=[], metavar="FLOP",
                        help="scan flop that must be on a chain")
    chains.add_argument("--gate-enable", metavar="PORT",
                        help="port that every clock gate's test enable must come from")
    chains.add_argument("--out", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--out", required=True)
    rewire = commands.add_parser("rewire")
    rewire.add_argument("--netlist", required=True)
    rewire.add_argument("--case", required=True)
    rewire.add_argument("--out", required=True)
    args = parser.parse_args()
    handler = {"chains": command_chains, "cells": command_cells, "rewire": command_rewire}[args.command]
    return handler(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan shift: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
