#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
SCAN_FLOP_CELL = re.compile(r"^SDF")
MUXED_FLOP_CELL = re.compile(r"^DFFASRHQN")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT_BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


class Unreadable(Exception):
    pass


def read_chain_list(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 3:
            raise Unreadable(f"{path}:{number}: not a chain line")
        start = PORT_BIT.match(fields[0])
        end = PORT_BIT.match(fields[1])
        if not start or not end or start.group(1) != "in" or end.group(1) != "out" or not fields[2].isdigit():
            raise Unreadable(f"{path}:{number}: not a chain line")
        index = int(start.group(2))
        if int(end.group(2)) != index or index in chains:
            raise Unreadable(f"{path}:{number}: chain {index} is repeated or ends on another bit")
        cells = [plain(name) for name in fields[3:]]
        if len(cells) != int(fields[2]):
            raise Unreadable(f"{path}:{number}: length {fields[2]} but {len(cells)} cells")
        chains[index] = cells
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


def read_netlist(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}")
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no module {module}")
    body = match.group(1)
    cells = {}
    loads = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in ASSIGN.findall(body):
        loads.setdefault(plain(source), []).append((None, plain(target)))
    widths = re.findall(r"^\s*(input|output)\s*(\[(\d+):0\])?\s*scan_(in|out)\s*;", body, re.M)
    ports = {direction: int(msb) + 1 if msb else 1 for _, _, msb, direction in widths}
    if set(ports) != {"in", "out"} or ports["in"] != ports["out"]:
        raise Unreadable(f"{path}: scan_in and scan_out ports missing or of different widths")
    return cells, loads, ports["in"]


# Scan inputs and scan_out bits reached from a net through buffers, inverters and assigns
def next_stops(net, cells, loads):
    stops = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if PORT_BIT.match(net) and net.startswith("scan_out"):
            stops.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            if name is None:
                pending.append((pin, inversions))
                continue
            master, connections = cells[name]
            if (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inversions + bool(INVERTER_CELL.match(master))))
            elif SCAN_FLOP_CELL.match(master) and pin == "SI":
                stops.append(("flop", name, inversions))
            elif master.startswith("AO22") and pin == "A2" and name.endswith("_scan_mux"):
                stops.append(("mux", name, inversions))
    return stops


# Cells of one chain from scan_in to scan_out, and whether the chain inverts
def trace(index, cells, loads):
    names = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        stops = next_stops(net, cells, loads)
        if len(stops) != 1:
            where = names[-1] if names else f"scan_in[{index}]"
            found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
            return names, None, f"after {where} the chain reaches {found}"
        kind, name, path_inversions = stops[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                return names, None, f"ends on {name}"
            return names, inversions % 2, None
        if kind == "mux":
            # The scan multiplexer of a flop with an asynchronous reset feeds that flop's D.
            flops = [load for load in loads.get(cells[name][1].get("Y", ""), [])
                     if load[0] and MUXED_FLOP_CELL.match(cells[load[0]][0]) and load[1] == "D"]
            if len(flops) != 1:
                return names, None, f"{name} drives no single flop"
            name = flops[0][0]
        if name in names or len(names) > 100000:
            return names, None, f"loops at {name}"
        names.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if not net:
            return names, None, f"{name} has no QN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        listed = read_chain_list(arguments.chains)
        cells, loads, width = read_netlist(arguments.netlist, arguments.module)
    except Unreadable as error:
        print(f"SCAN FAIL {error}")
        return 2

    failures = []
    missing = sorted(set(range(width)) - set(listed))
    extra = sorted(set(listed) - set(range(width)))
    if missing:
        failures.append(f"chains {missing} are not in {arguments.chains}")
    if extra:
        failures.append(f"chains {extra} of {arguments.chains} have no port")
    lines = []
    for index in sorted(set(listed) & set(range(width))):
        names, inverts, problem = trace(index, cells, loads)
        if problem:
            failures.append(f"chain {index}: {problem}")
        elif names != listed[index]:
            pairs = zip(names, listed[index])
            first = next((n for n, (traced, expected) in enumerate(pairs) if traced != expected), len(names))
            failures.append(f"chain {index}: {len(names)} cells in the netlist, {len(listed[index])} listed, "
                            f"first difference at cell {first}")
        else:
            lines.append(f"{index} {len(names)} {inverts}")

    # Each expectation line is the scan bit, the chain length and 1 for an inverting chain.
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    if failures:
        return 1
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"SCAN traced {len(lines)} chains of {sum(len(c) for c in listed.values())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
