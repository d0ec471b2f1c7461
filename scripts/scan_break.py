#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap", nargs=2, type=int, metavar="CHAIN", help="swap the drivers of two scan_out bits")
    parser.add_argument("--cut", help="tie the scan input of this instance low")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    if arguments.swap:
        first, second = arguments.swap
        ports = [f".Y(scan_out[{first}])", f".Y(scan_out[{second}])"]
        if any(text.count(port) != 1 for port in ports):
            print(f"scan_break: the drivers of scan_out[{first}] and scan_out[{second}] are not single buffers")
            return 2
        text = text.replace(ports[0], ".Y(SWAP)").replace(ports[1], ports[0]).replace(".Y(SWAP)", ports[1])

    if arguments.cut:
        name = "\\" + arguments.cut.replace("\\", "") + " "
        start = text.find(" " + name)
        end = text.find(";", start)
        cell = text[start:end]
        cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
        if start < 0 or count != 1:
            print(f"scan_break: no scan cell {arguments.cut}")
            return 2
        text = text[:start] + cut + text[end:]

    open(arguments.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
