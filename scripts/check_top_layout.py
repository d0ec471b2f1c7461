#!/usr/bin/env python3
import argparse
import json
import re
import sys

# SPECIFICATION LIMITS
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.01         # relative, about one row of the die height
CHANNEL_MAX_UM = 12.0
LOCAL_NET_PINS = 64
BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV)")
FACING_STRIP_UM = 5.0            # depth beyond an SRAM's pin edge that no macro or spine edge may block
FACING_MARGIN = 0.25             # share of its logic by which the cells behind an SRAM may outnumber those in front
CHAIN_MAX_FLOPS = 350
SLVT_MAX_PCT = 35.0
SIGNAL_TOP_LAYER = "M7"
NORTH_LANES = {"u_lane0": "west", "u_lane1": "east"}
SOUTH_LANES = {"u_lane2": "west", "u_lane3": "east"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"}
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

CHECKS = ["outline", "lanes", "channels", "srams", "pins", "layers", "chains", "slvt"]


# DUMP (runs inside openroad -python)
def level_cells(block):
    cells, slvt = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or PHYSICAL_MASTERS.match(master.getName()):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    return {"cells": cells, "slvt": slvt}


# Centres of the logic cells that an SRAM's signal pins reach through buffers and inverters. Clock,
# reset and scan enable reach every corner, so only nets of a few pins are followed.
def connected_logic(macro, unit):
    found, seen = {}, set()
    pending = [iterm.getNet() for iterm in macro.getITerms()
               if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
    while pending:
        net = pending.pop()
        if net.getName() in seen or len(net.getITerms()) > LOCAL_NET_PINS:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            if BUFFER_MASTERS.match(inst.getMaster().getName()):
                pending += [term.getNet() for term in inst.getITerms()
                            if term.getNet() is not None and term.getSigType() not in ("POWER", "GROUND")]
            else:
                box = inst.getBBox()
                found[inst.getName()] = ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)
    return sorted(found.values())


def read_block(path):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"cannot read {path}")
    return database, database.getChip().getBlock()


def dump(top_db, lane_db, out):
    import odb

    database, block = read_block(top_db)
    unit = float(block.getDbUnitsPerMicron())

    def box_um(box):
        return [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]

    rows = list(block.getRows())
    if not rows:
        raise RuntimeError(f"{top_db} has no rows")
    site = rows[0].getSite()
    tech = database.getTech()
    routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]

    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pins = []
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("POWER", "GROUND"):
                    pins.append(box_um(iterm.getBBox()))
            macros.append({
                "name": inst.getName(),
                "master": master.getName(),
                "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(),
                "box": box_um(inst.getBBox()),
                "pins": pins,
                "logic": connected_logic(inst, unit),
            })

    ports = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                ports.append({"name": bterm.getName(), "sig_type": bterm.getSigType(),
                              "layer": box.getTechLayer().getName(), "box": box_um(box)})

    signal_layers, supply_layers = {}, {}
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    layers = []
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layers = [shape.getTechLayer().getName() for shape in via.getBoxes()
                                  if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "ROUTING"]
                    else:
                        layers = [box.getTechLayer().getName()]
                    for name in layers:
                        supply_layers[name] = supply_layers.get(name, 0) + 1
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING":
                signal_layers[layer.getName()] = signal_layers.get(layer.getName(), 0) + 1

    _, lane_block = read_block(lane_db)
    layout = {
        "design": block.getName(),
        "die": box_um(block.getDieArea()),
        "rows": [box_um(row.getBBox()) for row in rows],
        "site": [site.getWidth() / unit, site.getHeight() / unit],
        "m5_pitch": tech.findLayer("M5").getPitch() / unit,
        "routing_layers": routing_layers,
        "macros": macros,
        "ports": ports,
        "signal_layers": signal_layers,
        "supply_layers": supply_layers,
        "levels": {block.getName(): level_cells(block), lane_block.getName(): level_cells(lane_block)},
    }
    with open(out, "w") as handle:
        json.dump(layout, handle)


# CHECKS
class Verdict:
    def __init__(self):
        self.lines = []
        self.failed = False

    def record(self, check, ok, text):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
        self.failed |= not ok

    def note(self, check, text):
        self.lines.append(f"NOTE {check}: {text}")


def near(value, grid, tolerance=1e-4):
    remainder = value % grid
    return min(remainder, grid - remainder) < tolerance


def lcm_um(first, second):
    a, b = round(first * 1000), round(second * 1000)
    larger, smaller = max(a, b), min(a, b)
    while smaller:
        larger, smaller = smaller, larger % smaller
    return a * b // larger / 1000.0


def spine(layout):
    return min(row[1] for row in layout["rows"]), max(row[3] for row in layout["rows"])


def lanes_of(layout):
    return {macro["name"]: macro for macro in layout["macros"] if macro["master"] == "rpt_lane"}


def check_outline(layout, verdict):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    ok = abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE * OUTLINE_RATIO
    verdict.record("outline", ok, f"{width:.3f} x {height:.3f} um, ratio {ratio:.4f} against 2:1 within 1%")


def check_lanes(layout, verdict):
    lanes = lanes_of(layout)
    expected = {**NORTH_LANES, **SOUTH_LANES}
    verdict.record("lanes", sorted(lanes) == sorted(expected), f"instances {', '.join(sorted(lanes)) or 'none'}")
    x0, y0, x1, y1 = layout["die"]
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    grid_x = lcm_um(layout["site"][0], layout["m5_pitch"])
    grid_y = layout["site"][1]
    for name, side in sorted(expected.items()):
        if name not in lanes:
            continue
        lane = lanes[name]
        bx0, by0, bx1, by1 = lane["box"]
        north = name in NORTH_LANES
        row_ok = (by0 >= middle_y) if north else (by1 <= middle_y)
        side_ok = (bx1 <= middle_x + 1e-6) if side == "west" else (bx0 >= middle_x - 1e-6)
        orient = "R0" if north else "MX"
        verdict.record("lanes", row_ok and side_ok,
                       f"{name} at {bx0:.3f} {by0:.3f}, {'north' if north else 'south'} {side} expected")
        verdict.record("lanes", lane["orient"] == orient, f"{name} orientation {lane['orient']}, {orient} expected")
        verdict.record("lanes", lane["status"] in ("FIRM", "LOCKED", "COVER"), f"{name} placement status {lane['status']}")
        on_grid = near(bx0 - x0, grid_x) and near(by0 - y0, grid_y)
        verdict.record("lanes", on_grid, f"{name} origin on the {grid_x:.3f} x {grid_y:.3f} um placement grid")


def check_channels(layout, verdict):
    lanes = lanes_of(layout)
    bottom, top = spine(layout)
    for west, east in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        if west not in lanes or east not in lanes:
            verdict.record("channels", False, f"{west} or {east} is missing")
            continue
        gap = lanes[east]["box"][0] - lanes[west]["box"][2]
        verdict.record("channels", 0 <= gap <= CHANNEL_MAX_UM, f"{west} to {east} {gap:.3f} um, at most {CHANNEL_MAX_UM} um")
    for name in sorted(lanes):
        box = lanes[name]["box"]
        gap = box[1] - top if name in NORTH_LANES else bottom - box[3]
        verdict.record("channels", 0 <= gap <= CHANNEL_MAX_UM,
                       f"{name} to the spine edge {gap:.3f} um (spine rows {bottom:.3f} to {top:.3f} um)")


# Side of the macro that its signal pins sit on.
def pin_edge(macro):
    if not macro["pins"]:
        return None
    bx0, by0, bx1, by1 = macro["box"]
    distances = {
        "west": max(pin[0] - bx0 for pin in macro["pins"]),
        "east": max(bx1 - pin[2] for pin in macro["pins"]),
        "south": max(pin[1] - by0 for pin in macro["pins"]),
        "north": max(by1 - pin[3] for pin in macro["pins"]),
    }
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_srams(layout, verdict):
    bottom, top = spine(layout)
    x0, y0, x1, y1 = layout["die"]
    srams = [macro for macro in layout["macros"] if macro["master"] != "rpt_lane"]
    verdict.record("srams", len(srams) > 0, f"{len(srams)} SRAMs in the top")
    for sram in srams:
        bx0, by0, bx1, by1 = sram["box"]
        inside = by0 >= bottom - 1e-6 and by1 <= top + 1e-6
        verdict.record("srams", inside and bx1 <= (x0 + x1) / 2,
                       f"{sram['name']} ({sram['master']}) at {bx0:.3f} {by0:.3f}, in the spine and west of the middle")
        edge = pin_edge(sram)
        if edge is None:
            verdict.record("srams", False, f"{sram['name']} has no single pin edge")
            continue
        strip = {
            "west": [bx0 - FACING_STRIP_UM, by0, bx0, by1],
            "east": [bx1, by0, bx1 + FACING_STRIP_UM, by1],
            "south": [bx0, by0 - FACING_STRIP_UM, bx1, by0],
            "north": [bx0, by1, bx1, by1 + FACING_STRIP_UM],
        }[edge]
        clear = (strip[0] >= x0 and strip[2] <= x1 and strip[1] >= bottom - 1e-6 and strip[3] <= top + 1e-6
                 and not any(overlaps(strip, other["box"]) for other in layout["macros"] if other is not sram))
        opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}[edge]
        beyond = {
            "west": lambda x, y: x < bx0, "east": lambda x, y: x > bx1,
            "south": lambda x, y: y < by0, "north": lambda x, y: y > by1,
        }
        facing = sum(1 for x, y in sram["logic"] if beyond[edge](x, y))
        behind = sum(1 for x, y in sram["logic"] if beyond[opposite](x, y))
        verdict.record("srams", clear and facing > 0 and behind - facing <= FACING_MARGIN * (facing + behind),
                       f"{sram['name']} {sram['orient']}, pins on its {edge} edge, {facing} of its connected cells "
                       f"beyond that edge and {behind} beyond the {opposite} edge"
                       + ("" if clear else f", the {FACING_STRIP_UM} um beyond the pins blocked by a macro or the spine edge"))


def check_pins(layout, verdict):
    x0, y0, x1, y1 = layout["die"]
    sides = {}
    for port in layout["ports"]:
        if port["sig_type"] in ("POWER", "GROUND"):
            continue
        box = port["box"]
        side = ("west" if box[0] <= x0 + 1e-6 else "east" if box[2] >= x1 - 1e-6
                else "south" if box[1] <= y0 + 1e-6 else "north" if box[3] >= y1 - 1e-6 else "inside")
        sides.setdefault(port["name"], set()).add(side)
    rules = [("in_* and clk", "west", lambda name: name.startswith("in_") or name == "clk"),
             ("out_*", "east", lambda name: name.startswith("out_"))]
    for label, wanted, selects in rules:
        names = [name for name in sides if selects(name)]
        wrong = sorted(name for name in names if sides[name] != {wanted})
        verdict.record("pins", bool(names) and not wrong,
                       f"{len(names)} {label} ports, {len(wrong)} off the {wanted} edge"
                       + (f" ({', '.join(wrong[:6])})" if wrong else ""))
    placed = sum(1 for name in sides if "inside" not in sides[name])
    verdict.record("pins", placed == len(sides), f"{placed} of {len(sides)} signal ports on the die edge")


def check_layers(layout, verdict, routed):
    order = layout["routing_layers"]
    limit = order.index(SIGNAL_TOP_LAYER)
    signal = layout["signal_layers"]
    above = sorted(name for name in signal if order.index(name) > limit)
    if not signal:
        if routed:
            verdict.record("layers", False, "no signal wires in a database that should be routed")
        else:
            verdict.note("layers", "no signal wires yet, routing layers not judged")
    else:
        verdict.record("layers", not above, f"signal wires on {', '.join(sorted(signal, key=order.index))}"
                       + (f", above {SIGNAL_TOP_LAYER} on {', '.join(above)}" if above else f", none above {SIGNAL_TOP_LAYER}"))
    supply = layout["supply_layers"]
    verdict.record("layers", bool(supply), f"supply wires on {', '.join(sorted(supply, key=order.index)) or 'no layer'}")


def check_chains(path, verdict):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if (len(fields) < 3 or not re.fullmatch(r"scan_in\[\d+\]", fields[0])
                    or not re.fullmatch(r"scan_out\[\d+\]", fields[1]) or not fields[2].isdigit()):
                raise ValueError(f"{path} line {number} is not 'scan_in[i] scan_out[i] count flops...'")
            if int(fields[2]) != len(fields) - 3:
                raise ValueError(f"{path} line {number} counts {fields[2]} flops and lists {len(fields) - 3}")
            chains.append((fields[0], int(fields[2])))
    if not chains:
        raise ValueError(f"{path} lists no chain")
    longest = max(chains, key=lambda chain: chain[1])
    over = [name for name, length in chains if length > CHAIN_MAX_FLOPS]
    verdict.record("chains", not over, f"{len(chains)} chains, {sum(length for _, length in chains)} flops, "
                   f"longest {longest[1]} at {longest[0]}, at most {CHAIN_MAX_FLOPS}"
                   + (f" ({len(over)} over: {', '.join(over[:6])})" if over else ""))


def check_slvt(layout, verdict):
    for name, level in sorted(layout["levels"].items()):
        if level["cells"] == 0:
            verdict.record("slvt", False, f"{name} has no cells")
            continue
        share = 100.0 * level["slvt"] / level["cells"]
        verdict.record("slvt", share <= SLVT_MAX_PCT,
                       f"{name} {level['slvt']} of {level['cells']} cells SLVT, {share:.1f}% against {SLVT_MAX_PCT:.0f}%")


def check(args):
    with open(args.dump) as handle:
        layout = json.load(handle)
    verdict = Verdict()
    for name in args.checks:
        if name == "outline":
            check_outline(layout, verdict)
        elif name == "lanes":
            check_lanes(layout, verdict)
        elif name == "channels":
            check_channels(layout, verdict)
        elif name == "srams":
            check_srams(layout, verdict)
        elif name == "pins":
            check_pins(layout, verdict)
        elif name == "layers":
            check_layers(layout, verdict, args.routed)
        elif name == "chains":
            if not args.chains:
                raise ValueError("the chains check needs --chains")
            check_chains(args.chains, verdict)
        elif name == "slvt":
            check_slvt(layout, verdict)
    print("\n".join(verdict.lines))
    print("FAIL" if verdict.failed else "PASS")
    return 1 if verdict.failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    dumping = commands.add_parser("dump")
    dumping.add_argument("--top-db", required=True)
    dumping.add_argument("--lane-db", required=True)
    dumping.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--dump", required=True)
    checking.add_argument("--chains")
    checking.add_argument("--routed", action="store_true")
    checking.add_argument("--checks", nargs="+", choices=CHECKS, default=CHECKS)
    args = parser.parse_args()
    if args.command == "dump":
        dump(args.top_db, args.lane_db, args.out)
        return 0
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_top_layout: {error}")
        sys.exit(2)
