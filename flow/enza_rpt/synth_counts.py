#!/usr/bin/env python3
import collections
import gzip
import re
import sys

BUFFERS = re.compile(r"^(BUF|HB|TIEHI|TIELO)")
FLOPS = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LANE = "rpt_lane"


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def instances(netlist):
    text = open(netlist).read()
    top = re.search(r"^module\s+enza_rpt\b(.*?)^endmodule\b", text, re.S | re.M)
    if not top:
        raise SystemExit(f"synth_counts: no module enza_rpt in {netlist}")
    counts = collections.Counter()
    for found in re.finditer(r"^  ([A-Za-z_][\w$]*) +(\\\S+|[A-Za-z_][\w$]*) +\($", top.group(1), re.M):
        counts[found.group(1)] += 1
    if not counts:
        raise SystemExit(f"synth_counts: no instance found in {netlist}")
    return counts


def main(netlist, output, libs):
    areas = liberty_areas(libs)
    counts = instances(netlist)
    missing = sorted(cell for cell in counts if cell != LANE and cell not in areas)
    if missing:
        raise SystemExit(f"synth_counts: no area for {', '.join(missing)}")

    cells = {cell: count for cell, count in counts.items() if cell != LANE and not cell.startswith("fakeram")}
    macros = {cell: count for cell, count in counts.items() if cell.startswith("fakeram")}
    total = sum(cells.values())
    flops = sum(count for cell, count in cells.items() if FLOPS.match(cell))
    buffers = sum(count for cell, count in cells.items() if BUFFERS.match(cell))
    slvt = sum(count for cell, count in cells.items() if cell.endswith("_SL"))
    area = sum(areas[cell] * count for cell, count in cells.items())
    macro_area = sum(areas[cell] * count for cell, count in macros.items())

    rows = [
        ("lanes", counts.get(LANE, 0)),
        ("macros", sum(macros.values())),
        ("cells", total),
        ("cells_without_buffers_and_ties", total - buffers),
        ("flops", flops),
        ("clock_gates", sum(count for cell, count in cells.items() if cell.startswith("ICG"))),
        ("cell_area_um2", f"{area:.1f}"),
        ("macro_area_um2", f"{macro_area:.1f}"),
        ("slvt_pct", f"{100.0 * slvt / max(total, 1):.1f}"),
    ]
    with open(output, "w") as out:
        for name, value in rows:
            out.write(f"{name} {value}\n")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: synth_counts.py NETLIST OUTPUT LIBERTY...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
