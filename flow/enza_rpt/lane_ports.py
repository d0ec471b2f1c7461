#!/usr/bin/env python3
import re
import sys


def balanced(text, start):
    """Index just past the bracket group that opens at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("lane_ports: unbalanced brackets in the rpt_lane header")


def main(source, target):
    text = open(source).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+rpt_lane\b", text)
    if not found:
        raise SystemExit(f"lane_ports: no module rpt_lane in {source}")

    position = found.end()
    while True:
        imports = re.compile(r"\s*import\s+[\w:*,\s]+;").match(text, position)
        if not imports:
            break
        position = imports.end()
    parameters = re.compile(r"\s*#\s*\(").match(text, position)
    if parameters:
        position = balanced(text, parameters.end() - 1)
    ports = re.compile(r"\s*\(").match(text, position)
    if not ports:
        raise SystemExit("lane_ports: rpt_lane has no ANSI port list")
    position = balanced(text, ports.end() - 1)
    end = re.compile(r"\s*;").match(text, position)
    if not end:
        raise SystemExit("lane_ports: the rpt_lane header does not end with ';'")

    header = re.sub(r"\n\s*\n", "\n", text[found.start():end.end()])
    if not re.search(r"\b(input|output)\b", header):
        raise SystemExit("lane_ports: the rpt_lane header declares no port")
    with open(target, "w") as out:
        out.write(f"{header}\nendmodule\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: lane_ports.py rtl/rpt_lane.sv OUTPUT.sv")
    main(sys.argv[1], sys.argv[2])
