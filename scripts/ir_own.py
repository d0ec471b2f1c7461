#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unusable(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except FileNotFoundError:
        raise Unusable(f"{path} is missing")
    except tomllib.TOMLDecodeError as error:
        raise Unusable(f"{path} does not read as TOML: {error}")


def watts(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise Unusable(f"{where}: power {text} W is not a finite figure of zero or more")
    return value


# Rows of sign-off's power table (build/signoff/LEVEL/power/instances.tsv): instance, cell, total in W
def read_table(path):
    if not Path(path).is_file():
        raise Unusable(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Unusable(f"{path}: header {header} is not {TABLE_HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER) or not fields[0] or not fields[1]:
                raise Unusable(f"{path}:{number}: line does not read as {len(TABLE_HEADER)} fields")
            rows.append((fields[0], fields[1], watts(fields[5], f"{path}:{number}")))
    if not rows:
        raise Unusable(f"{path} has no instances")
    return rows


# A figure is the macro's power in mW, or with a leading + the power added to the table's own.
def macro_figures(items):
    figures = {}
    for item in items:
        found = re.fullmatch(r"(\w+)=(\+?)(\d+(?:\.\d*)?|\.\d+)", item)
        if not found:
            raise Unusable(f"macro figure '{item}' does not read as NAME=MW or NAME=+MW")
        figures[found.group(1)] = (found.group(2) == "+", float(found.group(3)) * 1e-3)
    return figures


def apply_figures(rows, figures, blocks):
    result = []
    for instance, cell, table_w in rows:
        if cell in blocks:
            result.append((instance, cell, blocks[cell], "block"))
        elif cell in figures:
            added, figure_w = figures[cell]
            result.append((instance, cell, table_w + figure_w if added else figure_w, "macro"))
        else:
            result.append((instance, cell, table_w, "table"))
    return result


def prepare(args):
    output = Path(args.out)
    output.mkdir(parents=True, exist_ok=True)
    figures = macro_figures(args.macro)

    # Hardened blocks count at their own table's total, with their macros at the same figures
    blocks = {}
    for item in args.block:
        name, _, table = item.partition("=")
        if not name or not table:
            raise Unusable(f"block '{item}' does not read as NAME=TABLE")
        blocks[name] = sum(row[2] for row in apply_figures(read_table(table), figures, {}))

    rows = apply_figures(read_table(args.table), figures, blocks)
    with open(output / "power.tsv", "w") as handle:
        for instance, cell, power_w, basis in rows:
            handle.write(f"{instance}\t{cell}\t{power_w!r}\t{basis}\n")

    limits = read_toml(args.limits)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)) or isinstance(limit, bool) or limit <= 0:
        raise Unusable(f"{args.limits} has no [limits] ir_drop_pct above zero")

    # Sources as net, layer and point in um, one a line
    source_count = 0
    if args.sources:
        sources = read_toml(args.sources).get("power", {}).get("sources", {})
        if not sources:
            raise Unusable(f"{args.sources} has no [power] sources")
        with open(output / "sources.txt", "w") as handle:
            for net, points in sources.items():
                for point in points:
                    if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                            or not all(isinstance(value, (int, float)) for value in point[1:])):
                        raise Unusable(f"{args.sources}: source {point} of {net} is not [layer, x, y]")
                    handle.write(f"{net} {point[0]} {point[1]} {point[2]}\n")
                    source_count += 1

    # Summary for the report
    with open(output / "power.txt", "w") as handle:
        handle.write(f"table {args.table}\n")
        handle.write(f"limit_pct {limit}\n")
        handle.write(f"total_mw {sum(row[2] for row in rows) * 1e3:.4f}\n")
        for basis in ("table", "macro", "block"):
            chosen = [row for row in rows if row[3] == basis]
            handle.write(f"{basis}_mw {sum(row[2] for row in chosen) * 1e3:.4f} {len(chosen)}\n")
        handle.write(f"sources {args.sources + f' ({source_count} points)' if args.sources else 'block pins'}\n")
        for cell in sorted({row[1] for row in rows if row[3] != "table"}):
            chosen = [row[2] for row in rows if row[1] == cell]
            handle.write(f"cell {cell} {len(chosen)} {min(chosen) * 1e3:.4f} {max(chosen) * 1e3:.4f}\n")
    print(f"ir_own: {len(rows)} instances, {sum(row[2] for row in rows) * 1e3:.2f} mW, limit {limit}%")


# ==============================================================================
# REPORT
# ==============================================================================
# The solver's own summary, kept to check the voltage file against it
def solver_summary(log, net):
    text = Path(log).read_text() if Path(log).is_file() else ""
    block = re.search(r"Net\s+:\s+" + re.escape(net) + r"\n(.*?)#{10}", text, re.S)
    if not block:
        raise Unusable(f"{log} has no IR report of {net}")
    summary = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        found = re.search(re.escape(key) + r"\s*:\s*([-+\d.eE]+)", block.group(1))
        if not found:
            raise Unusable(f"{log}: the IR report of {net} has no '{key}'")
        summary[key] = float(found.group(1))
    return summary


def worst_node(path, ground, volts):
    if not Path(path).is_file():
        raise Unusable(f"{path} is missing")
    worst = None
    count = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unusable(f"{path}: header {header} is not the solver's")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 6:
                raise Unusable(f"{path}:{number}: line does not read as 6 fields")
            try:
                voltage = float(fields[5])
                x, y = float(fields[3]), float(fields[4])
            except ValueError:
                raise Unusable(f"{path}:{number}: location or voltage is not a number")
            drop = voltage if ground else volts - voltage
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], fields[1], fields[2], x, y)
    if worst is None:
        raise Unusable(f"{path} has no nodes")
    return worst, count


def report(args):
    summary = {}
    cells = []
    for line in Path(args.power).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "cell":
            cells.append(value.split())
        else:
            summary[key] = value
    limit = float(summary["limit_pct"])
    total_mw = float(summary["total_mw"])
    lines = [f"level {args.level}", f"database {args.odb}", f"power table {summary['table']}",
             f"sources {summary['sources']}", f"supply {args.volts} V",
             f"power {total_mw:.2f} mW"]
    for basis in ("table", "macro", "block"):
        power_mw, count = summary[f"{basis}_mw"].split()
        lines.append(f"  {basis} {float(power_mw):.2f} mW in {count} instances")
    for cell, count, low, high in cells:
        each = f"{float(low):.3f}" if abs(float(low) - float(high)) < 5e-4 else f"{float(low):.3f} to {float(high):.3f}"
        lines.append(f"  {cell} x{count} at {each} mW")

    nets_file = Path(args.dir) / "nets.txt"
    if not nets_file.is_file():
        raise Unusable(f"{nets_file} is missing, so the session did not end")
    nets = [line.split() for line in nets_file.read_text().splitlines() if line.strip()]
    if not nets or any(len(fields) != 3 for fields in nets):
        raise Unusable(f"{nets_file} does not list the solved nets")

    lines.append(f"limit {limit}%")
    lines.append("net worst_mv worst_pct where")
    failed = False
    for net, kind, _ in nets:
        ground = kind == "GROUND"
        solver = solver_summary(args.log, net)
        (drop, instance, terminal, layer, x, y), count = worst_node(Path(args.dir) / f"{net}.voltage.csv", ground, args.volts)
        percent = 100 * drop / args.volts
        # The voltage file must hold the node that the solver reported, and the power it solved for must be ours
        if abs(drop - solver["Worstcase IR drop"]) > 0.006 * max(drop, 1e-6) + 5e-7:
            raise Unusable(f"{net}: worst drop {drop:.6g} V in the voltage file, {solver['Worstcase IR drop']} V in the log")
        if abs(solver["Total power"] * 1e3 - total_mw) > 0.006 * total_mw:
            raise Unusable(f"{net}: the solver took {solver['Total power']} W, the table gives {total_mw:.4f} mW")
        where = f"{instance}/{terminal}" if instance else f"grid {layer}"
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{net} {drop * 1e3:.3f} {percent:.3f} {where} at ({x:.3f}, {y:.3f}) um of {count} nodes, {verdict}")
    lines.append("FAIL" if failed else "PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--table", required=True)
    command.add_argument("--macro", nargs="*", default=[])
    command.add_argument("--block", nargs="*", default=[])
    command.add_argument("--limits", required=True)
    command.add_argument("--sources", default="")
    command.add_argument("--out", required=True)
    command = commands.add_parser("report")
    command.add_argument("--level", required=True)
    command.add_argument("--odb", required=True)
    command.add_argument("--dir", required=True)
    command.add_argument("--power", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--volts", type=float, required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return report(args)
    except (Unusable, OSError, KeyError) as error:
        print(f"ir_own: FAIL, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
