#!/usr/bin/env python3
import copy
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))

# SETTINGS
# Lengths are in nm, so the site and row grids stay exact.
SETTINGS = {
    "LANE_WIDTH": 206064,
    "LANE_HEIGHT": 57780,
    "LANE_UTILIZATION": 54,
    "LANE_UTILIZATION_TOLERANCE": 4,
    "LANE_BANK_CHANNEL": 6480,
    "LANE_MACRO_HALO": 1080,
    "LANE_SCAN_CHAINS": 20,
    "LANE_CHAIN_LIMIT": 350,
    "LANE_MIN_LAYER": "M2",
    "LANE_MAX_LAYER": "M5",
    "LANE_MAX_SUPPLY_LAYER": "M5",
}
LENGTHS = ("LANE_WIDTH", "LANE_HEIGHT", "LANE_BANK_CHANNEL", "LANE_MACRO_HALO")
SITE = 54
ROW = 270
MARGIN = 270
BANK_WIDTH = 8360
BANK_HEIGHT = 33600
BANK_GRID = 2160
PIN_WIDTH = 24
PIN_LENGTH = 288
CHAIN_LENGTH = 260


def um(value):
    return round(value / 1000.0, 3)


def box(x0, y0, x1, y1):
    return [um(x0), um(y0), um(x1), um(y1)]


def snap_down(value, grid):
    return value // grid * grid


def write_settings():
    lines = ["# Settings that make_layout_cases.py draws the layout cases for."]
    for key, value in SETTINGS.items():
        lines.append(f"{key} = {um(value) if key in LENGTHS else value}")
    with open(os.path.join(HERE, "layout_settings.mk"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# GOOD LANE
# Banks, rows and pins follow the lane floorplan and pin scripts on the same grids.
def good_lane():
    width = SETTINGS["LANE_WIDTH"]
    height = SETTINGS["LANE_HEIGHT"]
    channel = SETTINGS["LANE_BANK_CHANNEL"]
    halo = SETTINGS["LANE_MACRO_HALO"]
    core_top = height - MARGIN

    bank_y = snap_down(core_top - BANK_HEIGHT, BANK_GRID)
    bank_x = [0] * 8
    right_edge = width
    for index in range(7, -1, -1):
        bank_x[index] = snap_down(right_edge - BANK_WIDTH, SITE)
        right_edge = snap_down(bank_x[index] - channel, SITE)
    data_west = right_edge
    macros = [{
        "name": f"u_banks.gen_bank[{index}].u_macro",
        "master": "fakeregfile_128x64",
        "orient": "R0",
        "status": "FIRM",
        "box": box(bank_x[index], bank_y, bank_x[index] + BANK_WIDTH, bank_y + BANK_HEIGHT),
    } for index in range(8)]

    row_cut = snap_down(data_west - halo, SITE)
    band_top = bank_y - halo
    rows = []
    for y in range(MARGIN, core_top, ROW):
        east = width if y + ROW <= band_top else row_cut
        rows.append(box(0, y, east, y + ROW))

    # About 54% of the core, in the band under the banks and west of the bank row.
    cells = [
        {"master": "logic", "box": box(1000, 1000, 205000, 20000)},
        {"master": "logic", "box": box(1000, 23000, 12000, 45000)},
    ]

    pins = []

    def pin(name, x):
        pins.append({"name": name, "supply": False, "layer": "M5",
                     "box": box(x - PIN_WIDTH // 2, 0, x + PIN_WIDTH // 2, PIN_LENGTH)})

    pin("rst_n", 1692)
    pin("sl_valid", 2200)
    pin("sl_data[0]", 10000)
    pin("sl_credit[0]", 49000)
    pin("sl_empty", 50268)
    pin("scan_en", 53052)
    pin("scan_in[0]", 54000)
    pin("scan_out[0]", 55200)
    pin("scan_out[19]", data_west - 4600)
    pin("ln_credit[0]", data_west - 3900)
    pin("ln_valid", data_west - 2000)
    pin("ln_mask[3]", data_west - 300)
    for entry in range(8):
        pin(f"ln_data[{64 * entry}]", bank_x[entry] - channel + 100)
        pin(f"ln_data[{64 * entry + 63}]", bank_x[entry] + BANK_WIDTH - 100)
    pin("clk", width // 2)
    for name, x in (("VSS", 1140), ("VDD", 1332)):
        pins.append({"name": name, "supply": True, "layer": "M5", "box": box(x, MARGIN, x + 120, core_top)})

    chains = [{"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "length": CHAIN_LENGTH, "broken": ""}
              for chain in range(SETTINGS["LANE_SCAN_CHAINS"])]
    return {
        "note": "lane dump drawn by make_layout_cases.py for the lane floorplan; it keeps every rule, "
                "and each layout_bad case breaks one",
        "design": "rpt_lane",
        "die": box(0, 0, width, height),
        "core": box(0, MARGIN, width, core_top),
        "rows": rows,
        "macros": macros,
        "cells": cells,
        "pins": pins,
        "supply_wire_layers": ["M1", "M2", "M3", "M4", "M5"],
        "signal_wire_layers": [],
        "flops": CHAIN_LENGTH * SETTINGS["LANE_SCAN_CHAINS"],
        "chains": chains,
    }


# BROKEN LANES
def broken(good, note, check):
    layout = copy.deepcopy(good)
    layout["note"] = f"drawn by make_layout_cases.py: {note}"
    layout["expect_fail"] = check
    return layout


def bad_chain(good):
    layout = broken(good, "chain 7 holds 351 flops, one over the limit", "scan chains")
    layout["chains"][7]["length"] = SETTINGS["LANE_CHAIN_LIMIT"] + 1
    layout["flops"] += SETTINGS["LANE_CHAIN_LIMIT"] + 1 - CHAIN_LENGTH
    return layout


def bad_halo(good):
    layout = broken(good, "a buffer stands 0.9 um below bank 0, inside its 1.08 um keep-out", "keep-outs")
    bank = layout["macros"][0]["box"]
    layout["cells"].append({"master": "BUFx4_ASAP7_75t_L",
                            "box": [bank[0] + 2.0, round(bank[1] - 1.17, 3), bank[0] + 2.864, round(bank[1] - 0.9, 3)]})
    return layout


def bad_layer(good):
    layout = broken(good, "supply straps on M6, above the lane's top layer", "routing layers")
    layout["supply_wire_layers"].append("M6")
    return layout


def bad_orientation(good):
    layout = broken(good, "a row segment is left in the channel west of bank 3", "macro orientation")
    west = layout["macros"][2]["box"][2] + 1.5
    east = layout["macros"][3]["box"][0] - 1.5
    y = layout["macros"][3]["box"][1] + 10 * ROW / 1000
    layout["rows"].append([round(west, 3), round(y, 3), round(east, 3), round(y + ROW / 1000, 3)])
    return layout


def bad_pin_side(good):
    layout = broken(good, "sl_valid is moved to the top edge", "pin sides")
    pin = next(p for p in layout["pins"] if p["name"] == "sl_valid")
    top = layout["die"][3]
    pin["box"] = [pin["box"][0], round(top - PIN_LENGTH / 1000, 3), pin["box"][2], top]
    return layout


def bad_pin_zone(good):
    layout = broken(good, "ln_data[0] is moved 1 um west of channel 0, among the line control pins", "pin sides")
    pin = next(p for p in layout["pins"] if p["name"] == "ln_data[0]")
    data_west = layout["macros"][0]["box"][0] - SETTINGS["LANE_BANK_CHANNEL"] / 1000
    pin["box"] = [round(data_west - 1.012, 3), pin["box"][1], round(data_west - 0.988, 3), pin["box"][3]]
    return layout


def bad_utilization(good):
    layout = broken(good, "the logic under the banks is taken out, so the lane is far below 54%", "utilization")
    layout["cells"] = layout["cells"][1:]
    return layout


def write_case(name, layout):
    lines = [f" {json.dumps(key)}: {json.dumps(value)}" for key, value in layout.items()]
    with open(os.path.join(HERE, f"layout_{name}.json"), "w") as handle:
        handle.write("{\n" + ",\n".join(lines) + "\n}\n")


def main():
    write_settings()
    good = good_lane()
    write_case("ok", good)
    for make in (bad_chain, bad_halo, bad_layer, bad_orientation, bad_pin_side, bad_pin_zone, bad_utilization):
        write_case(make.__name__, make(good))


if __name__ == "__main__":
    main()
