#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
SCAN_FLOP_CELL = re.compile(r"^SDF")
MUXED_FLOP_CELL = re.compile(r"^DFFASRHQN")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}()]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT_BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
BLOCK_INPUT = re.compile(r"^scan_in\[(\d+)\]$")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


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


def read_text(paths):
    texts = []
    for path in paths:
        try:
            texts.append(open(path).read())
        except OSError as error:
            raise Unreadable(f"can't read {path}: {error}")
    return "\n".join(texts)


# A concatenation is split into one connection a bit, its first net on the highest bit.
def read_connections(pins, where):
    connections = {}
    for pin, net in CONNECTION.findall(pins):
        if not net.strip():
            continue
        if not net.startswith("{"):
            connections[pin] = plain(net)
            continue
        bits = [plain(bit) for bit in net[1:-1].split(",")]
        if any(not bit or re.search(r"\[\d+:\d+\]|\{", bit) for bit in bits):
            raise Unreadable(f"{where}: can't split the connection of {pin}")
        for position, bit in enumerate(bits):
            connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
    return connections


def read_module(text, module, blocks):
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no module {module}")
    body = match.group(1)
    cells = {}
    loads = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        connections = read_connections(pins, f"{module}/{name}")
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in ASSIGN.findall(body):
        loads.setdefault(plain(source), []).append((None, plain(target)))
    widths = re.findall(r"^\s*(input|output)\s*(\[(\d+):0\])?\s*scan_(in|out)\s*;", body, re.M)
    ports = {direction: int(msb) + 1 if msb else 1 for _, _, msb, direction in widths}
    if set(ports) != {"in", "out"} or ports["in"] != ports["out"]:
        raise Unreadable(f"{module}: scan_in and scan_out ports missing or of different widths")

    # Every block instance has all its scan bits connected.
    for name, (master, connections) in cells.items():
        if master not in blocks:
            continue
        width = blocks[master]["width"]
        for direction in ("in", "out"):
            absent = [bit for bit in range(width) if f"scan_{direction}[{bit}]" not in connections]
            if absent:
                raise Unreadable(f"{module}/{name}: scan_{direction} bits {absent} are not connected")
    return cells, loads, ports["in"]


# Scan inputs, block scan inputs and scan_out bits reached from a net through buffers, inverters and assigns
def next_stops(net, cells, loads, blocks):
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
            elif master in blocks and BLOCK_INPUT.match(pin):
                stops.append(("block", (name, int(BLOCK_INPUT.match(pin).group(1))), inversions))
    return stops


# Flops with an asynchronous reset whose D is reached from a net through buffers and inverters
def muxed_flops(net, cells, loads):
    flops = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in loads.get(net, []):
            if name is None:
                pending.append((pin, inversions))
                continue
            master, connections = cells[name]
            if (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inversions + bool(INVERTER_CELL.match(master))))
            elif MUXED_FLOP_CELL.match(master) and pin == "D":
                flops.append((name, inversions))
    return flops


def describe(kind, name):
    if kind == "block":
        return f"{name[0]} scan_in[{name[1]}]"
    return f"{kind} {name}"


# Cells of one chain from scan_in to scan_out, the block chains that it passes, and whether it inverts
def trace(index, cells, loads, blocks):
    names = []
    segments = []
    inversions = 0
    net = f"scan_in[{index}]"
    where = net
    while True:
        stops = next_stops(net, cells, loads, blocks)
        if len(stops) != 1:
            found = ", ".join(describe(kind, name) for kind, name, _ in stops) or "nothing"
            return names, segments, None, f"after {where} the chain reaches {found}"
        kind, name, path_inversions = stops[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                return names, segments, None, f"ends on {name}"
            return names, segments, inversions % 2, None
        if kind == "block":
            instance, bit = name
            master = cells[instance][0]
            if name in segments:
                return names, segments, None, f"loops at {instance} scan_in[{bit}]"
            block_names, block_inverts = blocks[master]["chains"][bit]
            segments.append(name)
            names.extend(f"{instance}/{cell}" for cell in block_names)
            inversions += block_inverts
            net = cells[instance][1][f"scan_out[{bit}]"]
            where = f"{instance} scan_out[{bit}]"
            continue
        if kind == "mux":
            # The scan multiplexer of a flop with an asynchronous reset feeds that flop's D, at times through
            # hold buffers.
            flops = muxed_flops(cells[name][1].get("Y", ""), cells, loads)
            if len(flops) != 1:
                return names, segments, None, f"{name} drives no single flop"
            name, path_inversions = flops[0]
            inversions += path_inversions
        if name in names or len(names) > 100000:
            return names, segments, None, f"loops at {name}"
        names.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        where = name
        if not net:
            return names, segments, None, f"{name} has no QN"


# Asynchronous sets and clears of chained flops that come from a flop through buffers and inverters. Such a
# flop can set or clear the other while the chain shifts.
def clears_from_flops(cells, chained):
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pin in connections:
                drivers[connections[pin]] = name
    found = []
    for name in sorted(chained & set(cells)):
        master, connections = cells[name]
        for pin in ("RESETN", "SETN"):
            source = drivers.get(connections.get(pin))
            while source and (BUFFER_CELL.match(cells[source][0]) or INVERTER_CELL.match(cells[source][0])):
                source = drivers.get(cells[source][1].get("A"))
            if source and FLOP_CELL.match(cells[source][0]):
                found.append((name, pin, source))
    return found


def first_difference(traced, expected):
    pairs = zip(traced, expected)
    return next((n for n, (one, other) in enumerate(pairs) if one != other), min(len(traced), len(expected)))


# Flops left off the chains, and chained flops that the shift can set or clear. Neither fails the trace, since
# a reset synchronizer may be left off on purpose, and the simulation shows whether a chain still shifts.
def notes(prefix, cells, chained):
    loose = sorted(name for name, (master, _) in cells.items() if FLOP_CELL.match(master) and name not in chained)
    if loose:
        print(f"SCAN NOTE {prefix}{len(loose)} flops on no chain: {' '.join(loose[:4])}{' ...' if len(loose) > 4 else ''}")
    for flop, pin, source in clears_from_flops(cells, chained):
        print(f"SCAN NOTE {prefix}{flop} has its {pin} from flop {source}, which the shift can set or clear")


# A block's own chains, each checked against the block's chain list
def trace_block(text, module, chain_list):
    listed = read_chain_list(chain_list)
    cells, loads, width = read_module(text, module, {})
    failures = []
    chains = {}
    if sorted(listed) != list(range(width)):
        failures.append(f"{module}: {chain_list} lists chains {sorted(listed)} for {width} ports")
    for index in sorted(set(listed) & set(range(width))):
        names, _, inverts, problem = trace(index, cells, loads, {})
        if problem:
            failures.append(f"{module} chain {index}: {problem}")
        elif names != listed[index]:
            failures.append(f"{module} chain {index}: {len(names)} cells in the netlist, {len(listed[index])} "
                            f"listed, first difference at cell {first_difference(names, listed[index])}")
        else:
            chains[index] = (names, inverts)
    chained = {name for names, _ in chains.values() for name in names}
    if not failures:
        notes(module + " ", cells, chained)
    return {"width": width, "chains": chains}, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="a module instanced in --module, with its own chain list")
    parser.add_argument("--limit", type=int, help="most flops a chain may have")
    parser.add_argument("--lengths", help="write each chain's flop count here")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    blocks = {}
    try:
        text = read_text(arguments.netlist)
        listed = read_chain_list(arguments.chains)
        for block in arguments.block:
            module, _, chain_list = block.partition("=")
            if not module or not chain_list:
                raise Unreadable(f"--block {block} is not MODULE=CHAINS")
            blocks[module], block_failures = trace_block(text, module, chain_list)
            failures += block_failures
        cells, loads, width = read_module(text, arguments.module, blocks)
    except Unreadable as error:
        print(f"SCAN FAIL {error}")
        return 2
    if failures:
        for failure in failures:
            print(f"SCAN FAIL {failure}")
        return 1

    # Port bits that the own chain list leaves free carry the block chains, instance by instance in name order.
    instances = sorted((name for name, (master, _) in cells.items() if master in blocks), key=natural)
    block_chains = [(name, bit) for name in instances for bit in range(blocks[cells[name][0]]["width"])]
    free = sorted(set(range(width)) - set(listed))
    extra = sorted(set(listed) - set(range(width)))
    if extra:
        failures.append(f"chains {extra} of {arguments.chains} have no port")
    if len(free) != len(block_chains):
        failures.append(f"chains {free} are not in {arguments.chains}, and {len(block_chains)} block chains "
                        f"need a port")
    if failures:
        for failure in failures:
            print(f"SCAN FAIL {failure}")
        return 1
    expected = {index: (listed[index], []) for index in listed if index < width}
    for index, (instance, bit) in zip(free, block_chains):
        names = [f"{instance}/{cell}" for cell in blocks[cells[instance][0]]["chains"][bit][0]]
        expected[index] = (names, [(instance, bit)])

    lines = []
    lengths = []
    chained = set()
    for index in sorted(expected):
        names, segments, inverts, problem = trace(index, cells, loads, blocks)
        expected_names, expected_segments = expected[index]
        passed = ", ".join(f"{instance} chain {bit}" for instance, bit in segments) or "none"
        if problem:
            failures.append(f"chain {index}: {problem}")
        elif segments != expected_segments:
            wanted = ", ".join(f"{instance} chain {bit}" for instance, bit in expected_segments) or "none"
            failures.append(f"chain {index}: passes block chains {passed}, expected {wanted}")
        elif names != expected_names:
            failures.append(f"chain {index}: {len(names)} cells in the netlist, {len(expected_names)} listed, "
                            f"first difference at cell {first_difference(names, expected_names)}")
        else:
            lines.append(f"{index} {len(names)} {inverts}")
            own = len(names) - sum(len(blocks[cells[instance][0]]["chains"][bit][0]) for instance, bit in segments)
            lengths.append((index, len(names), own, passed))
            chained.update(names)
    if arguments.limit is not None:
        failures += [f"chain {index}: {length} flops, over the limit of {arguments.limit}"
                     for index, length, _, _ in lengths if length > arguments.limit]
    if not failures:
        notes("", cells, chained)

    # Each expectation line is the scan bit, the chain length and 1 for an inverting chain.
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    if failures:
        return 1
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    if arguments.lengths:
        with open(arguments.lengths, "w") as output:
            output.write(f"{'chain':>5} {'flops':>5} {'own':>5}  block chains\n")
            for index, length, own, passed in lengths:
                output.write(f"{index:>5} {length:>5} {own:>5}  {passed}\n")
    longest = max(lengths, key=lambda entry: entry[1])
    total = sum(length for _, length, _, _ in lengths)
    in_blocks = total - sum(own for _, _, own, _ in lengths)
    limit = f", limit {arguments.limit}" if arguments.limit is not None else ""
    inside = f" ({in_blocks} in blocks)" if blocks else ""
    print(f"SCAN traced {len(lines)} chains of {total} flops{inside}, longest {longest[1]} (chain {longest[0]}){limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
