#!/usr/bin/env python3
import argparse
import re
import sys


# Swaps two bits of a bus connection of one instance, written as a concatenation with its highest bit first.
def swap_connection(text, instance, pin, first, second):
    start = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no instance {instance}")
    end = text.find(";", start.end())
    cell = text[start.start():end]
    connection = re.search(r"\." + re.escape(pin) + r"\s*\(\s*\{([^{}]*)\}\s*\)", cell)
    if not connection:
        raise ValueError(f"{instance} has no concatenation on {pin}")
    bits = connection.group(1).split(",")
    if max(first, second) >= len(bits):
        raise ValueError(f"{instance} {pin} has {len(bits)} bits")
    one = len(bits) - 1 - first
    other = len(bits) - 1 - second
    nets = [bit.strip() for bit in bits]
    bits[one] = bits[one].replace(nets[one], "SWAP")
    bits[other] = bits[other].replace(nets[other], nets[one])
    bits[one] = bits[one].replace("SWAP", nets[other])
    cell = cell[:connection.start(1)] + ",".join(bits) + cell[connection.end(1):]
    return text[:start.start()] + cell + text[end:], nets[one], nets[other]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", default="scan_out")
    parser.add_argument("--swap", nargs=2, type=int, required=True, metavar="BIT")
    arguments = parser.parse_args()
    try:
        text, one, other = swap_connection(open(arguments.netlist).read(), arguments.instance, arguments.pin,
                                           *arguments.swap)
    except ValueError as error:
        print(f"make_faults: {error}")
        return 2
    open(arguments.out, "w").write(text)
    print(f"{arguments.instance} {arguments.pin}[{arguments.swap[0]}] and [{arguments.swap[1]}] swapped: {one}, {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
