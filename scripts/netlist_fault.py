#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}


class Unusable(Exception):
    pass


def read_module(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise Unusable(f"no module {module}")
    return match.start(), match.end()


def find_flop(body, target):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
        cells[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    assigns = {left.strip(): right.strip() for left, right in ASSIGN.findall(body)}

    # A target is a port of the module or a pin of an instance, written instance/pin.
    if "/" in target:
        instance, pin = target.rsplit("/", 1)
        if instance not in cells or pin not in cells[instance][1]:
            raise Unusable(f"no pin {target}")
        net = cells[instance][1][pin]
    else:
        net = target

    path = []
    while True:
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            raise Unusable(f"{target}: {net} has no driver")
        name = drivers[net]
        cell, pins, match = cells[name]
        path.append(name)
        if cell.startswith(("BUF", "HB", "INV")) and len(path) < 16:
            net = pins["A"]
            continue
        if not cell.startswith(("SDF", "DFFASRHQN")):
            raise Unusable(f"{target} is driven by {cell} {name}, not by a flop through buffers and inverters")
        return cell, name, pins, match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--hold", metavar="TARGET", help="the scan flop driving TARGET keeps its value, reset included")
    fault.add_argument("--no-clear", metavar="TARGET", help="the flop driving TARGET loses its asynchronous clear")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
        start, end = read_module(text, arguments.module)
        body = text[start:end]
        cell, name, pins, match = find_flop(body, arguments.hold or arguments.no_clear)
    except (OSError, Unusable) as error:
        print(f"netlist_fault: {error}")
        return 2

    # The held flop loads its own value through the scan input, taken from an inverter added on QN.
    instance = match.group(0)
    if arguments.hold:
        if not cell.startswith("SDF"):
            print(f"netlist_fault: {name} is a {cell}, not a scan flop")
            return 2
        inverter = f"INVx1_ASAP7_75t_R fault_hold_inverter (.A({pins['QN']}), .Y(fault_hold_q));"
        changed = re.sub(r"\.SE\([^)]*\)", ".SE(1'b1)", instance, count=1)
        changed = re.sub(r"\.SI\((\\\S+\s|[^)]*)\)", ".SI(fault_hold_q)", changed, count=1)
        changed = f"{match.group(1)}wire fault_hold_q;\n {inverter}\n{changed}"
    else:
        if not cell.startswith("DFFASRHQN"):
            print(f"netlist_fault: {name} is a {cell}, without an asynchronous clear")
            return 2
        changed = re.sub(r"\.RESETN\((\\\S+\s|[^)]*)\)", ".RESETN(1'b1)", instance, count=1)
    if changed == instance:
        print(f"netlist_fault: {name} has no pin to change")
        return 2

    body = body[:match.start()] + changed + body[match.end():]
    open(arguments.out, "w").write(text[:start] + body + text[end:])
    print(f"{name.lstrip(chr(92))} ({cell})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
