#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# DUMP (runs inside openroad -python)
def dump_layout(odb_path, dump_path):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), odb_path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {odb_path}")
    block = database.getChip().getBlock()
    unit = float(block.getDbUnitsPerMicron())

    def box_um(box):
        return [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]

    macros, cells = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append({
                "name": inst.getName(),
                "master": master.getName(),
                "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(),
                "box": box_um(inst.getBBox()),
            })
        elif master.getType() != "CORE_SPACER":
            cells.append({"master": master.getName(), "box": box_um(inst.getBBox())})

    pins, supply_wire_layers, signal_wire_layers = [], set(), set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({
                    "name": bterm.getName(),
                    "supply": bterm.getSigType() in ("POWER", "GROUND"),
                    "layer": box.getTechLayer().getName(),
                    "box": box_um(box),
                })
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        for layer in (box.getTechVia() or box.getBlockVia()).getBoxes():
                            if layer.getTechLayer() is not None and layer.getTechLayer().getType() == "ROUTING":
                                supply_wire_layers.add(layer.getTechLayer().getName())
                    else:
                        supply_wire_layers.add(box.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                if decoder.getLayer() is not None and decoder.getLayer().getType() == "ROUTING":
                    signal_wire_layers.add(decoder.getLayer().getName())

    layout = {
        "design": block.getName(),
        "die": box_um(block.getDieArea()),
        "core": box_um(block.getCoreArea()),
        "rows": [box_um(row.getBBox()) for row in block.getRows()],
        "macros": macros,
        "cells": cells,
        "pins": pins,
        "supply_wire_layers": sorted(supply_wire_layers),
        "signal_wire_layers": sorted(signal_wire_layers),
        "flops": sum(1 for inst in block.getInsts() if is_flop(inst.getMaster().getName())),
        "chains": trace_chains(block),
    }
    with open(dump_path, "w") as handle:
        json.dump(layout, handle)


def is_flop(master):
    return re.match(r"^(SDFH|SDFL|DFFHQN|DFFLQN|DFFASRHQN|DFFHQ|DFFLQ)", master) is not None


# Follows each chain from scan_in[c] through scan inputs, buffers and inverters to scan_out[c].
def trace_chains(block):
    chains = []
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        start = block.findBTerm(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        net = start.getNet()
        length, broken, seen = 0, "", set()
        while True:
            successors, ends = [], []
            pending, visited = [net], set()
            while pending:
                current = pending.pop()
                if current.getName() in visited:
                    continue
                visited.add(current.getName())
                ends += [bterm.getName() for bterm in current.getBTerms() if bterm.getName() == end_name]
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    pin = iterm.getMTerm().getName()
                    if master.startswith("SDFH") and pin == "SI":
                        successors.append(inst)
                    elif inst.getName().endswith("_scan_mux") and pin == "A2":
                        loads = [load.getInst() for load in inst.findITerm("Y").getNet().getITerms()
                                 if load.getMTerm().getName() == "D"]
                        successors += loads
                    elif re.match(r"^(BUF|HB|INV)", master):
                        output = [term for term in inst.getITerms() if term.isOutputSignal()]
                        if output and output[0].getNet() is not None:
                            pending.append(output[0].getNet())
            if len(successors) + len(ends) != 1:
                broken = f"{len(successors)} scan inputs and {len(ends)} ends after {length} cells"
                break
            if ends:
                break
            flop = successors[0]
            if flop.getName() in seen:
                broken = f"loops back at {flop.getName()}"
                break
            seen.add(flop.getName())
            length += 1
            output = flop.findITerm("QN")
            if output is None or output.getNet() is None:
                broken = f"{flop.getName()} drives nothing"
                break
            net = output.getNet()
        chains.append({"scan_in": start.getName(), "scan_out": end_name, "length": length, "broken": broken})
        chain += 1
    return chains


# SETTINGS
# Continued lines are joined first, so that a setting named inside another one's value is not read as its own.
def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


# CHECKS
def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def layer_index(name):
    if name not in LAYER_ORDER:
        raise ValueError(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def check_lane(layout, settings, legalized):
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    tolerance = 0.002
    width = float(settings["LANE_WIDTH"])
    height = float(settings["LANE_HEIGHT"])
    die = layout["die"]
    core = layout["core"]
    record("outline", abs(die[2] - die[0] - width) < tolerance and abs(die[3] - die[1] - height) < tolerance,
           f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, settings {width} x {height} um")

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in layout["cells"])
    used += sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in layout["macros"])
    target = float(settings["LANE_UTILIZATION"])
    spread = float(settings["LANE_UTILIZATION_TOLERANCE"])
    utilization = 100.0 * used / core_area
    record("utilization", abs(utilization - target) <= spread,
           f"{utilization:.1f}% of the core, target {target:.0f} +- {spread:.0f}%")

    # MACROS
    banks = sorted([m for m in layout["macros"] if m["master"] == "fakeregfile_128x64"], key=lambda m: m["box"][0])
    faults = []
    if len(banks) != 8:
        faults.append(f"{len(banks)} banks, not 8")
    for bank in banks:
        box = bank["box"]
        if bank["status"] not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{bank['name']} is not fixed")
        if box[0] < core[0] - tolerance or box[2] > core[2] + tolerance or box[1] < core[1] - tolerance or box[3] > core[3] + tolerance:
            faults.append(f"{bank['name']} leaves the core")
    for first, second in zip(banks, banks[1:]):
        if overlap(first["box"], second["box"]):
            faults.append(f"{first['name']} overlaps {second['name']}")
    record("macros legal", not faults, "; ".join(faults) or f"{len(banks)} banks fixed inside the core, apart")

    # KEEP-OUTS
    halo = float(settings["LANE_MACRO_HALO"])
    intruders = []
    for bank in banks:
        zone = grown(bank["box"], halo - tolerance)
        intruders += ["row" for row in layout["rows"] if overlap(zone, row)]
        if legalized:
            intruders += [c["master"] for c in layout["cells"] if overlap(zone, c["box"])]
    record("keep-outs", not intruders,
           f"{len(intruders)} cells or rows within {halo} um of a bank" if intruders
           else f"no cell or row within {halo} um of a bank")

    # ORIENTATION AND ROW
    # The row is packed from the east edge, so a channel wider than its own width and a halo means a bank has
    # drifted west. Rows may not enter a channel, because a cell there would join two channels across a bank.
    channel = float(settings["LANE_BANK_CHANNEL"])
    faults = []
    for index, bank in enumerate(banks):
        if bank["orient"] != "R0":
            faults.append(f"bank {index} from the west is {bank['orient']}, not R0")
        if core[3] - bank["box"][3] > 2.16 + tolerance:
            faults.append(f"bank {index} from the west is not along the top edge")
        if abs(bank["box"][1] - banks[0]["box"][1]) > tolerance:
            faults.append(f"bank {index} from the west is out of the row of bank 0")
    if banks and core[2] - banks[-1]["box"][2] > 0.1:
        faults.append(f"the eastmost bank ends {core[2] - banks[-1]['box'][2]:.3f} um short of the east edge")
    channels = []
    for index, bank in enumerate(banks):
        west_neighbour = banks[index - 1]["box"][2] if index > 0 else core[0]
        free = bank["box"][0] - west_neighbour
        if free < channel - tolerance:
            faults.append(f"bank {index} from the west has {free:.3f} um free west of it")
        elif index > 0 and free > channel + halo:
            faults.append(f"bank {index} from the west has {free:.3f} um free west of it, so the row is not packed")
        channels.append([bank["box"][0] - channel, bank["box"][1], bank["box"][0], core[3]])
    for index, zone in enumerate(channels):
        crossing = [row for row in layout["rows"] if overlap(zone, row)]
        if crossing:
            faults.append(f"{len(crossing)} rows in channel {index}")
    record("macro orientation", not faults,
           "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
           if faults else "banks R0 in one row from the east edge along the top, each with a free channel west of it")

    # PINS
    faults = []
    signal_pins = [p for p in layout["pins"] if not p["supply"]]
    names = {p["name"] for p in signal_pins}

    def middle_of(pin):
        return (pin["box"][0] + pin["box"][2]) / 2 - die[0]

    data_west = channels[0][0] - die[0] if channels else None
    data_middles = [middle_of(p) for p in signal_pins if p["name"].startswith("ln_data")]
    first_data = min(data_middles, default=None)
    if data_west is None:
        faults.append("no bank row to place the line link against")
    if first_data is None:
        faults.append("ln_data has no pins")
    for pin in signal_pins:
        name, box = pin["name"], pin["box"]
        middle = middle_of(pin)
        if pin["layer"] != "M5":
            faults.append(f"{name} is on {pin['layer']}")
        if abs(box[1] - die[1]) > tolerance:
            faults.append(f"{name} is off the bottom edge")
        if (name.startswith("sl_") or name == "rst_n") and middle > width / 4:
            faults.append(f"{name} lies outside the west quarter")
        if name.startswith("ln_data") and data_west is not None and middle < data_west - 0.05:
            faults.append(f"{name} lies {data_west - middle:.3f} um west of channel 0")
        if name.startswith("ln_") and not name.startswith("ln_data") and first_data is not None \
                and not first_data - 5.0 <= middle < first_data:
            faults.append(f"{name} is not within 5 um west of the first ln_data pin")
        if name == "clk" and abs(middle - width / 2) > 0.01 * width:
            faults.append(f"clk is {middle - width / 2:.2f} um from the middle")
    if "clk" not in names:
        faults.append("clk has no pin")
    for pin in layout["pins"]:
        if pin["supply"] and pin["layer"] != "M5":
            faults.append(f"supply pin {pin['name']} on {pin['layer']}")
    record("pin sides", not faults,
           "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
           if faults else f"{len(names)} signal pins on M5 at the bottom edge, in their zones")

    # SCAN CHAINS
    limit = int(settings["LANE_CHAIN_LIMIT"])
    chains = layout["chains"]
    faults = [f"{c['scan_in']}: {c['broken']}" for c in chains if c["broken"]]
    faults += [f"{c['scan_in']} has {c['length']} cells" for c in chains if c["length"] > limit]
    if len(chains) != int(settings["LANE_SCAN_CHAINS"]):
        faults.append(f"{len(chains)} chains, not {settings['LANE_SCAN_CHAINS']}")
    stitched = sum(c["length"] for c in chains)
    if stitched != layout["flops"]:
        faults.append(f"{stitched} of {layout['flops']} flops in chains")
    longest = max((c["length"] for c in chains), default=0)
    record("scan chains", not faults,
           "; ".join(faults[:5]) if faults else f"{len(chains)} chains hold all {stitched} flops, longest {longest}, limit {limit}")

    # ROUTING LAYERS
    top = layer_index("M5")
    faults = []
    for key in ("LANE_MAX_LAYER", "LANE_MAX_SUPPLY_LAYER"):
        if layer_index(settings[key]) > top:
            faults.append(f"{key} is {settings[key]}")
    for layer in layout["supply_wire_layers"]:
        if layer_index(layer) > top:
            faults.append(f"supply wires on {layer}")
    for layer in layout["signal_wire_layers"]:
        if layer_index(layer) > top:
            faults.append(f"signal wires on {layer}")
    record("routing layers", not faults, "; ".join(faults) or
           f"settings up to {settings['LANE_MAX_LAYER']} (supply {settings['LANE_MAX_SUPPLY_LAYER']}), "
           f"supply wires on {' '.join(layout['supply_wire_layers']) or 'none'}")
    return results


CHECKERS = {"rpt_lane": check_lane}


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--settings", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database, dumped to --dump first")
    source.add_argument("--json", help="a dump written earlier")
    parser.add_argument("--dump", help="where to write the dump of --odb")
    parser.add_argument("--legalized", action="store_true",
                        help="cells are legalized, so they too are held to the keep-outs, not only the rows")
    parser.add_argument("--dump-only", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump_only:
        dump_layout(arguments.odb, arguments.dump)
        return 0

    try:
        if arguments.design not in CHECKERS:
            raise ValueError(f"no layout rules for design {arguments.design}")
        settings = read_settings(arguments.settings)
        if arguments.odb:
            if not arguments.dump:
                raise ValueError("--odb needs --dump")
            if os.path.exists(arguments.dump):
                os.remove(arguments.dump)
            command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--design", arguments.design,
                       "--settings", arguments.settings, "--odb", arguments.odb, "--dump", arguments.dump, "--dump-only"]
            run = subprocess.run(command, capture_output=True, text=True, timeout=600)
            if run.returncode != 0 or not os.path.exists(arguments.dump):
                raise RuntimeError(f"dump of {arguments.odb} failed: {(run.stdout + run.stderr).strip()[-800:]}")
            layout_path = arguments.dump
        else:
            layout_path = arguments.json
        with open(layout_path) as handle:
            layout = json.load(handle)
        results = CHECKERS[arguments.design](layout, settings, arguments.legalized)
    except (OSError, ValueError, KeyError, RuntimeError, TypeError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} of {len(results)} layout checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
